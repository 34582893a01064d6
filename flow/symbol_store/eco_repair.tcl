# The store's own repairs in the ECO stage, sourced by flow/eco.tcl after
# its electrical repair. The store defines only its last threshold voltage
# step here (eco_level_swaps), which the stage calls after its own swaps on
# the extracted wires.

# PORT REGISTER GROUP WINDOWS
# An input of the store meets setup at SS only if its port register's clock
# comes late enough after the reference register, and hold only if it comes
# early enough: a window of about 35 ps at SS with the early and late
# derates on either side. The ECO stage balances each group before its full
# detailed route, which then moves the group's clock by up to 10 ps or
# more, so a group can land before its window. A capturing group's clock
# buffer in a higher threshold voltage comes later, which the stage's setup
# swaps offer alone and reject when a short input of the same group then
# misses hold. Here, for each group whose registers miss setup at SS, the
# trials join that swap with the others that move the window: the first k
# of the group's clock buffers one threshold voltage higher (later), the
# group's registers that miss setup one threshold voltage lower (a shorter
# setup time and a longer hold time, about 4 ps each from LVT to SLVT at
# SS), and the buffers in line ahead of each register that then holds by
# less than eco_vt_margin_ps at SS or FF one threshold voltage higher. The
# trial that raises the smallest of the group's setup at SS and hold at SS
# and FF the most stands, where the level's worst setup stays at or above
# its value before and its worst hold at each corner at or above its value
# before or eco_window_hold_floor_ps, with each corner's own port
# reference. Every swap keeps the cell's outline, so the
# wires and their parasitics stay.

# The data pins clocked by a port register group's buffer.
proc group_data_pins {buffer} {
  set pins {}
  set net [[[ord::get_db_block] findInst $buffer] findITerm Y]
  foreach load [[$net getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {![[$inst getMaster] isSequential]} continue
    foreach name {D SI} {
      set pin [get_pins -quiet [$inst getName]/$name]
      if {$pin ne ""} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# The single-load buffers and inverters in line ahead of a data pin.
proc input_line {pin} {
  set cells {}
  set iterm [sta::sta_to_db_pin $pin]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
    lappend cells $inst
    set iterm [$inst findITerm A]
  }
  return $cells
}

# The smallest slack of the pins at one corner, in ps: setup (max) or
# hold (min).
proc scene_slack {pins scene delay} {
  set worst 1e9
  foreach path [find_timing_paths -to $pins -path_delay $delay -scenes $scene \
                  -group_path_count [llength $pins] -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack] * 1.0)}]
  }
  return $worst
}

# Slacks in ps of a group's pins and of the level at the corners that
# sign-off judges them at, each corner with its own port reference.
proc window_state {pins} {
  read_port_reference SS
  set state [window_slacks $pins]
  read_port_reference FF
  dict set state hold_ff [scene_slack $pins FF min]
  dict set state worst_hold_ff [expr {[sta::worst_slack_scene FF min] * 1e12}]
  dict set state score [expr {min([dict get $state setup_ss], [dict get $state hold_ss], [dict get $state hold_ff])}]
  return $state
}

# The same in one reading of the SDC, with the port reference of SS: the
# registers that sign-off takes at SS and at FF lie a few ps apart, so a
# trial is judged on this reading and the change that it picks on both.
proc window_slacks {pins} {
  set state [dict create setup_ss [scene_slack $pins SS max] hold_ss [scene_slack $pins SS min] \
    hold_ff [scene_slack $pins FF min] \
    worst_setup_ss [expr {[sta::worst_slack_scene SS max] * 1e12}] \
    worst_hold_ss [expr {[sta::worst_slack_scene SS min] * 1e12}] \
    worst_hold_ff [expr {[sta::worst_slack_scene FF min] * 1e12}]]
  dict set state score [expr {min([dict get $state setup_ss], [dict get $state hold_ss], [dict get $state hold_ff])}]
  return $state
}

# The instance's master one threshold voltage higher (slower) or lower
# (faster), of its own outline, or "" where there is none among repair_vts
# and SLVT.
proc next_master {inst direction} {
  set order {SL L R}
  set master [$inst getMaster]
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch $order $vt] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set next [lindex $order $index]
  if {$next ne "SL" && $next ni $::repair_vts} {
    return ""
  }
  set candidate [[ord::get_db] findMaster ${stem}_ASAP7_75t_$next]
  if {$candidate eq "NULL" || [$candidate getWidth] != [$master getWidth]} {
    return ""
  }
  return $candidate
}

# Swaps a list of instances one threshold voltage higher (slower) or
# lower and returns what they were, for undo_swaps.
proc vt_swaps {insts direction} {
  set undo {}
  foreach inst $insts {
    set candidate [next_master $inst $direction]
    if {$candidate ne ""} {
      lappend undo [list $inst [$inst getMaster]]
      $inst swapMaster $candidate
    }
  }
  return $undo
}

proc undo_swaps {undo} {
  foreach entry [lreverse $undo] {
    lassign $entry inst master
    $inst swapMaster $master
  }
}

