# =============================================================================
# top_eco.tcl : top edits ahead of the ECO's repairs
# =============================================================================

# -----------------------------------------------------------------------------
# Reset branches
# -----------------------------------------------------------------------------

source $::env(PNR_DIR)/reset_star.tcl
reset_star rst_n 60

# -----------------------------------------------------------------------------
# Slew
# -----------------------------------------------------------------------------

# No stage after the tree repairs slew on the routed top, and long nets kept
# 22 pins over the SDC's 320 ps at SS in run 7 (worst 402 ps).
repair_design -slew_margin 10 -cap_margin 10
read_parasitics

# -----------------------------------------------------------------------------
# AXI4-Lite inputs in shift
# -----------------------------------------------------------------------------

# The flow times func alone. In shift the control registers take clk through
# the divider's test multiplexer, later than ctl_clk's mean, and their
# AXI4-Lite inputs missed hold by up to 16 ps at FF in run 7 with func
# clean. The hold repair below therefore sees these inputs 30 ps earlier
# than func's budget.
set axil_inputs [get_ports {s_axil_aresetn s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata*
                            s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set_input_delay {*}[at_mean_arrival ctl_clk] -min -30 $axil_inputs
