# PROJECT CHECKS
SIGNOFF_OUT ?= build/signoff
XPROP_SOURCE ?= synth
CHECK_PYTHON := python3
CHECK_OPENROAD_PYTHON := openroad -python -no_init -threads 1

# The latest stage of each level, for checks that take any placed database.
latest = $(firstword $(wildcard $(foreach stage,$(2),$(1)/$(stage))))
PLACED_STAGES := 6_final.odb 8_1_eco.odb 8_route.odb 7_groute.odb 6_cts.odb 5_dplace.odb 4_place.odb
SLICE_PLACED = $(call latest,$(SLICE),$(PLACED_STAGES))
TOP_PLACED = $(call latest,$(TOP),$(PLACED_STAGES))
SLICE_GRID = $(call latest,$(SLICE),$(PLACED_STAGES) 3_pdn.odb)
TOP_GRID = $(call latest,$(TOP),$(PLACED_STAGES) 3_pdn.odb)
SLICE_CELLS = $(call latest,$(SLICE),$(PLACED_STAGES) 1_synth.v)
TOP_CELLS = $(call latest,$(TOP),$(PLACED_STAGES) 1_synth.v)

.PHONY: checks check-xprop check-scan check-slvt check-ir check-dfm check-abstract check-flat test-checks

# XPROP_SOURCE is synth, final (signoff's netlists) or rtl.
XPROP_NETLISTS = $(if $(filter synth,$(XPROP_SOURCE)),$(SLICE)/1_synth.v $(TOP)/1_synth.v) \
    $(if $(filter final,$(XPROP_SOURCE)),$(SIGNOFF_OUT)/tbu_slice/layout/final.v $(SIGNOFF_OUT)/tbu_top/layout/final.v)
check-xprop: $(if $(filter synth,$(XPROP_SOURCE)),$(XPROP_NETLISTS))
	$(CHECK_PYTHON) checks/xprop.py --source $(XPROP_SOURCE) \
	    $(if $(strip $(XPROP_NETLISTS)),--netlist tbu_slice=$(word 1,$(XPROP_NETLISTS)) --netlist tbu_top=$(word 2,$(XPROP_NETLISTS)))

check-scan: $(SLICE)/4_place.odb $(TOP)/4_place.odb
	$(CHECK_PYTHON) checks/scan_shift.py --db tbu_slice=$(SLICE_PLACED) --db tbu_top=$(TOP_PLACED)

check-slvt: $(SLICE)/1_synth.v $(TOP)/1_synth.v
	$(CHECK_PYTHON) checks/slvt_share.py --input tbu_slice=$(SLICE_CELLS) --input tbu_top=$(TOP_CELLS)

# Signoff's own drop is taken where its report is there and current, else an
# estimate at the slow corner on the latest database with a grid.
check-ir: $(KIT_STAMP)
	$(CHECK_PYTHON) checks/ir_sum.py \
	    --report tbu_slice=$(SIGNOFF_OUT)/tbu_slice/report.json --report tbu_top=$(SIGNOFF_OUT)/tbu_top/report.json \
	    $(if $(SLICE_GRID),--db tbu_slice=$(SLICE_GRID)) $(if $(TOP_GRID),--db tbu_top=$(TOP_GRID))

# The compliance report of both routed databases, also written to a file.
DFM_REPORT ?= build/checks/dfm_compliance.rpt
check-dfm: $(SLICE)/6_final.odb $(TOP)/6_final.odb
	$(CHECK_OPENROAD_PYTHON) checks/dfm_compliance.py --db tbu_slice=$(SLICE)/6_final.odb --db tbu_top=$(TOP)/6_final.odb \
	    --report $(DFM_REPORT)

# Each abstract against its routed database: pins, open tracks, obstructions
# and the keep-out.
check-abstract: $(SLICE_ABSTRACT) $(TOP_ABSTRACT)
	$(CHECK_OPENROAD_PYTHON) checks/abstract_tracks.py \
	    --lef tbu_slice=$(SLICE)/abstract/tbu_slice.lef --db tbu_slice=$(SLICE)/6_final.odb \
	    --lef tbu_top=$(TOP)/abstract/tbu_top.lef --db tbu_top=$(TOP)/6_final.odb

check-flat:
	FLAT_TOP=$(SIGNOFF_OUT)/tbu_top FLAT_SLICE=$(SIGNOFF_OUT)/tbu_slice sta -no_init -no_splash -exit checks/flat_timing.tcl

# Every check runs, and the target fails at the end if any of them failed.
CHECKS := check-xprop check-scan check-slvt check-ir check-dfm check-abstract check-flat
checks:
	@failed=""; \
	for target in $(CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

# BAD-INPUT TESTS
# Each test spoils a copy of a built input and expects its check to fail.
test-checks:
	@failed=""; \
	run() { echo "== $$1"; "$$@" || failed="$$failed $$(basename $$1 .sh)"; }; \
	run tests/checks/run_xprop.sh $(SLICE)/1_synth.v; \
	run tests/checks/run_scan_shift.sh $(or $(SLICE_PLACED),$(SLICE)/4_place.odb); \
	run tests/checks/run_slvt_share.sh $(SLICE)/1_synth.v $(TOP)/1_synth.v; \
	run tests/checks/run_ir_sum.sh; \
	run tests/checks/run_dfm_compliance.sh $(SLICE)/6_final.odb; \
	run tests/checks/run_abstract_tracks.sh tbu_slice $(SLICE)/abstract/tbu_slice.lef $(SLICE)/6_final.odb; \
	run tests/checks/run_abstract_tracks.sh tbu_top $(TOP)/abstract/tbu_top.lef $(TOP)/6_final.odb; \
	run tests/checks/run_flat_timing.sh $(SIGNOFF_OUT)/tbu_top $(SIGNOFF_OUT)/tbu_slice; \
	if [ -n "$$failed" ]; then echo "tests failed:$$failed"; exit 1; fi
