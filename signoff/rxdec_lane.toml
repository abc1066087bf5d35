# =============================================================================
# rxdec_lane.toml : sign-off configuration of the lane partition
# =============================================================================

include = "signoff/rxdec_lane.limits.toml"
design  = "designs/rxdec_lane.json"

# The lane's build folder
[vars]
lane = "build/rxdec_lane"

# -----------------------------------------------------------------------------
# Build products
# -----------------------------------------------------------------------------

[files]
synth = "$lane/synth/rxdec_lane.v"
odb   = "$lane/6_final.odb"
gds   = "$lane/6_final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/sram/fakeram_256x128.sv"]

# The top's SRAMs stand in the bench's RTL only.
[[macro]]
name  = "fakeram7_256x256"
model = ["sim/sram/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/sram/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/sram/fakeram7_128x64.sv"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxdec_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxdec_lane_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Both ends of a lane port are registered, so 35% of the period is left to
# the top's side of the path.
[[timing.port]]
name       = "*"
input_pct  = [0, 35]
output_pct = [0, 35]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the two chains stitched after floorplanning"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the lane's clock gates take scan_en, so test_mode reaches no cell in the lane"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
workload = "case=workload128,idle_window=5000"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# -----------------------------------------------------------------------------
# Released views
# -----------------------------------------------------------------------------

# The top is placed and timed against these copies of the lane's models.
[[rebuilt]]
committed = "flow/pnr/lane_models/rxdec_lane_SS.lib"
built     = "$lane/rxdec_lane_SS.lib"

[[rebuilt]]
committed = "flow/pnr/lane_models/rxdec_lane_FF.lib"
built     = "$lane/rxdec_lane_FF.lib"

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# Each build damages a built file of the copy in place, and the own check
# that reads the file must then fail. Each command names the file that its
# check reads on its own command line, which overrides any value of the same
# variable that a calling make passes down in MAKEFLAGS.

[[fault]]
name    = "lane_cells_removed"
build   = "FAULT_ODB=$lane/6_final.odb FAULT_AREA_PCT=4 openroad -no_init -no_splash -threads 2 -exit tests/faults/remove_cells.tcl"
command = "make check-utilization-lane LANE_OUT=$lane THREADS=2"
says    = "is outside 53% within 2 points"
needs   = ["$lane/6_final.odb"]
release = true

[[fault]]
name    = "lane_lvt_swapped_to_slvt"
build   = "FAULT_ODB=$lane/3_place.odb openroad -no_init -no_splash -threads 2 -exit tests/faults/swap_to_slvt.tcl"
command = "make check-slvt LANE_OUT=$lane LANE_SHARE_ODB=$lane/3_place.odb THREADS=2"
says    = "FAIL: SLVT is"
needs   = ["$lane/3_place.odb"]

[[fault]]
name    = "lane_scan_enable_open"
build   = "FAULT_ODB=$lane/3_place.odb openroad -no_init -no_splash -threads 2 -exit tests/faults/open_scan_enable.tcl"
command = "make check-scan-shift LANE_OUT=$lane LANE_SHIFT_ODB=$lane/3_place.odb"
says    = "SHIFT FAIL rxdec_lane"
needs   = ["$lane/3_place.odb"]
