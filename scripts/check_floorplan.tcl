# =============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed level
# =============================================================================

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "rxdec_lane"}]
set odb   [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/$level/3_2_scan_stitch.odb"}]
set flow  [expr {[info exists ::env(CHECK_FLOW)] ? $::env(CHECK_FLOW) : "flow/pnr"}]

set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "ok:   $message"
}

proc finish {} {
  global failures level
  if {$failures > 0} {
    puts "check_floorplan $level: FAIL ($failures)"
    exit 1
  }
  puts "check_floorplan $level: PASS"
  exit 0
}

# Any Tcl error is a failure of the check, never a pass.
proc guard {body} {
  if {[catch {uplevel 1 $body} message]} {
    fail "check could not run: $message"
    finish
  }
}

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Reads "export NAME = value" from the level's target rules in pnr.mk.
proc flow_setting {name} {
  global flow level
  set prefix [dict get {rxdec_lane LANE_OUT rxdec_top TOP_OUT} $level]
  foreach line [split [read_text $flow/pnr.mk] "\n"] {
    if {[regexp "^\\\$\\($prefix\\)/%\\.odb.*export\\s+$name\\s*=\\s*(.*)\$" $line -> value]} {
      return [string trim $value]
    }
  }
  error "$name is not set for $level in $flow/pnr.mk"
}

# Reads "set NAME value" from a flow script.
proc script_setting {script name} {
  global flow
  if {![regexp -line "^\\s*set\\s+$name\\s+(\\S+)" [read_text $flow/$script] -> value]} {
    error "$name is not set in $flow/$script"
  }
  return $value
}

guard {
  if {$level ni {rxdec_lane rxdec_top}} {
    error "unknown level $level"
  }
  if {![file exists $odb]} {
    error "$odb does not exist"
  }
  set floorplan_script [expr {$level eq "rxdec_lane" ? "lane_floorplan.tcl" : "top_floorplan.tcl"}]
  set grid_x     [script_setting $floorplan_script grid_x]
  set grid_y     [script_setting $floorplan_script grid_y]
  set macro_halo [script_setting tapcell.tcl macro_halo]
  set chains     [flow_setting PNR_CHAINS]
  set sync_first [flow_setting PNR_SYNC_FIRST]
  set top_layer  [flow_setting PNR_TOP_LAYER]
  if {![regexp -- {place_pins\s+-hor_layers\s+(\S+)\s+-ver_layers\s+(\S+)} [read_text $flow/$floorplan_script] -> hor_layer ver_layer]} {
    error "no place_pins layers in $flow/$floorplan_script"
  }
}

puts "check_floorplan: $level from $odb"

read_db $odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc area_um2 {box} {
  global dbu
  return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

proc on_grid {value step} {
  global dbu
  set step_dbu [expr {round($step * $dbu)}]
  return [expr {$value % $step_dbu == 0}]
}

set macros {}
set lanes  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "rxdec_lane"} {
    lappend lanes $inst
  } else {
    lappend macros $inst
  }
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# The flow sizes the lane for 53% at the final layout, with the scan
# netlist grown by PNR_GROWTH for the clock tree, repair and hold buffers.
# The final utilization is predicted with the growth that the last routed
# run measured (PNR_FINAL_GROWTH).
# Buffers that placement has already added are part of that allowance, so
# the planned cell area is the larger of the cells now and the grown scan
# netlist. Before repair the planned figure is judged, and from repair on the
# measured one.
if {$level eq "rxdec_lane"} {
  guard {
    set growth [flow_setting PNR_FINAL_GROWTH]
    set inserted_pattern {^(place|fanout|wire|split|rebuffer|input|output|max_cap|max_length|hold|clkbuf|clkload|buffer|load_slew|clone)\d+$}
    set cell_area     0.0
    set inserted_area 0.0
    set tap_area      0.0
    set ram_area      0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[$master isBlock]} {
        set ram_area [expr {$ram_area + $area}]
      } elseif {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
      } else {
        set cell_area [expr {$cell_area + $area}]
        if {[regexp $inserted_pattern [$inst getName]]} {
          set inserted_area [expr {$inserted_area + $area}]
        }
      }
    }
    set grown_area [expr {max($cell_area, ($cell_area - $inserted_area) * (1.0 + $growth))}]
    set core_area [area_um2 $core]
    set measured  [expr {100.0 * ($cell_area + $tap_area + $ram_area) / $core_area}]
    set planned   [expr {100.0 * ($grown_area + $tap_area + $ram_area) / $core_area}]
    puts [format "      %-24s %10.1f um2" "standard cells" $cell_area]
    puts [format "      %-24s %10.1f um2" "added by the flow" $inserted_area]
    puts [format "      %-24s %10.1f um2" "taps"           $tap_area]
    puts [format "      %-24s %10.1f um2" "SRAM"           $ram_area]
    puts [format "      %-24s %10.1f um2" "core"           $core_area]
    puts [format "      %-24s %10.1f %%"  "measured"       $measured]
    puts [format "      %-24s %10.1f %%  (scan netlist grown by %.2f)" "planned final" $planned $growth]

    set stage [file rootname [file tail $odb]]
    if {[regexp {^(2_|3_1|3_2)} $stage]} {
      set judged $planned
      set which  "planned final utilization (stage $stage, before repair)"
    } else {
      set judged $measured
      set which  "measured utilization (stage $stage)"
    }
    if {abs($judged - 53.0) <= 2.0} {
      pass [format "%s %.1f%% is within 53 +- 2" $which $judged]
    } else {
      fail [format "%s %.1f%% is outside 53 +- 2" $which $judged]
    }
  }
}

