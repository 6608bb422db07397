# ============================================================================
# eco.mk
# Timing ECO of the routed desmodium_tof top
# ============================================================================

# Included after top.mk. The ECO reads a routed top and its extraction from
# ECO_SOURCE and writes 6_final.odb, .gds, .v, .spef and .sdc under
# ECO_RESULTS, in the layout of an ORFS run, for sign-off.

ECO_SOURCE     ?= $(TOP_RESULTS)
ECO_DATABASE   ?= $(ECO_SOURCE)/6_final.odb
# The repairs read the sign-off command's own extraction of the routed
# database, so that they start from the wires that sign-off judges. On run
# 17 the flow's final SPEF gave the same arrivals, and the sessions still
# read setup up to 12 ps kinder than sign-off, for a reason not yet found.
ECO_EXTRACTION ?= $(BUILD)/eco_top_extraction
ECO_SPEF       ?= $(ECO_EXTRACTION)/parasitics/SS.spef
ECO_FLOW_SDC   ?= $(ECO_SOURCE)/6_final.sdc
ECO_LANE_VIEWS ?= $(TOP_LANE_VIEWS)
ECO_WORK       ?= $(BUILD)/eco_top
ECO_RESULTS    := $(ECO_WORK)/results/asap7/desmodium_tof/base
ECO_STEPS      := $(ECO_WORK)/steps

# ----------------------------------------------------------------------------
# Margins and limits
# ----------------------------------------------------------------------------

# Hold is repaired on extracted wires with 5 ps to spare for the new cells'
# own wires. Slew and load are repaired 5% inside their limits for the
# rerouted wires. The clock pin limit at the typical corner is sign-off's
# figure for ASAP7, in ps.
ECO_HOLD_MARGIN ?= 5
# Setup is repaired to the limit. The sessions read the routed top of run
# 17 up to 12 ps kinder than sign-off (m_axis_tready to u_frame_buf), and
# sign-off read +4.6 ps after its ECO; a margin here covers a larger gap.
ECO_SETUP_MARGIN ?= 0
ECO_SLEW_MARGIN ?= 5
ECO_CAP_MARGIN  ?= 5
ECO_CLOCK_SLEW  ?= 60
# Skew across both levels and each partition pin's insertion are balanced
# this far inside their targets (100 ps and 330 ps at SS). The session sees
# a partition's clock at its pin and its view's tree paths, which leave out
# the partition's own wire from the pin: flat timing of run 16 put the pins
# 12.6 ps and the latest registers 13.1 ps later than that.
ECO_CLOCK_MARGIN ?= 20

