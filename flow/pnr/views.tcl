# =============================================================================
# views.tcl : timing model and abstract of a routed block
# =============================================================================

source $::env(PNR_DIR)/setup.tcl

set level  $::env(PNR_LEVEL)
set corner $::env(PNR_VIEW_CORNER)
set libdir $platform/lib/NLDM

read_db $out/6_final.odb

# -----------------------------------------------------------------------------
# One corner
# -----------------------------------------------------------------------------

# Only this corner's libraries are loaded. With several corners in one
# session every view got the slow corner's clock-to-output, which hid hold
# misses at the top.
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  read_liberty $libdir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $libdir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $::env(PNR_MACROS) {
  read_liberty $libdir/$macro.lib
}

# A level with hardened blocks reads their views of the same corner.
if {[info exists ::env(PNR_VIEW_BLOCK_LIBS)]} {
  foreach lib $::env(PNR_VIEW_BLOCK_LIBS) {
    read_liberty $lib
  }
}

# The views SDC sets no driving cell, since write_timing_model would count
# it into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(PNR_VIEW_SDC)
set_propagated_clock [all_clocks]

# The SPEF comes from the final stage. Extraction in this session left the
# timer without parasitics and gave views of an unrouted block.
read_spef $out/6_final.spef

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts [format "mean clock arrival at %s: %.1f ps" $corner [mean_clock_arrival clk]]

write_timing_model -library_name ${level}_${corner} -cell_name $level $out/${level}_${corner}.lib

# The abstract does not depend on the corner and comes with the slow one.
# Every layer that the block uses is closed over its outline, so the top
# crosses it only on M6 and M7 and reaches it only at its pins.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/${level}_final.lef
}
