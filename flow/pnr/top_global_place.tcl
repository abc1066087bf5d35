# =============================================================================
# top_global_place.tcl : timing-driven global placement of the top
# =============================================================================

source $::env(PNR_DIR)/setup.tcl

load_stage 2_floorplan

set_global_routing_layer_adjustment M2-$::env(PNR_TOP_LAYER) 0.25

# The top's cells fill under a quarter of its rows. At the lane's target
# (that share plus 0.10) the placer spread them so thinly that weakly tied
# groups drifted away from their registers. Run 37 placed an S-box group
# of the header AES in the east column, 380 um from the registers that it
# serves in the west, with 125 ps of wire on one net (-252.0 ps after
# placement repair), and runs 34 and 36 spread the same unit along the north
# strip and over the die. A fixed target of 0.50 keeps each unit together
# beside its pins and memories, and still leaves half of each bin for the
# tree, repair and hold buffers.
set density 0.50

global_placement -timing_driven -routability_driven -density $density

save_stage 3_1_global_place