# A group's trials: the first k of its clock buffers, nearest its
# registers first, one threshold voltage higher, and then the input lines
# of the group's pins that hold by less than the margin at SS or FF; with
# faster, also each register whose data pin misses setup at SS by less
# than the margin one threshold voltage lower, whose shorter setup time
# (about 4 ps from LVT to SLVT at SS) costs about as much hold time.
proc group_trial {chain k pins faster} {
  set block [ord::get_db_block]
  set undo [vt_swaps [lmap name [lrange $chain 0 [expr {$k - 1}]] {$block findInst $name}] slower]
  if {$faster} {
    set registers {}
    foreach pin $pins {
      if {[scene_slack [list $pin] SS max] < $::eco_vt_margin_ps} {
        lappend registers [[sta::sta_to_db_pin $pin] getInst]
      }
    }
    lappend undo {*}[vt_swaps [lsort -unique $registers] faster]
  }
  if {[llength $undo] == 0} {
    return {}
  }
  set short {}
  foreach pin $pins {
    if {min([scene_slack [list $pin] SS min], [scene_slack [list $pin] FF min]) < $::eco_vt_margin_ps} {
      lappend short $pin
    }
  }
  foreach pin $short {
    lappend undo {*}[vt_swaps [input_line $pin] slower]
  }
  return $undo
}

# A trial may take the level's worst hold down to eco_window_hold_floor_ps,
# not to the stage's margin: it is timed on the stage's extracted wires
# with the register that sign-off takes as the port reference at each
# corner, which gives sign-off's own figures on the same wires to 0.1 ps,
# and a group's faster registers shorten the scan hops that they launch.
set eco_window_hold_floor_ps 1.0

proc eco_level_swaps {} {
  read_port_reference SS
  set groups {}
  foreach end [find_timing_paths -path_delay max -scenes SS -group_path_count 2000 \
                 -endpoint_path_count 1 -slack_max 0] {
    set chain [port_clock_chain [get_property $end endpoint]]
    if {[llength $chain] > 0} {
      dict set groups [lindex $chain 0] $chain
    }
  }
  set report {}
  set kept_groups 0
  dict for {buffer chain} $groups {
    read_port_reference SS
    set pins [group_data_pins $buffer]
    set before [window_slacks $pins]
    set best ""
    foreach faster {0 1} {
      for {set k [expr {1 - $faster}]} {$k <= [llength $chain]} {incr k} {
        set undo [group_trial $chain $k $pins $faster]
        if {[llength $undo] == 0} continue
        set trial [window_slacks $pins]
        set admitted 1
        foreach key {worst_hold_ss worst_hold_ff} {
          if {[dict get $trial $key] < min([dict get $before $key], $::eco_window_hold_floor_ps)} {
            set admitted 0
          }
        }
        if {$admitted && [dict get $trial score] > [dict get $before score] + 0.5
            && ($best eq "" || [dict get $trial score] > [dict get [lindex $best 2] score])} {
          set best [list $k $faster $trial]
        }
        undo_swaps $undo
      }
    }
    set text [format "%s: %d clock buffers, setup/hold SS/hold FF %.1f/%.1f/%.1f ps" \
      [string range $buffer 0 end-7] [llength $chain] \
      [dict get $before setup_ss] [dict get $before hold_ss] [dict get $before hold_ff]]
    if {$best eq ""} {
      lappend report "$text, no trial gains"
      continue
    }
    # The pick is judged again with each corner's own port reference, and
    # stands only where the group gains and no worst slack of the level
    # falls below its value before or, for hold, eco_window_hold_floor_ps.
    set exact_before [window_state $pins]
    read_port_reference SS
    set undo [group_trial $chain [lindex $best 0] $pins [lindex $best 1]]
    set after [window_state $pins]
    set kept [expr {[dict get $after score] > [dict get $exact_before score] + 0.5}]
    foreach key {worst_setup_ss worst_hold_ss worst_hold_ff} {
      set floor [expr {$key eq "worst_setup_ss" ? [dict get $exact_before $key]
                       : min([dict get $exact_before $key], $::eco_window_hold_floor_ps)}]
      if {[dict get $after $key] < $floor} {
        set kept 0
      }
    }
    if {!$kept} {
      undo_swaps $undo
    } else {
      incr kept_groups
    }
    lappend report [format "%s; %s %d clock buffers slower, registers %s, %d cells in all, %.1f/%.1f/%.1f to %.1f/%.1f/%.1f ps with each corner's reference" \
      $text [expr {$kept ? "takes" : "keeps its cells, against"}] [lindex $best 0] \
      [expr {[lindex $best 1] ? "faster" : "kept"}] [llength $undo] \
      [dict get $exact_before setup_ss] [dict get $exact_before hold_ss] [dict get $exact_before hold_ff] \
      [dict get $after setup_ss] [dict get $after hold_ss] [dict get $after hold_ff]]
    lappend report [format "level %.1f/%.1f/%.1f to %.1f/%.1f/%.1f ps" \
      [dict get $exact_before worst_setup_ss] [dict get $exact_before worst_hold_ss] [dict get $exact_before worst_hold_ff] \
      [dict get $after worst_setup_ss] [dict get $after worst_hold_ss] [dict get $after worst_hold_ff]]
  }
  read_port_reference ""
  utl::info FLW 128 "[dict size $groups] port register groups miss setup at SS, $kept_groups take another threshold voltage at their clock buffers, registers or short inputs: [join $report {; }]"
}
