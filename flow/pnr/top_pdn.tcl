# =============================================================================
# top_pdn.tcl : top supply grid to M7, lanes joined from M6
# =============================================================================

source $::env(PNR_DIR)/setup.tcl

load_stage 2_2_tapcell

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------

# Rails on M1 and M2, upright M5 straps over the rows, M6 across the whole
# die and M7 upright on top, where the supply pins are. M6 and M7 run over
# the lanes, and the M5 straps stop at their outlines.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
set m7_pitch $::env(PNR_GRID_M7_PITCH)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch $m7_pitch -offset 2.0

# pdngen stacks V6 cuts 34 nm apart between wide M6 and M7 straps, which
# breaks the 45 nm cut spacing, so the cuts are spread.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------

# A lane's supply pins are its M5 straps, met by the M6 straps above it.
# Each lane draws 22 mW through its thin M5 pins, and most of its static IR
# drop lay along those pins between the M6 crossings. The M6 straps over it
# run at 1.8 um instead of 5.4 um, and the M7 straps at 5.4 um instead of
# 10.8 um, which took the lanes from 1.8% to 0.6% in a grid-only trial.
# The width of those M6 straps and the M7 pitch are the revision's settings
# (pnr.mk and the Makefile's shorter revision).
set lane_m6_width $::env(PNR_GRID_LANE_M6_WIDTH)
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells rxdec_lane -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid lanes -layer M6 -width $lane_m6_width -spacing 0.096 -pitch 1.8 -offset 0.513
add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------

# The memories' supply pins run along them on M4 under the core's M5 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram7_256x256 fakeram_256x64 fakeram7_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_3_pdn
