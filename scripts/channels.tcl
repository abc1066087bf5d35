# =============================================================================
# channels.tcl : top's lane row, channels and north strip
# =============================================================================

# Sourced by check_floorplan.tcl for the top. It uses that script's block,
# die, lanes, macros, fail and pass.

set north_strip   0.12
set channel_limit 12.0

# -----------------------------------------------------------------------------
# North strip
# -----------------------------------------------------------------------------

# The strip is 12% of the die height, as top_floorplan.tcl draws it, since
# the short revision cuts the die there. The short revision has lost the
# strip (CHECK_BASE_ODB names the base's floorplan), so its die must be the
# base's less the strip, and its lanes and macros must keep the base's
# places.
if {[info exists ::env(CHECK_BASE_ODB)] && $::env(CHECK_BASE_ODB) ne ""} {
  set base_db    [odb::dbDatabase_create]
  odb::read_db $base_db $::env(CHECK_BASE_ODB)
  set base_block [[$base_db getChip] getBlock]
  set base_die   [$base_block getDieArea]
  set cut_height [expr {round((1.0 - $north_strip) * [$base_die dy])}]
  if {[$die xMin] != [$base_die xMin] || [$die yMin] != [$base_die yMin]
      || [$die dx] != [$base_die dx] || [$die dy] != $cut_height} {
    fail [format "die is %.3f x %.3f um, planned %.3f x %.3f um (the base less its north strip)" \
      [um [$die dx]] [um [$die dy]] [um [$base_die dx]] [um $cut_height]]
  } else {
    pass [format "die is the base's less its north strip (%.3f um high)" [um [$die dy]]]
  }
  foreach inst [concat $macros $lanes] {
    set base_inst [$base_block findInst [$inst getName]]
    if {$base_inst eq "NULL"} {
      fail "[$inst getName] is not in the base floorplan"
    } elseif {[$inst getLocation] ne [$base_inst getLocation] || [$inst getOrient] ne [$base_inst getOrient]} {
      fail "[$inst getName] has moved from its place in the base floorplan"
    } else {
      pass "[$inst getName] keeps its place in the base floorplan"
    }
  }
} else {
  set strip_y [expr {[$die yMax] - round($north_strip * [$die dy])}]
  foreach inst [concat $macros $lanes] {
    if {[[$inst getBBox] yMax] > $strip_y} {
      fail [format "%s reaches %.3f um, into the north strip from %.3f um" \
        [$inst getName] [um [[$inst getBBox] yMax]] [um $strip_y]]
    } else {
      pass "[$inst getName] stays below the north strip"
    }
  }
}

# -----------------------------------------------------------------------------
# Lane row
# -----------------------------------------------------------------------------

if {[llength $lanes] != 4} {
  fail "[llength $lanes] lanes placed, planned 4"
}

set row [lsort -integer -index 0 [lmap lane $lanes { list [[$lane getBBox] xMin] $lane }]]
set first [lindex $row 0 1]
foreach item $row {
  set lane [lindex $item 1]
  if {[[$lane getBBox] yMin] != [[$first getBBox] yMin] || [$lane getOrient] ne [$first getOrient]} {
    fail "[$lane getName] is out of the row of [$first getName]"
  }
}

for {set index 1} {$index < [llength $row]} {incr index} {
  set west [lindex $row [expr {$index - 1}] 1]
  set east [lindex $row $index 1]
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$gap < 0 || $gap > $channel_limit} {
    fail [format "channel %s to %s is %.3f um, planned 0 to %.1f" [$west getName] [$east getName] $gap $channel_limit]
  } else {
    pass [format "channel %s to %s is %.3f um" [$west getName] [$east getName] $gap]
  }
}
