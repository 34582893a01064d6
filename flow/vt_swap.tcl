# THRESHOLD VOLTAGE ON THE ROUTED WIRES
# A cell that takes another threshold voltage of its own size keeps its
# outline and its pins, so its wires stay and the extracted parasitics
# still hold. After the stage's detailed route and extraction, each cell
# that drives a pin of a path that misses setup at SS (kind setup) takes a
# lower threshold voltage, and each cell on a path that misses hold (kind
# hold) a higher one, where that raises the path's slack and leaves the
# worst slack of the other check at each corner no lower than it was or
# eco_vt_margin_ps; for setup, the worst slack at SS may not fall either.
# A path counts as a miss below eco_vt_margin_ps. For setup the
# port register groups' own clock buffers on either side of the path are
# candidates too, a capturing group's toward a higher threshold voltage
# and a launching group's toward a lower one: the groups are balanced to
# within about 10 ps before the route, and an input of the store meets
# setup and hold only within a window of about 40 ps. The full detailed
# route moves wires by tens of ps of delay: in a trial on the sixth
# release run's routed store, a 24 um net took twice its capacitance and
# the path through it fell from -3.2 ps to -52.5 ps, and 22 such cells
# took it back to -34.7 ps. SLVT, which the requirements allow up to 28%
# of a level's cells, is the lowest.
# The port register group buffers between a register's clock pin and the
# tree, nearest first, for a register pin or port.
proc port_clock_chain {pin} {
  set chain {}
  if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
    return {}
  }
  set clock [[$iterm getInst] findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return {}
  }
  set driver [[$clock getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match port_clock_* [[$driver getInst] getName]]} {
    set inst [$driver getInst]
    lappend chain [$inst getName]
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} break
    set driver [$input getFirstOutput]
  }
  return $chain
}

# Each pass reads the SDC with the port delays counted from the register
# that sign-off takes at the corner that the pass judges (port_reference
# in flow/load.tcl): setup at SS, then hold at FF and at SS in turn. Both
# modes are timed, with the scan enable free, as in the stages that call
# it. An empty corner goes back to the register nearest both means.
proc read_port_reference {corner} {
  set ::port_reference_corner $corner
  read_constraints 0
  unset_case_analysis [get_ports scan_en]
}

