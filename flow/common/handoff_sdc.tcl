set clock_tree_built 1
source flow/common/libraries.tcl
source flow/[string map {tbu_ {}} $::env(LEVEL)]/settings.tcl
set_thread_count $::env(THREADS)
set views $::env(LEVEL_DIR)/views
read_db $::env(LEVEL_DIR)/6_final.odb
read_spef $views/$::env(LEVEL)_ss.spef

# CONSTRAINTS OF THE MODE
# The port budgets refer to the register nearest the mean clock arrival of
# this layout, which write_sdc names, so the file is read without the
# sign-off command's helpers.
set source constraints/$::env(LEVEL)_$::env(MODE).sdc
read_sdc $source
set written $views/$::env(LEVEL)_$::env(MODE).sdc
write_sdc $written
set file [open $written]
set text [read $file]
close $file
set file [open $written w]
puts $file "# Written by write_sdc from $source on $::env(LEVEL_DIR)/6_final.odb."
puts $file "# The reasons for its exceptions are given in $source."
puts -nonewline $file $text
close $file