# -----------------------------------------------------------------------------
# Macros and keep-outs
# -----------------------------------------------------------------------------

guard {
  foreach inst [concat $macros $lanes] {
    set name [$inst getName]
    set box  [$inst getBBox]
    set orient [$inst getOrient]

    if {$orient in {R0 MY}} {
      pass "$name stands $orient"
    } else {
      fail "$name stands $orient, not R0 or MY"
    }

    if {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} {
      pass "$name lies inside the core"
    } else {
      fail "$name leaves the core"
    }

    if {[on_grid [$box xMin] $grid_x] && [on_grid [$box yMin] $grid_y]} {
      pass [format "%s at %.3f %.3f is on the %.3f x %.3f grid" $name [um [$box xMin]] [um [$box yMin]] $grid_x $grid_y]
    } else {
      fail [format "%s at %.3f %.3f is off the %.3f x %.3f grid" $name [um [$box xMin]] [um [$box yMin]] $grid_x $grid_y]
    }
  }

  # The keep-out is the row cut that tapcell makes around every macro, so no
  # row and no standard cell may enter the halo.
  proc overlaps {box area} {
    lassign $area x_min y_min x_max y_max
    return [expr {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min}]
  }

  # Cells overlap the halo freely until detail placement legalizes them.
  set legal [expr {![regexp {^(2_|3_1|3_2)} [file rootname [file tail $odb]]]}]
  set halo [expr {round($macro_halo * $dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                       [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set rows_inside 0
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $keep_out]} {
        incr rows_inside
      }
    }
    set cells_inside 0
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock]} continue
      if {[overlaps [$cell getBBox] $keep_out]} {
        incr cells_inside
      }
    }
    set name [$inst getName]
    if {$rows_inside == 0} {
      pass "$name keeps its $macro_halo um keep-out free of rows"
    } else {
      fail "$name has $rows_inside rows inside its $macro_halo um keep-out"
    }
    if {$legal} {
      if {$cells_inside == 0} {
        pass "$name keeps its keep-out free of cells"
      } else {
        fail "$name has $cells_inside cells inside its keep-out"
      }
    } else {
      puts "note: $name has $cells_inside cells in its keep-out, not judged before detail placement"
    }
  }
}

# -----------------------------------------------------------------------------
# Top row of lanes
# -----------------------------------------------------------------------------

if {$level eq "rxdec_top"} {
  guard {
    source [file join [file dirname [info script]] channels.tcl]
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

if {$level eq "rxdec_lane"} {
  set planned_sides {* south}
} else {
  set planned_sides {
    clk           south
    rst_n         south
    ctl_phase     south
    test_mode     south
    scan_*        south
    in_*          west
    out_*         east
    s_axil_*      north
  }
}

proc planned_side {name} {
  global planned_sides
  foreach {pattern side} $planned_sides {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return none
}

proc pin_side {box} {
  global die
  set sides {}
  if {[$box yMin] == [$die yMin]} { lappend sides south }
  if {[$box yMax] == [$die yMax]} { lappend sides north }
  if {[$box xMin] == [$die xMin]} { lappend sides west }
  if {[$box xMax] == [$die xMax]} { lappend sides east }
  return $sides
}

guard {
  set pin_count 0
  set misplaced 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [planned_side $name]
    set layer_wanted [expr {$side in {south north} ? $ver_layer : $hor_layer}]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      fail "pin $name is not placed"
      incr misplaced
      continue
    }
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        set sides [pin_side $box]
        set layer [[$box getTechLayer] getName]
        if {$side eq "none"} {
          fail "pin $name has no planned side"
          incr misplaced
        } elseif {$side ni $sides} {
          fail "pin $name is on [expr {[llength $sides] ? $sides : {no edge}}], planned $side"
          incr misplaced
        } elseif {$layer ne $layer_wanted} {
          fail "pin $name is on $layer, planned $layer_wanted"
          incr misplaced
        }
      }
    }
    incr pin_count
  }
  if {$misplaced == 0} {
    pass "$pin_count signal pins on their planned edges and layers ($hor_layer east and west, $ver_layer north and south)"
  }
}