proc vt_swap_on_routes {kind scenes} {
  set margin_ps $::eco_vt_margin_ps
  set db [ord::get_db]
  set order [expr {$kind eq "setup" ? {R L SL} : {SL L R}}]
  set path_delay [expr {$kind eq "setup" ? "max" : "min"}]
  set other [expr {$kind eq "setup" ? "min" : "max"}]
  set floors {}
  foreach scene {SS FF} {
    dict set floors $scene [expr {min($margin_ps * 1e-12, [sta::worst_slack_scene $scene $other])}]
  }
  set before [lmap scene $scenes {sta::worst_slack_scene $scene $path_delay}]
  set swapped {}
  for {set round 1} {$round <= 3} {incr round} {
    # The paths' pins are read out by name first: a swap rebuilds the
    # timer's paths, and a path object read after it is stale.
    set paths {}
    foreach scene $scenes {
      foreach end [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 2000 \
                     -endpoint_path_count 1 -slack_max $margin_ps] {
        set drivers {}
        foreach point [get_property $end points] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] eq "output"} {
            lappend drivers [list [get_full_name $pin] $order]
          }
        }
        # A port register group's own clock buffers (port_clock_*) clock
        # nothing else: for setup, the capturing group's may come later
        # and the launching group's earlier.
        if {$kind eq "setup"} {
          foreach {side pin} [list capture [get_property $end endpoint] launch [get_property $end startpoint]] {
            foreach buffer [port_clock_chain $pin] {
              lappend drivers [list $buffer/Y [expr {$side eq "capture" ? {SL L R} : {R L SL}}]]
            }
          }
        }
        lappend paths [list [get_full_name [get_property $end endpoint]] $drivers]
      }
    }
    set changed 0
    foreach entry $paths {
      lassign $entry endpoint_name drivers
      set endpoint [get_pins -quiet $endpoint_name]
      if {$endpoint eq ""} {
        set endpoint [get_ports -quiet $endpoint_name]
      }
      if {$endpoint eq ""} continue
      foreach driver_entry $drivers {
        lassign $driver_entry driver driver_order
        set pin [get_pins -quiet $driver]
        if {$pin eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $swapped [$inst getName]]} continue
        # Revision B's registers are sinks of its frozen clock tree.
        if {[info exists ::eco_vt_keep_registers] && [$master isSequential]} continue
        if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> stem vt]} continue
        set slack [get_property $endpoint slack_$path_delay]
        set worst [sta::worst_slack_scene [lindex $scenes 0] $path_delay]
        set best $master
        set best_slack $slack
        foreach next [lrange $driver_order [expr {[lsearch $driver_order $vt] + 1}] end] {
          set candidate [$db findMaster ${stem}_ASAP7_75t_$next]
          if {$candidate eq "NULL" || [$candidate getWidth] != [$master getWidth]
              || [$candidate getHeight] != [$master getHeight]} continue
          $inst swapMaster $candidate
          set candidate_slack [get_property $endpoint slack_$path_delay]
          set kept [expr {$candidate_slack > $best_slack
                          && [sta::worst_slack_scene [lindex $scenes 0] $path_delay] >= min($worst, $slack)}]
          foreach scene {SS FF} {
            if {[sta::worst_slack_scene $scene $other] < [dict get $floors $scene]} {
              set kept 0
            }
          }
          if {$kept} {
            set best $candidate
            set best_slack $candidate_slack
          }
        }
        $inst swapMaster $best
        if {$best ne $master} {
          dict set swapped [$inst getName] "[$master getName] to [$best getName]"
          incr changed
        }
      }
    }
    if {$changed == 0} break
  }
  set after [lmap scene $scenes {sta::worst_slack_scene $scene $path_delay}]
  utl::info FLW 122 [format "%s: %d cells on paths that miss it take another threshold voltage on the routed wires; worst slack at %s from %s to %s ps" \
    $kind [dict size $swapped] [join $scenes /] [join [lmap value $before {format %.1f [expr {$value * 1e12}]}] /] \
    [join [lmap value $after {format %.1f [expr {$value * 1e12}]}] /]]
  return [dict size $swapped]
}

# A pin above its slew limit on the routed wires gets its driver in the
# lowest threshold voltage of the driver's size, where that lowers the
# pin's slew and leaves the worst hold at each corner no lower than it was
# or eco_vt_margin_ps. In a trial on the sixth release run's routed store,
# four loads of one buffer read 324.7 ps at SS against 320 ps, and 303.9
# ps with the buffer in SLVT.
proc slew_vt_swap_on_routes {} {
  set margin_ps $::eco_vt_margin_ps
  set db [ord::get_db]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set floors {}
  foreach scene {SS FF} {
    dict set floors $scene [expr {min($margin_ps * 1e-12, [sta::worst_slack_scene $scene min])}]
  }
  set pins [lsort -unique [regexp -all -inline -line {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\))} $text]]
  set swapped {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $swapped [$inst getName]]} continue
    if {[info exists ::eco_vt_keep_registers] && [$master isSequential]} continue
    if {![regexp {^(.+)_ASAP7_75t_(R|L)$} [$master getName] -> stem vt]} continue
    set candidate [$db findMaster ${stem}_ASAP7_75t_SL]
    if {$candidate eq "NULL" || [$candidate getWidth] != [$master getWidth]} continue
    set slew [get_property $pin slew_max]
    $inst swapMaster $candidate
    set kept [expr {[get_property $pin slew_max] < $slew}]
    foreach scene {SS FF} {
      if {[sta::worst_slack_scene $scene min] < [dict get $floors $scene]} {
        set kept 0
      }
    }
    if {$kept} {
      dict set swapped [$inst getName] [format "%s %.1f to %.1f ps" $name $slew [get_property $pin slew_max]]
    } else {
      $inst swapMaster $master
    }
  }
  utl::info FLW 123 "[llength $pins] pins above their slew limit; [dict size $swapped] drivers take SLVT: [dict values $swapped]"
  return [dict size $swapped]
}
