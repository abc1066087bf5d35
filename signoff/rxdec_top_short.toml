# =============================================================================
# rxdec_top_short.toml : sign-off configuration of the shorter top revision
# =============================================================================

include = ["signoff/rxdec_top.limits.toml", "signoff/rxdec_top.common.toml"]
name    = "rxdec_top_short"

# The revision's build, the base's, from which it starts, and the lane's.
[vars]
top  = "build/rxdec_top_short"
base = "build/rxdec_top"
lane = "build/rxdec_lane"

# -----------------------------------------------------------------------------
# Build products
# -----------------------------------------------------------------------------

[files]
synth = "$base/synth/rxdec_top.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final.gds"

# -----------------------------------------------------------------------------
# Late change
# -----------------------------------------------------------------------------

# The revision starts from the base's netlist and is placed and routed again
# without the north strip. Its ports and the edge and order of its pins are
# those of the base. The logic is not kept: the scan chains are stitched
# again by location for the new placement, so the scan inputs of the flops
# differ, and the repairs differ with the placement. The outline is smaller
# by the strip, and the north pins move with the edge.
[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "pin_order"]
reason = "the late change gives the north strip to the flow classifier, so the top is placed, stitched and routed again and keeps only its ports and pin order"

# The outline without the north strip, 463.968 x 214.790 um
[[goal]]
figure = "die_area_um2"
max    = 99656.0

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

[[fault]]
name    = "short_pin_moved"
build   = "FAULT_ODB=$top/6_final.odb FAULT_PIN=in_tvalid FAULT_DY_UM=0.96 openroad -no_init -no_splash -threads 2 -exit tests/faults/move_pin.tcl"
command = "make check-pins TOP_OUT=$base TOP_SHORT_OUT=$top"
says    = "in_tvalid moves"
needs   = ["$base/6_final.odb", "$top/6_final.odb"]
release = true
