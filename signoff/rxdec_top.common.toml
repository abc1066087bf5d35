# =============================================================================
# rxdec_top.common.toml : macros, modes, scan and power of both top revisions
# =============================================================================

design   = "designs/rxdec_top.json"
patience = 3

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["sim/sram/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/sram/fakeram_256x64.sv"]

# The kit ships no model of this macro.
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/sram/fakeram7_128x64.sv"]

# The lanes' staging SRAM is named at both levels.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/sram/fakeram_256x128.sv"]

[[macro]]
name = "rxdec_lane"
lef  = "$lane/rxdec_lane.lef"
gds  = "$lane/6_final.gds"
lib  = { slow = "$lane/rxdec_lane_SS.lib", typical = "$lane/rxdec_lane_TT.lib", fast = "$lane/rxdec_lane_FF.lib" }

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxdec_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxdec_top_shift.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the eight chains stitched after floorplanning"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "the slave answers writes with OKAY or SLVERR only and every read with OKAY, as the interface specification states"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored, as the interface specification states"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
workload = "case=workload128,idle_window=5000"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
