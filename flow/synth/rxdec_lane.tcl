# =============================================================================
# rxdec_lane.tcl : Yosys synthesis of the lane partition
# =============================================================================

yosys -import
source flow/common/kit.tcl

set top       rxdec_lane
set period_ps 888.9
set out_dir   [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "build/$top/synth"}]
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Libraries and black boxes
# -----------------------------------------------------------------------------

set logic_libs {}
foreach vt $kit_logic_vts {
  lappend logic_libs {*}[kit_liberty $kit_synth_corner $vt]
}
foreach lib $logic_libs {
  read_liberty -lib $lib
}
set macro_libs [list [kit_macro_liberty fakeram_256x128]]
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# -----------------------------------------------------------------------------
# Elaboration
# -----------------------------------------------------------------------------

set sources [lsort [concat [glob rtl/common/*.sv] [glob rtl/lane/*.sv]]]

# SBOX_COUNT is set here only for sizing runs; the RTL default stands otherwise.
set overrides {}
if {[info exists ::env(SBOX_COUNT)]} {
  lappend overrides -G SBOX_COUNT=$::env(SBOX_COUNT)
}
read_slang --top $top {*}$overrides {*}$sources
chformal -remove
hierarchy -check -top $top

source flow/synth/map.tcl
