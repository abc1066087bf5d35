# =============================================================================
# rxdec_top.tcl : Yosys synthesis of the top level
# =============================================================================

yosys -import
source flow/common/kit.tcl

set top       rxdec_top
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

set macro_libs {}
foreach name {fakeram7_256x256 fakeram_256x64 fakeram7_128x64} {
  lappend macro_libs [kit_macro_liberty $name]
}
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# -----------------------------------------------------------------------------
# Lane black box
# -----------------------------------------------------------------------------

# The lane is a hardened partition. Its RTL is elaborated alone and emptied,
# so that the top's elaboration finds it as a black box with its ports. The
# staging SRAM's view is read only for that first elaboration.
read_liberty -lib [kit_macro_liberty fakeram_256x128]
read_slang --top rxdec_lane {*}[lsort [concat [glob rtl/common/*.sv] [glob rtl/lane/*.sv]]]
blackbox rxdec_lane

# -----------------------------------------------------------------------------
# Elaboration
# -----------------------------------------------------------------------------

set sources [lsort [concat [glob rtl/common/*.sv] [glob rtl/top/*.sv]]]
read_slang --top $top {*}$sources
chformal -remove
hierarchy -check -top $top

# The lane search's start register shares the grant's enable with the
# allocation registers, which sit beside the parser. Gated with them it was
# placed 330 um from the search that reads it (run 31, -292 ps at global
# route). The merge's commit number and flow feed the replay unit in the
# west third, while the other packet registers of their enable stay in the
# east column. On one gate their group spanned 379 um, and its subtree
# clocked them 227 ps after the slot table that loads them (run 32, hold
# -111.4 ps at FF after global route).
set gate_excluded {u_dispatch.last_lane commit_pn commit_flow}

set abc_script flow/synth/abc_speed.abc
source flow/synth/map.tcl