# Every session times SS, TT and FF, the partition with its view of each.
eco_orfs = $(call orfs,$(TOP_CONFIG),$(ECO_WORK),$(1) LANE_VIEWS=$(ECO_LANE_VIEWS) \
               CORNERS='slow typical fast' \
               TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(ECO_LANE_VIEWS)/tof_lane_typical.lib' \
               ECO_REPORTS=$(ECO_STEPS))

# One repair session in one mode: $(call eco_repair,MODE,INPUT,STEP,CHANGES_IN)
eco_repair = $(call eco_orfs,run RUN_SCRIPT=$(CURDIR)/flow/desmodium_tof/eco_repair.tcl \
                 RUN_LOG_NAME_STEM=eco_$(3) ECO_STEP=$(3) ECO_MODE=$(1) ECO_SDC=constraints/desmodium_tof_$(1).sdc \
                 ECO_INPUT=$(2) ECO_SPEF=$(ECO_SPEF) ECO_CHANGES_IN=$(4) \
                 ECO_CHANGES_OUT=$(ECO_STEPS)/$(3).nets ECO_OUTPUT=$(ECO_STEPS)/$(3).odb \
                 ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
                 ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_MARGIN=$(ECO_CLOCK_MARGIN) \
                 ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_BUDGETS=$(ECO_STEPS)/$(3)_budgets.tcl)

# The port budgets' reference pins for one repair session, chosen with the
# slow corner alone, as sign-off chooses them:
# $(call eco_budgets,MODE,INPUT,STEP,CHANGES_IN)
eco_budgets = $(call orfs,$(TOP_CONFIG),$(ECO_WORK),run LANE_VIEWS=$(ECO_LANE_VIEWS) CORNERS=slow \
                  RUN_SCRIPT=$(CURDIR)/flow/desmodium_tof/eco_budgets.tcl RUN_LOG_NAME_STEM=eco_$(3)_budgets \
                  ECO_MODE=$(1) ECO_SDC=constraints/desmodium_tof_$(1).sdc ECO_INPUT=$(2) ECO_SPEF=$(ECO_SPEF) \
                  ECO_CHANGES_IN=$(4) ECO_BUDGETS_OUT=$(ECO_STEPS)/$(3)_budgets.tcl)

# Both for one step: $(call eco_step,MODE,INPUT,STEP,CHANGES_IN)
eco_step = $(call eco_budgets,$(1),$(2),$(3),$(4)) && $(call eco_repair,$(1),$(2),$(3),$(4))

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The partition clock pins are balanced in a session of their own. Each mode
# is then repaired in a session of its own, function first, then shift,
# then function again for what the shift repair changed. The changes are
# then routed, filled and written out by the flow's final report and GDS
# merge. top-eco-route repeats that last part on the kept sessions.
ECO_SCRIPTS := flow/common/eco.tcl flow/common/clock_tree.tcl flow/desmodium_tof/clock_balance.tcl flow/desmodium_tof/clock_rc.tcl \
               flow/desmodium_tof/eco_repair.tcl flow/desmodium_tof/eco_clock.tcl flow/desmodium_tof/eco_budgets.tcl \
               flow/desmodium_tof/eco_route.tcl flow/desmodium_tof/eco.mk

.PHONY: top-eco top-eco-route
top-eco: $(ECO_RESULTS)/6_final.odb

$(ECO_EXTRACTION)/parasitics/SS.spef: $(ECO_DATABASE)
	$(SIGNOFF) run $(TOP_SIGNOFF) -j $(NUM_CORES) --only parasitics -D top_results=$(ECO_SOURCE) \
	    --out $(ECO_EXTRACTION)

$(ECO_RESULTS)/6_final.odb: $(ECO_DATABASE) $(ECO_SPEF) $(ECO_SCRIPTS)
	test -f $(ECO_DATABASE) && test -f $(ECO_SPEF) && test -f $(ECO_FLOW_SDC)
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_STEPS) $(ECO_RESULTS)
	$(call eco_step,func,$(ECO_DATABASE),0_clock,)
	$(call eco_step,func,$(ECO_STEPS)/0_clock.odb,1_func,$(ECO_STEPS)/0_clock.nets)
	$(call eco_step,shift,$(ECO_STEPS)/1_func.odb,2_shift,$(ECO_STEPS)/1_func.nets)
	$(call eco_step,func,$(ECO_STEPS)/2_shift.odb,3_func,$(ECO_STEPS)/2_shift.nets)
	$(eco_finish)

top-eco-route:
	test -f $(ECO_STEPS)/3_func.odb && test -f $(ECO_STEPS)/3_func.nets
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	$(eco_finish)

define eco_finish
$(call eco_orfs,run RUN_SCRIPT=$(CURDIR)/flow/desmodium_tof/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
    ECO_INPUT=$(ECO_STEPS)/3_func.odb ECO_CHANGES_IN=$(ECO_STEPS)/3_func.nets \
    ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb)
cp $(ECO_FLOW_SDC) $(ECO_RESULTS)/6_1_fill.sdc
cp $(ECO_FLOW_SDC) $(ECO_RESULTS)/6_final.sdc
$(call eco_orfs,do-6_report do-gds)
endef

# ----------------------------------------------------------------------------
# OpenSTA case
# ----------------------------------------------------------------------------

# The two-mode crash that keeps the ECO to one mode per session. The target
# passes while OpenSTA still ends two_modes.tcl on signal 11 (status 139)
# and one_mode.tcl times, and fails otherwise, so that the workaround is
# seen to be needed.
ECO_STA_CASE := tests/cases/sta_two_mode

.PHONY: eco-sta-case
eco-sta-case:
	sta -no_splash -no_init -exit $(ECO_STA_CASE)/one_mode.tcl
	status=0; sta -no_splash -no_init -exit $(ECO_STA_CASE)/two_modes.tcl || status=$$?; \
	if [ $$status -eq 139 ]; then echo "eco-sta-case: OpenSTA still crashes with two modes"; \
	elif [ $$status -eq 0 ]; then echo "eco-sta-case: OpenSTA times both modes, one session a mode is no longer needed"; exit 1; \
	else echo "eco-sta-case: two_modes.tcl ended with status $$status"; exit 1; fi
