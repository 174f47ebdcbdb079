source flow/common/libraries.tcl
source flow/[string map {tbu_ {}} $::env(LEVEL)]/settings.tcl
set_thread_count $::env(THREADS)
read_db $::env(LEVEL_DIR)/6_final.odb
source $platform/setRC.tcl

# EXTRACTION
# The kit's extraction rules hold one process corner, which every corner's
# file takes. The hand-off README says whether the files differ.
set views $::env(LEVEL_DIR)/views
file mkdir $views
source flow/common/extract.tcl
extract_and_annotate $views/$::env(LEVEL)_$corner.spef
report_parasitic_annotation
