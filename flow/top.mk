# TOP FLOORPLAN, GRID AND PLACEMENT
# The slices enter as hard macros through their abstract, read at the
# session's corner. SLICE_VIEWS may name another folder of views, such as
# those of a placed slice while the routed one is being built.
SLICE_VIEWS ?= $(SLICE)/abstract
TOP_SLICE_VIEWS = $(SLICE_VIEWS)/tbu_slice.lef $(foreach corner,ss ff tt,$(SLICE_VIEWS)/tbu_slice_$(corner).lib)
TOP_VIEWS = EXTRA_LEFS=$(SLICE_VIEWS)/tbu_slice.lef \
    EXTRA_LIBS=$(SLICE_VIEWS)/tbu_slice_%CORNER%.lib
TOP_COMMON := flow/common/libraries.tcl flow/common/session.tcl flow/common/session.py \
    flow/common/report.tcl flow/dfm_rules.tcl flow/top/settings.tcl flow/top/report.tcl \
    flow/slice/settings.tcl constraints/tbu_top_func.sdc

.PHONY: floorplan-top pdn-top place-top dplace-top
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
place-top: $(TOP)/4_place.odb
dplace-top: $(TOP)/5_dplace.odb

$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.v $(TOP_SLICE_VIEWS) FORCE
	$(call stamp,$(TOP)/1_synth.v $(TOP_SLICE_VIEWS) $(TOP_COMMON) flow/top/floorplan.py)
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	$(TOP_ENV) $(TOP_VIEWS) $(OPENROAD_PYTHON) flow/top/floorplan.py $(call logged,$(TOP)/logs/2_floorplan.log)

$(TOP)/3_pdn.stamp: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$(TOP)/2_floorplan.odb $(TOP_COMMON) flow/top/pdn.tcl)
$(TOP)/3_pdn.odb: $(TOP)/3_pdn.stamp
	$(TOP_ENV) $(TOP_VIEWS) $(OPENROAD) flow/top/pdn.tcl $(call logged,$(TOP)/logs/3_pdn.log)

$(TOP)/4_place.stamp: $(TOP)/3_pdn.odb FORCE
	$(call stamp,$(TOP)/3_pdn.odb $(TOP)/sync_flops.txt $(TOP_COMMON) flow/common/scan.py flow/top/crossings.py flow/top/place.py)
$(TOP)/4_place.odb: $(TOP)/4_place.stamp
	$(TOP_ENV) $(TOP_VIEWS) $(OPENROAD_PYTHON) flow/top/place.py $(call logged,$(TOP)/logs/4_place.log)

$(TOP)/5_dplace.stamp: $(TOP)/4_place.odb FORCE
	$(call stamp,$(TOP)/4_place.odb $(TOP_COMMON) flow/top/dplace.tcl)
$(TOP)/5_dplace.odb: $(TOP)/5_dplace.stamp
	$(TOP_ENV) $(TOP_VIEWS) $(OPENROAD) flow/top/dplace.tcl $(call logged,$(TOP)/logs/5_dplace.log)

# TARGET CHECKS
# Each level's placed database and settings against the floorplan and scan
# targets. The slice is checked where CI stops, after global placement.
.PHONY: check-targets-slice check-targets-top test-flow-checks
check-targets-slice: $(SLICE)/4_place.odb
	$(OPENROAD_PYTHON) flow/check_targets.py $(SLICE)/4_place.odb flow/slice/settings.tcl

check-targets-top: $(TOP)/5_dplace.odb
	$(OPENROAD_PYTHON) flow/check_targets.py $(TOP)/5_dplace.odb flow/top/settings.tcl

# The check must fail on a copy of the slice with one SRAM turned and one
# pin moved.
test-flow-checks: $(SLICE)/4_place.odb
	tests/flow_checks/run.sh $(SLICE)/4_place.odb flow/slice/settings.tcl

# TOP CLOCK TREE AND ROUTING
# Setup and hold are repaired together at SS and FF in these stages. The
# clock tree stage reads the slice's mean register arrival from its views
# log, where there is one.
SLICE_CLOCK_LOG ?= $(SLICE)/logs/11_views_%CORNER%.log
TOP_BACKEND := $(TOP_COMMON) flow/common/extract.tcl
TOP_ABSTRACT := $(TOP)/abstract/tbu_top.lef $(foreach corner,ss ff tt,$(TOP)/abstract/tbu_top_$(corner).lib)

.PHONY: cts-top groute-top route-top eco-top final-top gds-top abstract-top
cts-top: $(TOP)/6_cts.odb
groute-top: $(TOP)/7_groute.odb
route-top: $(TOP)/8_route.odb
eco-top: $(TOP)/8_1_eco.odb
final-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds
abstract-top: $(TOP_ABSTRACT)

$(TOP)/6_cts.stamp: $(TOP)/5_dplace.odb FORCE
	$(call stamp,$(TOP)/5_dplace.odb $(TOP_BACKEND) flow/common/clock_tree.tcl flow/top/clock_trunk.tcl flow/top/cts.tcl)
