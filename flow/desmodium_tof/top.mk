# ============================================================================
# top.mk
# Flow, view, sign-off and CI targets of the desmodium_tof top
# ============================================================================

# Included by the project Makefile, which sets BUILD, PYTHON, SIGNOFF,
# NUM_CORES and the orfs call, and reads the aggregates below.

TOP_CONFIG     := $(CURDIR)/flow/desmodium_tof/config.mk
TOP_WORK       := $(BUILD)/flow_top
TOP_RESULTS    := $(TOP_WORK)/results/asap7/desmodium_tof/base
TOP_REPORTS    := $(TOP_WORK)/reports/asap7/desmodium_tof/base
TOP_OBJECTS    := $(TOP_WORK)/objects/asap7/desmodium_tof/base
TOP_SIGNOFF    := signoff/desmodium_tof.toml
TOP_NETLIST    := $(TOP_RESULTS)/1_2_yosys.v
TOP_PLAN       := $(TOP_OBJECTS)/floorplan_data.tcl
TOP_LANE_VIEWS := $(LANE_VIEWS)

top_orfs = $(call orfs,$(TOP_CONFIG),$(TOP_WORK),$(1) LANE_VIEWS=$(TOP_LANE_VIEWS))

# ----------------------------------------------------------------------------
# Top: flow
# ----------------------------------------------------------------------------

$(TOP_PLAN): flow/desmodium_tof/floorplan.py $(TOP_LANE_VIEWS)/tof_lane.lef
	mkdir -p $(dir $@)
	LANE_LEF=$(TOP_LANE_VIEWS)/tof_lane.lef $(PYTHON) flow/desmodium_tof/floorplan.py tcl $@

# The netlist alone needs no view of the partition; the database does.
# ORFS keeps the constraints as they were when it made 1_synth.odb, and the
# flow SDC only sources the functional one, so a newer functional SDC makes
# that database again.
TOP_FUNC_SDC := constraints/desmodium_tof_func.sdc

.PHONY: top-constraints
top-constraints:
	@if [ -f $(TOP_RESULTS)/1_synth.odb ] && [ $(TOP_FUNC_SDC) -nt $(TOP_RESULTS)/1_synth.odb ]; then \
	    echo "top-constraints: $(TOP_FUNC_SDC) changed, 1_synth.odb is made again"; \
	    rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc; fi

.PHONY: top-netlist top-synth top-floorplan top-place top-cts top-route top-final
top-netlist:
	$(call top_orfs,$(TOP_NETLIST))
top-synth: top-constraints
	$(call top_orfs,synth)
top-floorplan: $(TOP_PLAN) top-constraints
	$(call top_orfs,floorplan)
top-place: $(TOP_PLAN) top-constraints
	$(call top_orfs,place)
top-cts: $(TOP_PLAN) top-constraints
	$(call top_orfs,cts)
top-route: $(TOP_PLAN) top-constraints
	$(call top_orfs,route)
top-final: $(TOP_PLAN) top-constraints
	$(call top_orfs,finish)

$(TOP_RESULTS)/6_final.odb: $(TOP_PLAN)
	$(call top_orfs,finish)

# Restart from a stage whose scripts changed, keeping the stages before it
.PHONY: top-redo-floorplan top-redo-place
top-redo-floorplan: $(TOP_PLAN) top-constraints
	$(call top_orfs,clean_place clean_floorplan place)
top-redo-place: $(TOP_PLAN) top-constraints
	$(call top_orfs,clean_place place)

# ----------------------------------------------------------------------------
# Top: checks of its own
# ----------------------------------------------------------------------------

# LEF abstract of the top, from the final database or an earlier one, and
# the free reserved M7 tracks in it
TOP_ABSTRACT_SOURCE ?= 6_final
TOP_ABSTRACT_LEF    := $(TOP_WORK)/desmodium_tof.lef

.PHONY: top-abstract top-m7-check
top-abstract: top-eco
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/desmodium_tof/write_abstract.tcl \
	    RESULTS_DIR=$(TOP_SIGNED) \
	    TOP_ABSTRACT_SOURCE=$(TOP_ABSTRACT_SOURCE) TOP_ABSTRACT_LEF=$(TOP_ABSTRACT_LEF))

top-m7-check: top-abstract
	$(PYTHON) scripts/check_m7_tracks.py $(TOP_ABSTRACT_LEF)

SIGNOFF_TARGETS += top-m7-check

# ----------------------------------------------------------------------------
# Top: views
# ----------------------------------------------------------------------------

