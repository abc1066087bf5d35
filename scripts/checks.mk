# =============================================================================
# checks.mk : project checks beyond the sign-off command
# =============================================================================

CHECKS_OUT  ?= build/checks
SCRIPTS_OUT ?= build/scripts
OPENROAD    ?= openroad
IVERILOG    ?= iverilog
VVP         ?= vvp

.PHONY: checks check-floorplan-top check-slvt check-slvt-top check-scan-shift check-scan-shift-top
.PHONY: check-four-state check-four-state-netlist check-utilization-lane check-ir-combined
.PHONY: check-flat-timing check-flat-timing-trial check-idle-power check-idle-power-trial

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------

TOP_PLACED ?= $(TOP_OUT)/3_2_scan_stitch.odb

CHECK_BASE_ODB ?=

check-floorplan-top:
	CHECK_LEVEL=rxdec_top CHECK_ODB=$(TOP_PLACED) CHECK_BASE_ODB=$(CHECK_BASE_ODB) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

LANE_SHARE_ODB ?= $(LANE_OUT)/3_place.odb
TOP_SHARE_ODB  ?= $(TOP_OUT)/3_place.odb

check-slvt:
	CHECK_ODB=$(LANE_SHARE_ODB) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/slvt_share.tcl

check-slvt-top:
	CHECK_ODB=$(TOP_SHARE_ODB) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/slvt_share.tcl

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

LANE_SHIFT_ODB     ?= $(LANE_OUT)/3_place.odb
TOP_SHIFT_ODB      ?= $(TOP_OUT)/3_place.odb
LANE_SHIFT_NETLIST ?= $(LANE_OUT)/6_final.v

check-scan-shift:
	scripts/scan_shift_sim rxdec_lane $(LANE_SHIFT_ODB) $(CHECKS_OUT)/scan_shift_lane

check-scan-shift-top:
	scripts/scan_shift_sim rxdec_top $(TOP_SHIFT_ODB) $(CHECKS_OUT)/scan_shift_top $(LANE_SHIFT_NETLIST)

# -----------------------------------------------------------------------------
# Final layout of the lane
# -----------------------------------------------------------------------------

LANE_FINAL_ODB ?= $(LANE_OUT)/6_final.odb

check-utilization-lane:
	CHECK_ODB=$(LANE_FINAL_ODB) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/utilization.tcl

# -----------------------------------------------------------------------------
# Levels together
# -----------------------------------------------------------------------------

LANE_REPORT ?= build/signoff/rxdec_lane/report.json
TOP_REPORT  ?= build/signoff/rxdec_top/report.json

check-ir-combined:
	python3 scripts/ir_combined.py $(LANE_REPORT) $(TOP_REPORT)

FLAT_TOP_NETLIST  ?= $(TOP_OUT)/6_final.v
FLAT_TOP_SPEF     ?= $(TOP_OUT)/6_final.spef
FLAT_LANE_NETLIST ?= $(LANE_OUT)/6_final.v
FLAT_LANE_SPEF    ?= $(LANE_OUT)/6_final.spef
FLAT_TRIAL_ODB    ?= $(TOP_OUT)/3_place.odb
FLAT_INPUTS        = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
                     FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF)
POWER_INPUTS       = POWER_TOP_NETLIST=$(FLAT_TOP_NETLIST) POWER_TOP_SPEF=$(FLAT_TOP_SPEF) \
                     POWER_LANE_NETLIST=$(FLAT_LANE_NETLIST) POWER_LANE_SPEF=$(FLAT_LANE_SPEF)

check-flat-timing:
	$(FLAT_INPUTS) FLAT_OUT=$(SCRIPTS_OUT)/flat_timing scripts/flat_timing

# A trial times the placed top and never passes.
check-flat-timing-trial:
	$(FLAT_INPUTS) FLAT_OUT=$(SCRIPTS_OUT)/flat_timing_trial FLAT_TRIAL_ODB=$(FLAT_TRIAL_ODB) scripts/flat_timing

check-idle-power:
	$(POWER_INPUTS) POWER_OUT_DIR=$(SCRIPTS_OUT)/idle_power scripts/idle_power

check-idle-power-trial:
	$(POWER_INPUTS) POWER_OUT_DIR=$(SCRIPTS_OUT)/idle_power_trial POWER_TRIAL_ODB=$(FLAT_TRIAL_ODB) scripts/idle_power

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------

check-four-state:
	scripts/four_state_sim rtl $(CHECKS_OUT)/four_state_rtl

check-four-state-netlist:
	LANE_NETLIST=$(LANE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) scripts/four_state_sim netlist $(CHECKS_OUT)/four_state_netlist

checks: check-floorplan check-slvt check-scan-shift check-four-state
