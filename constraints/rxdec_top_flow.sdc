# =============================================================================
# rxdec_top_flow.sdc : rxdec_top constraints for placement and routing
# =============================================================================

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

set clk_period 888.9

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# Control clock
# -----------------------------------------------------------------------------

# ctl_clk is created on the output of the divider's clock gate. The gate passes
# every second pulse of clk, so the clock is high for half a core cycle
# (edges 1, 2 and 5 of clk) and not for half its own period.
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_ctl_div.u_icg/GCLK]
set_clock_uncertainty -setup 50 [get_clocks ctl_clk]
set_clock_uncertainty -hold  8  [get_clocks ctl_clk]

# test_mode and scan_en have no case analysis here. Repair then sees the
# functional, shift and capture paths in one pass, and the sign-off modes
# hold them at their values.

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# The SRAM views exist at one corner only, so their arcs get a 10% derate in
# place of 5%.
set memories [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late  1.10 $memories

# -----------------------------------------------------------------------------
# Port drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock    [at_mean_arrival clk]
set control_clock [at_mean_arrival ctl_clk]

# Ingress stream, west edge
set ingress [get_ports {in_tvalid in_tdata* in_tkeep* in_tlast in_tuser*}]
set_input_delay  {*}$core_clock -max 360 $ingress
set_input_delay  {*}$core_clock -min 0   $ingress

# Egress stream, east edge
set egress [get_ports {out_tvalid out_tdata* out_tkeep* out_tlast out_tuser*}]
set_output_delay {*}$core_clock -max 400 $egress
set_output_delay {*}$core_clock -min 0   $egress

# AXI4-Lite, north edge
set axil_inputs [get_ports {s_axil_aresetn s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata*
                            s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready
                             s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay  {*}$control_clock -max 890 $axil_inputs
set_input_delay  {*}$control_clock -min 0   $axil_inputs
set_output_delay {*}$control_clock -max 890 $axil_outputs
set_output_delay {*}$control_clock -min 0   $axil_outputs

# Reset, phase, handshakes and test, half a core period
set half_period [expr {$clk_period / 2.0}]
set core_inputs  [get_ports {rst_n ctl_phase test_mode scan_en scan_in* out_tready}]
set core_outputs [get_ports {in_tready scan_out*}]
set_input_delay  {*}$core_clock -max $half_period $core_inputs
set_input_delay  {*}$core_clock -min 0            $core_inputs
set_output_delay {*}$core_clock -max $half_period $core_outputs
set_output_delay {*}$core_clock -min 0            $core_outputs

# -----------------------------------------------------------------------------
# Test inputs
# -----------------------------------------------------------------------------

# scan_en switches only in shift, where the clock period is 10 ns, and
# test_mode is held at one value in every mode, so setup from both gets a
# second core cycle and hold stays on the launch edge. Neither reaches a
# ctl_clk register in a sign-off mode, since ctl_clk is replaced by clk in
# shift and both are 0 in func. Without this, placement repair spent every
# pass on scan_en to 9,900 SE pins (-764 ps) and left the functional paths
# as placed. The flow scripts set the same after the tree.
foreach name {scan_en test_mode} {
  set_multicycle_path -setup 2 -from [get_ports $name]
  set_multicycle_path -hold  1 -from [get_ports $name]
  set_false_path -from [get_ports $name] -to [get_clocks ctl_clk]
}