# Liberty of the top for each corner, written as for the partition. The LEF
# is the top's own abstract, which leaves the reserved M7 tracks open.
TOP_VIEWS         := $(BUILD)/views/desmodium_tof
TOP_VIEWS_WORK    := $(TOP_WORK)/views
TOP_VIEWS_RESULTS := $(TOP_VIEWS_WORK)/results/asap7/desmodium_tof/base

.PHONY: top-views
top-views: top-eco top-abstract
	rm -rf $(TOP_VIEWS) $(TOP_VIEWS_WORK)
	mkdir -p $(TOP_VIEWS)
	$(call timing_views,$(TOP_CONFIG),$(TOP_SIGNED),$(TOP_VIEWS_WORK),$(TOP_VIEWS_RESULTS),\
	    $(TOP_LANE_VIEWS)/tof_lane_typical.lib,LANE_VIEWS=$(TOP_LANE_VIEWS))
	cp $(TOP_VIEWS_RESULTS)/desmodium_tof_slow.lib $(TOP_VIEWS_RESULTS)/desmodium_tof_fast.lib \
	    $(TOP_VIEWS_RESULTS)/desmodium_tof_typical.lib $(TOP_VIEWS)/
	cp $(TOP_SIGNED)/6_final.gds $(TOP_SIGNED)/6_final.v $(TOP_SIGNED)/6_final.spef $(TOP_VIEWS)/
	cp $(TOP_ABSTRACT_LEF) $(TOP_VIEWS)/
	cp constraints/desmodium_tof_func.sdc constraints/desmodium_tof_shift.sdc $(TOP_VIEWS)/

VIEW_TARGETS += top-views

# Picture of the placed top, from the DEF that report_place.tcl writes
TOP_IMAGE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                 $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef \
                 $(TOP_LANE_VIEWS)/tof_lane.lef

.PHONY: top-image top-image-routed
top-image:
	QT_QPA_PLATFORM=offscreen klayout -zz -rd layout=$(TOP_WORK)/3_place.def \
	    -rd lefs="$(TOP_IMAGE_LEFS)" -rd out=$(TOP_WORK)/placed.png \
	    -r flow/desmodium_tof/layout_image.py

# The routed top with its M4 to M6 wiring (M7 carries the grid)
top-image-routed:
	QT_QPA_PLATFORM=offscreen klayout -zz -rd layout=$(TOP_SIGNED)/6_final.def \
	    -rd lefs="$(TOP_IMAGE_LEFS)" -rd out=$(TOP_WORK)/routed.png -rd wires="M4 M5 M6" \
	    -r flow/desmodium_tof/layout_image.py

# ----------------------------------------------------------------------------
# Top: sign-off
# ----------------------------------------------------------------------------

.PHONY: top-signoff top-signoff-design top-early
top-signoff: top-eco
	$(SIGNOFF) run $(TOP_SIGNOFF) -j $(NUM_CORES) $(SIGNOFF_ARGS)

top-signoff-design:
	$(SIGNOFF) run $(TOP_SIGNOFF) -j $(NUM_CORES) --only lock,design \
	    --out $(TOP_WORK)/signoff_design

# The checks of the RTL and of the synthesized netlist need the partition's
# model to exist: its synthesized netlist from the CI flow stands in for the
# routed one.
$(LANE_CI_RESULTS)/1_2_yosys.v:
	$(call orfs,$(LANE_CONFIG),$(LANE_CI_WORK),synth)

# CI does not place the top: its constraints are held to the limits on the
# synthesized netlist.
top-early: top-netlist $(LANE_CI_RESULTS)/1_2_yosys.v
	$(SIGNOFF) run $(TOP_SIGNOFF) -j $(NUM_CORES) --early $(TOP_NETLIST) \
	    -D lane_model=$(LANE_CI_RESULTS)/1_2_yosys.v --out $(TOP_WORK)/signoff_early

SIGNOFF_TARGETS += top-signoff

# ----------------------------------------------------------------------------
# Top: CI
# ----------------------------------------------------------------------------

.PHONY: ci-top-function
ci-top-function: $(LANE_CI_RESULTS)/1_2_yosys.v
	$(SIGNOFF) run $(TOP_SIGNOFF) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants \
	    -D lane_model=$(LANE_CI_RESULTS)/1_2_yosys.v --out $(TOP_WORK)/ci_function

CI_TARGETS += ci-top-function top-early

# ----------------------------------------------------------------------------
# Top: ECO
# ----------------------------------------------------------------------------

# The signed layout is the ECO's result on the routed database
include $(CURDIR)/flow/desmodium_tof/eco.mk
TOP_SIGNED := $(ECO_RESULTS)