# -----------------------------------------------------------------------------
# Routing layer limit
# -----------------------------------------------------------------------------

guard {
  set planned_top [dict get {rxdec_lane M5 rxdec_top M7} $level]
  if {$top_layer eq $planned_top} {
    pass "flow routes up to $top_layer"
  } else {
    fail "flow routes up to $top_layer, planned $planned_top"
  }
  set limit [[$tech findLayer $planned_top] getRoutingLevel]

  set database_top [$block getMaxRoutingLayer]
  if {$database_top > $limit} {
    fail "database allows routing to level $database_top, above $planned_top"
  }

  set above 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          fail "pin [$bterm getName] is on [[$box getTechLayer] getName], above $planned_top"
          incr above
        }
      }
    }
  }
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > $limit} {
        fail "net [$net getName] has a wire on [[$shape getTechLayer] getName], above $planned_top"
        incr above
        break
      }
    }
  }
  if {$above == 0} {
    pass "no signal pin or wire above $planned_top ($routed nets routed)"
  }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Sequential cells of the kit and the scan flops among them. Clock gates are
# not flops and stay out of the count.
proc is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]
}

proc is_scan_flop {master} {
  return [string match SDF* [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# From a net, the scan inputs it reaches through buffers and inverters: SI
# pins of flops, scan_in pins of lanes and scan_out ports.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm]
      } elseif {[is_repeater $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

guard {
  set flop_count 0
  set scan_count 0
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} continue
    incr flop_count
    if {[is_scan_flop $master]} {
      incr scan_count
    } else {
      lappend plain_flops [$inst getName]
    }
  }

  set on_chain {}
  set chained 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "chain $chain has no connected scan_in\[$chain\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set segments 0
    set last ""
    set end ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set names [lmap load $loads { lindex $load 0 }]
        set end "net [$net getName] feeds [llength $loads] scan inputs ($names)"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      if {$kind eq "block"} {
        set lane [$object getInst]
        set index [string map {scan_in scan_out} [[$object getMTerm] getName]]
        set net [[$lane findITerm $index] getNet]
        incr segments
        if {$net eq "NULL"} {
          set end "[$lane getName]/$index is unconnected"
          break
        }
        continue
      }
      set name [$object getName]
      if {[dict exists $on_chain $name]} {
        set end "loop at $name"
        break
      }
      dict set on_chain $name $chain
      incr length
      set last $name
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        set end "$name has no QN net"
        break
      }
    }
    incr chained $length

    set detail [format "%d flops, %d lane segments, last %s" $length $segments $last]
    if {$end ne "scan_out\[$chain\]"} {
      fail "chain $chain from scan_in\[$chain\] ends at $end ($detail)"
    } elseif {$last ne "" && [string match $sync_first $last]} {
      fail "chain $chain ends on synchronizer stage $last ($detail)"
    } else {
      pass "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($detail)"
    }
  }

  set extra_port [$block findBTerm "scan_in\[$chains\]"]
  if {$extra_port ne "NULL"} {
    fail "scan_in\[$chains\] exists beyond the $chains planned chains"
  }

  puts [format "      %-24s %7d" "flops"            $flop_count]
  puts [format "      %-24s %7d" "scan flops"       $scan_count]
  puts [format "      %-24s %7d" "flops on a chain" $chained]
  if {[llength $plain_flops] > 0} {
    fail "[llength $plain_flops] flops have no scan input, first [lindex $plain_flops 0]"
  }
  if {$chained != $scan_count} {
    set missing [expr {$scan_count - $chained}]
    fail "$missing of $scan_count scan flops are on no chain"
  } elseif {[llength $plain_flops] == 0} {
    pass "every one of $flop_count flops is on a chain"
  }
}

finish
