# =============================================================================
# map.tcl : technology mapping and reports shared by both levels
# =============================================================================

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

synth -top $top -flatten
opt_clean -purge

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# A register whose reset overrides its enable is first rewritten with the
# reset folded into the enable, so that clockgate can take it. The gate's SE
# is tied low here and joined to scan_en by the scan swap after floorplanning.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01 -cell {$_SDFF_???_} 01 -cell {$_SDFFCE_???P_} 01
opt_merge
opt_clean

# A level may keep registers off the clock gates (gate_excluded in its
# script). Their enables become muxes, so that they are placed by their
# logic rather than beside the gate's other registers.
if {![info exists gate_excluded]} {
  set gate_excluded {}
}
foreach register $gate_excluded {
  select -assert-min 1 w:$register %ci1 t:* %i
  dffunmap -ce-only w:$register %ci1
}
clockgate -pos $kit_icg_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# -----------------------------------------------------------------------------
# Flip-flops
# -----------------------------------------------------------------------------

# Flops are named after the nets they drive, so that equivalence checks
# match them by name.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

set flop_lib [kit_sequential_liberty $kit_synth_corner $kit_flop_vt]
set dont_use_args {}
foreach pattern $kit_synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -undriven

# -----------------------------------------------------------------------------
# Logic mapping
# -----------------------------------------------------------------------------

# The delay target is the period less clock-to-output, setup, uncertainty and
# about 100 ps of wire, since ABC sees no placement.
set logic_budget_ps [expr {round($period_ps - 200)}]

# ABC buffers for a load of four BUFx2 inputs, as the platform does.
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell [lindex $kit_buffer 0]"
puts $channel "set_load 3.898"
close $channel

set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
# A level may name its own ABC script. The top's wide compares and increments
# come out of the stock script as ripple chains, so the top uses one that
# rebalances the logic for delay between mappings.
set script_args {}
if {[info exists abc_script]} {
  set script_args [list -script $abc_script]
}
abc -D $logic_budget_ps {*}$script_args -constr $constraint_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# -----------------------------------------------------------------------------
# Netlist clean-up
# -----------------------------------------------------------------------------

setundef -zero
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf {*}$kit_buffer
opt_clean -purge
check -assert

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

set stat_libs {}
foreach lib [concat $logic_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -q -o $out_dir/$top.stat.rpt stat {*}$stat_libs
tee -q -o $out_dir/$top.stat.json stat -json {*}$stat_libs

# Reading the zipped Liberty files logs a line each into the reports.
foreach report [list $out_dir/$top.stat.rpt $out_dir/$top.stat.json] {
  set channel [open $report r]
  set lines [lsearch -all -inline -not [split [read $channel] "\n"] {Found gzip magic*}]
  close $channel
  set channel [open $report w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
}
tee -q -o $out_dir/$top.flops.rpt select -count t:DFFHQN*
tee -q -o $out_dir/$top.gates.rpt select -count t:ICGx*

# The netlist is replaced only when it changes, so that its date stays put for
# the placement stages, which compare dates.
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v.new
if {[file exists $out_dir/$top.v] && ![catch {exec cmp -s $out_dir/$top.v.new $out_dir/$top.v}]} {
  file delete $out_dir/$top.v.new
} else {
  file rename -force $out_dir/$top.v.new $out_dir/$top.v
}
