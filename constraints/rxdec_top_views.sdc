# =============================================================================
# rxdec_top_views.sdc : rxdec_top constraints, timing views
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

# The views create no ctl_clk. A model's arcs can only refer to a clock pin
# of the cell, and with the generated clock at the divider's gate the model
# held no arc for the AXI4-Lite ports. Without it, clk propagates through
# the gate, and those ports get setup, hold and clock-to-output arcs on clk.
# ctl_clk rises with every second rising edge of clk, so the chip times them
# as two-cycle paths of clk (Kariba-RXDEC integration notes, section 9).

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# test_mode is held low so that the divider's gate follows its enable
# register and gives ctl_clk.
set_case_analysis 0 [get_ports test_mode]

# scan_en is held low so that every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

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

# No driving cell is set, since the timing model would otherwise count it
# into every arc of the block's views.
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Ingress stream, west edge
set ingress [get_ports {in_tvalid in_tdata* in_tkeep* in_tlast in_tuser*}]
set_input_delay  {*}$core_clock -max 360 $ingress
set_input_delay  {*}$core_clock -min 0   $ingress

# Egress stream, east edge
set egress [get_ports {out_tvalid out_tdata* out_tkeep* out_tlast out_tuser*}]
set_output_delay {*}$core_clock -max 400 $egress
set_output_delay {*}$core_clock -min 0   $egress

# AXI4-Lite, north edge: no budget here, since it is set against ctl_clk,
# which the views do not create, and the model's arcs do not read port
# delays.

# Reset, phase, handshakes and test, half a core period
set half_period [expr {$clk_period / 2.0}]
set core_inputs  [get_ports {rst_n ctl_phase test_mode scan_en scan_in* out_tready}]
set core_outputs [get_ports {in_tready scan_out*}]
set_input_delay  {*}$core_clock -max $half_period $core_inputs
set_input_delay  {*}$core_clock -min 0            $core_inputs
set_output_delay {*}$core_clock -max $half_period $core_outputs
set_output_delay {*}$core_clock -min 0            $core_outputs
