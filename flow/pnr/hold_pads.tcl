# =============================================================================
# hold_pads.tcl : hold pads judged one corner a session per mode
# =============================================================================

# With both corners loaded the timer mixes their clock latencies, and the
# flow SDC holds neither mode's case analysis, so hold is judged here as
# sign-off judges it: the edited block is written, and a session for each
# mode and corner (hold_judge.tcl) lists the endpoints under the margin.
# Each gets a chain of buffers at its pin, long enough at both corners, cut
# short where it would take the endpoint's setup slack at SS under the
# setup margin.

proc read_hold_listing {listing} {
  if {![file exists $listing]} {
    error "hold_pads.tcl: the hold judge wrote no $listing, see its log beside it"
  }
  set slacks [dict create]
  set file [open $listing]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "hold_pads.tcl: unparsed line in $listing: $line"
    }
    lassign $line pin slack
    if {![dict exists $slacks $pin] || [dict get $slacks $pin] > $slack} {
      dict set slacks $pin $slack
    }
  }
  close $file
  return $slacks
}

# One corner's session; with pins, it also gives their setup slack.
proc judge_hold_session {prefix database spef margin corner sdc {pins {}}} {
  set mode [file rootname [file tail $sdc]]
  set listing ${prefix}_${mode}_$corner.txt
  set setup_listing ${prefix}_setup_${mode}_$corner.txt
  file delete $listing $setup_listing
  set extra {}
  if {[llength $pins]} {
    set file [open ${prefix}_pins.txt w]
    puts $file [join $pins "\n"]
    close $file
    set extra [list PNR_JUDGE_PINS=${prefix}_pins.txt PNR_JUDGE_SETUP_OUT=$setup_listing]
  }
  exec env PNR_JUDGE_DB=$database PNR_JUDGE_SPEF=$spef PNR_JUDGE_CORNER=$corner \
    PNR_JUDGE_SDC=$sdc PNR_JUDGE_MARGIN=$margin PNR_JUDGE_OUT=$listing {*}$extra \
    $::env(OPENROAD) -no_init -no_splash -threads $::env(PNR_THREADS) -exit $::env(PNR_DIR)/hold_judge.tcl \
    > ${prefix}_${mode}_$corner.log 2>@1
  set hold [read_hold_listing $listing]
  if {[llength $pins]} {
    return [list $hold [read_hold_listing $setup_listing]]
  }
  return $hold
}

# Endpoints that an input port reaches with less than the given hold slack
# in this session, read out of the timer before any other query
proc input_endpoints {slack_max} {
  set found [dict create]
  set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
    -group_path_count 50000 -endpoint_path_count 1 -slack_max $slack_max]
  foreach path $paths {
    dict set found [get_full_name [get_property $path endpoint]] 1
  }
  return $found
}

# Pads every endpoint under the hold margin in any of the given modes at SS
# or FF, and every endpoint that an input port reaches under the port
# margin. Returns the counts: endpoints, buffers, endpoints short of setup
# room, output ports left unpadded.
#
# The port margin is wider because flat timing hangs the port budgets on
# the register nearest the mean arrival of every register, the lanes' own
# included, which the top's sign-off cannot see. Run 18's lanes arrived
# early, and flat timing put the reference 27.9 ps earlier at SS and
# 21.2 ps at FF than the top's sign-off: its ingress hold read -31.5 ps
# flat against -3.6 ps at the top.
proc pad_hold_misses {prefix spef hold_margin port_margin setup_margin hold_sdcs setup_sdc} {
  set pad_cell BUFx2_ASAP7_75t_R

  # A BUFx2 driving the next one: about 28 ps at SS and 15 ps at FF. The
  # chain's length is set from the lower figures and its setup cost from
  # the higher one.
  set pad_delays {SS 25.0 FF 13.0}
  set pad_setup_cost 28.0

  # The flow's timer reads input paths some tens of ps off sign-off, so
  # the endpoints are taken well beyond the margin and judged below.
  set from_inputs [input_endpoints [expr {$port_margin + 100.0}]]
  set judge_margin [expr {max($hold_margin, $port_margin)}]

  set database ${prefix}_input.odb
  write_db $database
  set needed [dict create]
  foreach mode_sdc $hold_sdcs {
    # The judge lists 5,000 endpoints a path group, which at FF ends near
    # 17 ps: run 19 left ingress registers at +15 ps unlisted, and flat
    # timing read them at -6.6 ps. The paths from inputs get a group of
    # their own.
    set sdc [file dirname $prefix]/[file tail $mode_sdc]
    set file [open $sdc w]
    puts $file "source [file normalize $mode_sdc]"
    puts $file "group_path -name inputs -from \[all_inputs -no_clocks\]"
    close $file
    foreach corner {FF SS} {
      dict for {pin slack} [judge_hold_session $prefix $database $spef $judge_margin $corner $sdc] {
        set wanted [expr {[dict exists $from_inputs $pin] ? $port_margin : $hold_margin}]
        if {$slack >= $wanted} continue
        set count [expr {int(ceil(($wanted - $slack) / [dict get $pad_delays $corner]))}]
        if {![dict exists $needed $pin] || [dict get $needed $pin] < $count} {
          dict set needed $pin $count
        }
      }
    }
  }
  set setup_slow [dict create]
  if {[dict size $needed]} {
    lassign [judge_hold_session $prefix $database $spef $judge_margin SS $setup_sdc [dict keys $needed]] \
      hold_slow setup_slow
  }
  file delete $database

  # Endpoints on one net share a chain, as long as the longest one wants and
  # as short as the tightest setup allows: an ingress bit reaches one
  # register in each of the parser's four beat buffers.
  set ports 0
  set short 0
  set chains [dict create]
  dict for {pin count} $needed {
    # An output port's hold is the budget's, with no cell of the block to pad.
    if {[llength [get_ports -quiet $pin]]} {
      incr ports
      continue
    }
    # A pin without a setup path in that mode (an SE pin in func reads inf)
    # has room for the whole chain; run 21's first try stopped there.
    set room $count
    if {[dict exists $setup_slow $pin] && [dict get $setup_slow $pin] < 1e6} {
      set room [expr {max(0, int(floor(([dict get $setup_slow $pin] - $setup_margin) / $pad_setup_cost)))}]
    }
    set load [get_pins -quiet $pin]
    if {![llength $load]} {
      set load [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    }
    if {[llength $load] != 1} {
      error "hold_pads.tcl: the hold judge's endpoint $pin matches [llength $load] pins"
    }
    set net [get_full_name [get_nets -of_objects $load]]
    if {[dict exists $chains $net]} {
      lassign [dict get $chains $net] loads longest tightest
      dict set chains $net [list [concat $loads $load] [expr {max($longest, $count)}] [expr {min($tightest, $room)}]]
    } else {
      dict set chains $net [list $load $count $room]
    }
  }

  set pads 0
  dict for {net chain} $chains {
    lassign $chain loads count room
    if {$room < $count} {
      incr short [llength $loads]
      set count $room
    }
    for {set index 0} {$index < $count} {incr index} {
      set name [file tail $prefix]_pad_$pads
      insert_buffer -buffer_cell $pad_cell -load_pins $loads -buffer_name $name -net_name ${name}_net
      incr pads
    }
  }
  return [list [dict size $needed] $pads $short $ports]
}