$(TOP)/6_cts.odb: $(TOP)/6_cts.stamp
	$(TOP_ENV) $(TOP_VIEWS) SLICE_CLOCK_LOG=$(SLICE_CLOCK_LOG) $(OPENROAD) flow/top/cts.tcl \
	    $(call logged,$(TOP)/logs/6_cts.log)

$(TOP)/7_groute.stamp: $(TOP)/6_cts.odb FORCE
	$(call stamp,$(TOP)/6_cts.odb $(TOP_BACKEND) flow/common/clock_tree.tcl flow/common/trunk_routes.tcl flow/top/groute.tcl)
$(TOP)/7_groute.odb: $(TOP)/7_groute.stamp
	$(TOP_ENV) $(TOP_VIEWS) SLICE_CLOCK_LOG=$(SLICE_CLOCK_LOG) $(OPENROAD) flow/top/groute.tcl \
	    $(call logged,$(TOP)/logs/7_groute.log)

$(TOP)/8_route.stamp: $(TOP)/7_groute.odb FORCE
	$(call stamp,$(TOP)/7_groute.odb $(TOP_BACKEND) flow/common/clock_tree.tcl flow/top/markers.tcl flow/top/crossing_rows.tcl flow/top/route.tcl)
$(TOP)/8_route.odb: $(TOP)/8_route.stamp
	$(TOP_ENV) $(TOP_VIEWS) SLICE_CLOCK_LOG=$(SLICE_CLOCK_LOG) $(OPENROAD) flow/top/route.tcl \
	    $(call logged,$(TOP)/logs/8_route.log)

# Repair on the extracted routes: setup, slew and hold, then the changed
# nets are routed again.
$(TOP)/8_1_eco.stamp: $(TOP)/8_route.odb FORCE
	$(call stamp,$(TOP)/8_route.odb $(TOP)/8_route.spef $(TOP_BACKEND) flow/common/post_route.tcl flow/top/markers.tcl \
	    flow/top/port_references.tcl flow/top/grid_ends.tcl flow/top/eco.tcl)
$(TOP)/8_1_eco.odb: $(TOP)/8_1_eco.stamp
	$(TOP_ENV) $(TOP_VIEWS) SLICE_CLOCK_LOG=$(SLICE_CLOCK_LOG) $(OPENROAD) flow/top/eco.tcl \
	    $(call logged,$(TOP)/logs/8_1_eco.log)

# Fill, then the database, DEF, netlist and SPEF of the final layout
$(TOP)/6_final.stamp: $(TOP)/8_1_eco.odb FORCE
	$(call stamp,$(TOP)/8_1_eco.odb $(TOP_BACKEND) flow/common/port_nets.tcl flow/top/port_references.tcl \
	    flow/top/final.tcl)
$(TOP)/6_final.odb: $(TOP)/6_final.stamp
	$(TOP_ENV) $(TOP_VIEWS) SLICE_CLOCK_LOG=$(SLICE_CLOCK_LOG) $(OPENROAD) flow/top/final.tcl \
	    $(call logged,$(TOP)/logs/9_final.log)
$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb
	@test -f $@

# GDS
# Streamed from the routed DEF with the kit's cell layouts, and the slice's
# own GDS in place of its abstract.
SLICE_GDS ?= $(SLICE)/6_final.gds
TOP_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM)/lef/fakeram_256x64.lef $(SLICE_VIEWS)/tbu_slice.lef
$(TOP)/6_final_gds.stamp: $(TOP)/6_final.def $(SLICE_GDS) FORCE
	$(call stamp,$(TOP)/6_final.def $(SLICE_GDS) $(SLICE_VIEWS)/tbu_slice.lef flow/top/gds.py)
$(TOP)/6_final.gds: $(TOP)/6_final_gds.stamp
	$(PIN) $(KLAYOUT_PYTHON) flow/top/gds.py $(TOP)/6_final.def $@ tbu_top $(SLICE_GDS) $(TOP_LEFS) \
	    $(call logged,$(TOP)/logs/10_gds.log)
	@tail -n 1 $(TOP)/logs/10_gds.log

# VIEWS
# The top's abstract and Liberty, each corner in a session of its own, from
# an SDC without drivers on the clocks.
TOP_ABSTRACT_INPUTS := $(TOP)/6_final.odb $(TOP)/6_final.spef flow/common/libraries.tcl flow/top/settings.tcl \
    constraints/tbu_top_abstract.sdc constraints/tbu_top_func.sdc flow/common/views.tcl flow/top/abstract_lef.tcl \
    flow/common/abstract_width.tcl
$(TOP)/abstract.stamp: $(TOP)/6_final.odb FORCE
	$(call stamp,$(TOP_ABSTRACT_INPUTS))
$(TOP)/abstract/tbu_top_%.lib: $(TOP)/abstract.stamp
	@mkdir -p $(@D)
	$(TOP_ENV) $(TOP_VIEWS) CORNER=$* $(OPENROAD) flow/common/views.tcl $(call logged,$(TOP)/logs/11_views_$*.log)
# The LEF comes from the slow corner's session.
$(TOP)/abstract/tbu_top.lef: $(TOP)/abstract/tbu_top_ss.lib
	@test -f $@
