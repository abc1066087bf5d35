# =============================================================================
# trial_views.tcl : netlist and placement parasitics of a placed top
# =============================================================================

set odb     $::env(TRIAL_ODB)
set netlist $::env(TRIAL_NETLIST)
set spef    $::env(TRIAL_SPEF)
set libdir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_db $odb
write_verilog $netlist

# -----------------------------------------------------------------------------
# Libraries and wire estimate
# -----------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
  read_liberty $libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64} {
  read_liberty $libdir/$macro.lib
}
read_liberty build/rxdec_lane/rxdec_lane_SS.lib

# The flow routes clock nets on M5, so they take its values here too.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $spef
