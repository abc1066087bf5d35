# =============================================================================
# rxdec_top.toml : sign-off configuration of the top level
# =============================================================================

include = ["signoff/rxdec_top.limits.toml", "signoff/rxdec_top.common.toml"]
name    = "rxdec_top"

# The top's build, and the lane's, whose views and layout the top reads.
[vars]
top  = "build/rxdec_top"
lane = "build/rxdec_lane"

# -----------------------------------------------------------------------------
# Build products
# -----------------------------------------------------------------------------

[files]
synth = "$top/synth/rxdec_top.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final.gds"

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# Each build damages a built file of the copy in place, and the own check
# that reads the file must then fail.

[[fault]]
name    = "macro_off_grid"
build   = "FAULT_ODB=$top/3_2_scan_stitch.odb FAULT_INSTANCE=u_replay.u_pn_ram.u_mem FAULT_DX_UM=0.054 openroad -no_init -no_splash -threads 2 -exit tests/faults/move_instance.tcl"
command = "make check-floorplan-top TOP_OUT=$top THREADS=2"
says    = "is off the 0.432 x 2.160 grid"
needs   = ["$top/3_2_scan_stitch.odb"]

[[fault]]
name    = "lane_channel_widened"
build   = "FAULT_ODB=$top/3_2_scan_stitch.odb FAULT_INSTANCE=u_lane3 FAULT_DX_UM=2.16 openroad -no_init -no_splash -threads 2 -exit tests/faults/move_instance.tcl"
command = "make check-floorplan-top TOP_OUT=$top THREADS=2"
says    = "planned 0 to 12.0"
needs   = ["$top/3_2_scan_stitch.odb"]

[[fault]]
patch   = "tests/faults/credit_without_reset.patch"
command = "make check-four-state"
says    = "FOUR-STATE FAIL rxdec_lane"

[[fault]]
name    = "lane_spef_net_renamed"
build   = "python3 tests/faults/rename_spef_net.py $lane/6_final.spef"
command = "make check-flat-timing TOP_OUT=$top LANE_OUT=$lane"
says    = "SPEF lines were not read into the design"
needs   = ["$top/6_final.v", "$top/6_final.spef", "$lane/6_final.v", "$lane/6_final.spef"]
release = true

[[fault]]
name    = "lane_flops_renamed"
build   = "python3 tests/faults/rename_lane_flops.py $lane/6_final.v"
command = "make check-idle-power TOP_OUT=$top LANE_OUT=$lane"
says    = "have an RTL name in the SAIF"
needs   = ["$top/6_final.v", "$top/6_final.spef", "$lane/6_final.v", "$lane/6_final.spef"]
release = true

# The two reports are cut from sign-off runs, since the top's own report is
# emptied while its run plants the faults.
[[fault]]
patch   = "tests/faults/top_drop_raised.patch"
command = "make check-ir-combined LANE_REPORT=tests/faults/ir_lane_report.json TOP_REPORT=tests/faults/ir_top_report.json"
says    = "VDD drops 2.1184% in lane and top together"
