# =============================================================================
# setup.tcl : libraries, corners and parasitics for every stage
# =============================================================================

set_thread_count $::env(PNR_THREADS)

set platform $::env(PLATFORM_DIR)
set out      $::env(PNR_OUT)

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

proc read_technology {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(PNR_MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  foreach abstract $::env(PNR_BLOCK_LEFS) {
    read_lef $abstract
  }
}

# Every Vt flavour is read so that any netlist links. SRAM and block views have
# one table each, and that table is read into both corners.
proc read_libraries {} {
  global platform
  set libdir $platform/lib/NLDM

  source $platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
      read_liberty -corner $corner $libdir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $libdir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $libdir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $libdir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $libdir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro $::env(PNR_MACROS) {
      read_liberty -corner $corner $libdir/$macro.lib
    }
  }
  foreach view $::env(PNR_BLOCK_SLOW_LIBS) {
    read_liberty -corner slow $view
  }
  foreach view $::env(PNR_BLOCK_FAST_LIBS) {
    read_liberty -corner fast $view
  }
}

proc apply_settings {} {
  global platform

  # DFFHQx4 has no scan twin. SDFH and ICG cells come only from synthesis and
  # the scan stage, and SLVT stays out of repair unless the run allows it.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  if {!$::env(PNR_SLVT)} {
    set_dont_use {*_ASAP7_75t_SL}
  }

  # The platform gives clock wires 51 ohm/um, while the tree is routed on M5
  # at 19 ohm/um, so clock nets take the M5 values.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# -----------------------------------------------------------------------------
# Macro placement
# -----------------------------------------------------------------------------

# Places a macro with its lower left corner at x, y (um), snapped down to the
# grid, R0 or MY so that its signal pins face the given side (east or west).
proc place_facing {inst x y side grid_x grid_y} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set pin_sum 0
  set pin_count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    set pin_sum [expr {$pin_sum + [$box xMin] + [$box xMax]}]
    incr pin_count
  }
  set pins_west [expr {$pin_sum / (2.0 * $pin_count) < [$master getWidth] / 2.0}]
  if {$pins_west == ($side eq "east")} {
    $inst setOrient MY
  } else {
    $inst setOrient R0
  }
  set step_x [expr {round($grid_x * $dbu)}]
  set step_y [expr {round($grid_y * $dbu)}]
  set location_x [expr {int(floor($x * $dbu / $step_x)) * $step_x}]
  set location_y [expr {int(floor($y * $dbu / $step_y)) * $step_y}]
  $inst setLocation $location_x $location_y
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Checkpoints
# -----------------------------------------------------------------------------

proc load_stage {name} {
  global out
  read_db $out/$name.odb
  read_libraries
  apply_settings
  set_routing_layers -signal M2-$::env(PNR_TOP_LAYER) -clock M4-$::env(PNR_TOP_LAYER)
  read_sdc $::env(PNR_SDC)
  model_block_clocks

  # A flow limit, not a sign-off one. Without it the placer's buffering
  # strung scan_en to 4,000 SE pins as one chain of more than 30 buffers,
  # 2.2 ns long, and with it the repairs build a tree.
  set_max_fanout 24 [current_design]
}

# A block's insertion is read from its slow view, as the mean of the rising
# min and max clock tree paths.
proc block_insertion {} {
  set total 0.0
  set count 0
  foreach view $::env(PNR_BLOCK_SLOW_LIBS) {
    set file [open $view]
    set text [read $file]
    close $file
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
      if {[regexp $pattern $text match value]} {
        set total [expr {$total + $value}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no clock tree path in the block views: $::env(PNR_BLOCK_SLOW_LIBS)"
  }
  return [expr {$total / $count}]
}

# Before the tree, clocks are ideal, while a block's view counts its own
# insertion into every arc. The tree hangs each block's gate early by that
# insertion (top_cts.tcl), so its clock pin is given that much negative
# latency here, and paths into and out of the block are timed as they will
# be. The latency also holds on a propagated clock, so it is dropped as soon
# as the tree is built: left in, it made hold repair insert 20,000 buffers.
set ::block_clock_pins {}

proc model_block_clocks {} {
  if {[info exists ::clock_tree_built] || ![llength $::env(PNR_BLOCK_SLOW_LIBS)]} {
    return
  }
  set insertion [block_insertion]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set_clock_latency -[expr {$insertion}] $pin
      lappend ::block_clock_pins $pin
    }
  }
}

proc drop_block_clock_model {} {
  foreach pin $::block_clock_pins {
    unset_clock_latency $pin
  }
  set ::block_clock_pins {}
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb
}
