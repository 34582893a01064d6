# The top's own repairs in the ECO stage, sourced by flow/eco.tcl after its
# repair_design, while incremental global routing is open.

# LONG ROUTED NETS
# repair_design sizes a net's repeaters on its Steiner estimate, and a net
# whose route goes round a partition runs longer than that. In two rebuilds
# of the top a NAND2x1 drove 200 um of routed wire to two loads, which read
# 558 ps at SS in sign-off against the 320 ps limit, after the route stage's
# cap on wire length and both repairs. A net whose extracted slew at SS
# still lies above eco_long_net_slew_ps at one of its loads gets a chain of
# buffers on the line from its driver's pin to the centre of its far loads'
# pins (those farther than half the farthest), one segment of at most
# eco_long_net_segment_um each, and every load moves to the nearest point
# of the chain, the driver included. One buffer at the middle of such a
# net (_05444_, 198 um) left the driver 99 um or more of wire, and sign-off
# read 345 and 339 ps at SS at the buffer and at a near load (run of commit
# 57e53ec). Pin positions count, not cell origins: a partition's origin lies
# at its corner, up to 150 um from its pins. A buffer that lands over a
# partition goes to the nearest free row with the other new cells.
proc insert_net_buffer {net loads master name location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType SIGNAL
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_position {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

if {[info exists eco_long_net_slew_ps]} {
  set long_nets {}
  foreach pin [get_pins *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $eco_long_net_slew_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    if {![dict exists $long_nets $name] || [dict get $long_nets $name] < $slew} {
      dict set long_nets $name $slew
    }
  }
  set buffered {}
  set buffer_count 0
  dict for {name slew} $long_nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    lassign [pin_position $driver] dx dy
    set loads {}
    set farthest 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [pin_position $load] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      set farthest [expr {max($farthest, $distance)}]
      lappend loads [list $load $x $y $distance]
    }
    if {[llength $loads] == 0} continue
    set far {}
    set sx 0
    set sy 0
    foreach entry $loads {
      lassign $entry load x y distance
      if {$distance * 2 < $farthest} continue
      lappend far $load
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $far]}]
    set cy [expr {$sy / [llength $far]}]
    set segments [expr {max(2, int(ceil(double([ord::dbu_to_microns $farthest]) / $eco_long_net_segment_um)))}]
    # The chain's points, driver first, then each buffer k of segments - 1
    # at k / segments of the way.
    set points [list [list $dx $dy]]
    for {set k 1} {$k < $segments} {incr k} {
      lappend points [list [expr {$dx + ($cx - $dx) * $k / $segments}] [expr {$dy + ($cy - $dy) * $k / $segments}]]
    }
    set groups [lrepeat $segments {}]
    foreach entry $loads {
      lassign $entry load x y distance
      set nearest 0
      set nearest_distance {}
      for {set k 0} {$k < $segments} {incr k} {
        lassign [lindex $points $k] px py
        set d [expr {abs($x - $px) + abs($y - $py)}]
        if {$nearest_distance eq "" || $d < $nearest_distance} {
          set nearest $k
          set nearest_distance $d
        }
      }
      lset groups $nearest [concat [lindex $groups $nearest] [list $load]]
    }
    # Buffers from the far end back: each takes its own loads and the next
    # buffer's input, so that the chain runs from the driver outwards.
    set next_input {}
    for {set k [expr {$segments - 1}]} {$k >= 1} {incr k -1} {
      set chain_loads [concat [lindex $groups $k] $next_input]
      if {[llength $chain_loads] == 0} continue
      set buffer [insert_net_buffer $net $chain_loads $eco_long_net_buffer \
        long_net_${eco_names}[incr buffer_count] [lindex $points $k]]
      set next_input [list [$buffer findITerm A]]
    }
    lappend buffered [format "%s %.1f ps %.0f um, %d segments" $name $slew [ord::dbu_to_microns $farthest] $segments]
  }
  utl::info FLW 99 "[llength $buffered] long nets buffered in segments of at most $eco_long_net_segment_um um: $buffered"
}

# SCAN INPUT HOLD
# The full detailed route that ends the stage moves clock and data wires
# alike, so a scan input's hold on the route stage's wires is no promise.
# A scan input's path needs no setup in either mode, so each scan input
# below eco_scan_hold_ps of hold at FF here gets a hold buffer beside it,
# ahead of the stage's own hold passes.
# A scan hop whose launching or capturing register hangs on a clock net
# that this stage has edited (the balance of the partitions' chains and of
# the port register groups above) is timed here with that net as a lumped
# load, and its routed clock can lie well off that estimate: a group that
# loses a link can launch 14 ps earlier at FF once routed than this
# estimate gives. Such a hop is held to eco_scan_edited_hold_ps instead,
# which covers that and the stage's 5 ps margin, with a chain of hold
# buffers long enough to reach it, each taken as scan_buffer_hold_ps at FF
# (one BUFx2 beside a scan input adds about 11 ps there).
set eco_scan_hold_ps 8.0
set eco_scan_edited_hold_ps 20.0
set scan_buffer_hold_ps 10.0

# The registers below the clock nets that the stage has changed so far.
set edited_clock_nets {}
dict for {name pins} [net_signatures] {
  if {[dict exists $original_nets $name] && [dict get $original_nets $name] eq $pins} continue
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend edited_clock_nets $net
  }
}
set edited_registers {}
set seen_nets {}
set queue $edited_clock_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $seen_nets [$net getName]]} continue
  dict set seen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      dict set edited_registers [$inst getName] 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# The register that launches into a scan input, through buffers and
# inverters.
proc scan_launcher {iterm} {
  for {set step 0} {$step < 8} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set scan_inputs {}
foreach pin [all_registers -data_pins] {
  if {![string match */SI [get_full_name $pin]]} continue
  set hold [get_property $pin slack_min]
  if {$hold eq "" || $hold eq "INF" || $hold >= max($eco_scan_hold_ps, $eco_scan_edited_hold_ps)} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set edited [expr {[dict exists $edited_registers [[$iterm getInst] getName]]
                    || [dict exists $edited_registers [scan_launcher $iterm]]}]
  set limit [expr {$edited ? $eco_scan_edited_hold_ps : $eco_scan_hold_ps}]
  if {$hold >= $limit} continue
  set count [expr {$edited ? max(1, int(ceil(($limit - $hold) / $scan_buffer_hold_ps))) : 1}]
  lappend scan_inputs [list $iterm $count $edited [format "%s %.1f ps x%d" [get_full_name $pin] $hold $count]]
}
set scan_buffers 0
set edited_report {}
foreach entry $scan_inputs {
  lassign $entry iterm count edited text
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    insert_net_buffer [$iterm getNet] [list $iterm] BUFx2_ASAP7_75t_R scan_hold_${eco_names}[incr scan_buffers] [pin_position $iterm]
  }
  if {$edited} {
    lappend edited_report $text
  }
}
utl::info FLW 105 "[llength $scan_inputs] scan inputs below $eco_scan_hold_ps ps of hold at FF, or below $eco_scan_edited_hold_ps ps behind a clock net that the stage edited, get $scan_buffers hold buffers; [dict size $edited_registers] registers lie behind edited clock nets, and their hops: $edited_report"

# CLOCK DRIVERS AFTER THE FULL ROUTE
# The top's ECO stage routes every net again, its clock nets too, so a
# clock pin's slew after it can lie above what the route stage's wires gave:
# in run E3 three status registers read 60.7 ps at TT in sign-off against
# the 60 ps limit, and in the release run of commit 4ee75c6 no clock pin
# of the route stage's wires lay above the stage's 70 ps at SS. The top's
# clock drivers are therefore made one size larger from 62 ps at SS, as in
# the stage's own CLOCK SLEW step.
set top_clock_slew_ps 62
set next_size {BUFx4f BUFx8 BUFx8 BUFx12f ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4}
set resized {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $top_clock_slew_ps} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[dict exists $resized [$inst getName]]} continue
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  if {![dict exists $next_size $size]} continue
  set master [[ord::get_db] findMaster [dict get $next_size $size]_ASAP7_75t_$vt]
  if {$master eq "NULL"} continue
  dict set resized [$inst getName] [format "%s %.1f ps" [$master getName] [get_property $pin slew_max]]
  $inst swapMaster $master
}
utl::info FLW 102 "[dict size $resized] clock drivers one size larger for slew from $top_clock_slew_ps ps: $resized"

# PARTITION PORT REGISTERS
# The balance step brings each copy's clock pin to the mean register arrival
# less the partition's insertion delay. A partition's port registers sit
# above that insertion delay (by about 22 ps at check_proc and 32 ps at the
# store, at SS), and the top's registers that face the partitions below the
# mean, so the copies' port registers can lie 30 ps or more after the
# facing registers, which check_targets holds to 30 ps at SS and FF. Each
# copy's chain is therefore judged again against the facing registers, at
# SS (late arrivals) and FF (early ones), with the partition's port
# register latency from its own final report, and loses the links nearest
# its pin, or gains balance links, while that lowers the larger of the two
# offsets by more than the tree's tolerance (runs/top_port_register_offset.rst).
proc facing_registers {iterm} {
  set backward [$iterm isInputSignal]
  set found {}
  set seen {}
  set nets [list [$iterm getNet]]
  while {[llength $nets] && [dict size $seen] < 16} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach other [$net getITerms] {
      if {$backward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
      set master [[$other getInst] getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        lappend found [[$other getInst] getName]
        continue
      }
      foreach next [[$other getInst] getITerms] {
        if {$backward ? [$next isInputSignal] : [$next isOutputSignal]} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $found
}

proc port_register_latency {partition} {
  set report [open build/$partition/reports/final.txt]
  set text [read $report]
  close $report
  if {![regexp {latency SS\s+([-0-9.]+) to ([-0-9.]+) ps} $text -> ss_low ss_high] ||
      ![regexp {latency FF\s+([-0-9.]+) to ([-0-9.]+) ps} $text -> ff_low ff_high]} {
    utl::error FLW 107 "build/$partition/reports/final.txt gives no port register latency"
  }
  return [list [expr {($ss_low + $ss_high) / 2}] [expr {($ff_low + $ff_high) / 2}]]
}

set copy_pins {}
set facing {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $partitions [[$inst getMaster] getName]] < 0} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match scan_* $pin] || $pin in {clk rst_n} || [$iterm getNet] eq "NULL"} continue
    foreach register [facing_registers $iterm] {
      dict set facing $register 1
    }
  }
  dict set copy_pins [$inst getName] [list [get_pins [$inst getName]/clk] [[$inst getMaster] getName]]
}
set facing_late {}
set facing_early {}
foreach register [dict keys $facing] {
  foreach pin [get_pins -quiet -of_objects [get_cells $register] -filter "is_clock == 1"] {
    lappend facing_late [get_property $pin arrival_max_rise]
    lappend facing_early [get_property $pin arrival_min_rise]
  }
}
if {[llength $facing_late] == 0} {
  utl::error FLW 108 "no register of the top faces a partition"
}
set facing_late [expr {[tcl::mathop::+ {*}$facing_late] / [llength $facing_late]}]
set facing_early [expr {[tcl::mathop::+ {*}$facing_early] / [llength $facing_early]}]

proc copy_offsets {pin partition} {
  lassign [port_register_latency $partition] late early
  return [list [expr {[get_property $pin arrival_max_rise] + $late - $::facing_late}] \
    [expr {[get_property $pin arrival_min_rise] + $early - $::facing_early}]]
}

proc offset_cost {offsets} {
  return [expr {max(abs([lindex $offsets 0]), abs([lindex $offsets 1]))}]
}

# A copy whose chain the stage has edited is timed with the edited nets as
# lumped loads, and once routed it lies later than that, by 5 to 19 ps at
# SS and FF: its offsets here count eco_copy_edit_drift_ps more at both
# corners, so that the links that stay leave room for it.
set eco_copy_edit_drift_ps 10.0
proc net_pin_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getWidth] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc chain_edited {pin copy} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    if {![dict exists $::original_nets [$net getName]]
        || [dict get $::original_nets [$net getName]] ne [net_pin_signature $net]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ${copy}_* [[$driver getInst] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc drifted {offsets} {
  return [lmap offset $offsets {expr {$offset + $::eco_copy_edit_drift_ps}}]
}

set link_estimate {17.0 9.0}
set port_report {}
dict for {copy entry} $copy_pins {
  lassign $entry pin partition
  set offsets [copy_offsets $pin $partition]
  set found $offsets
  if {[chain_edited $pin $copy]} {
    set offsets [drifted $offsets]
  }
  set action {}
  set clock_iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver [[$clock_iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set link [$driver getInst]
    if {![string match ${copy}_*delay_*_buffer [$link getName]]} break
    # The link's load moves to the driver ahead of it, so a link is taken
    # off and the offsets read again; a removal that does not pay is put
    # back. Taking a link's own delay as the gain, as first written, read
    # the store's copy at -11.1 ps where the routed top gave +32.6 ps: the
    # 42.7 ps link drove the clock pin's 18.9 fF, which the driver ahead of
    # it then drove.
    # A link that is put back keeps its name, so the stage counts it as an
    # unchanged cell and does not legalize it: it takes its orientation
    # back too. Put back in the default orientation on a flipped row, the
    # store's link in the fifth release run shorted its rails to the row's
    # (sign-off's routing, grid, LVS and IR drop failed on that one cell).
    set name [string range [$link getName] 0 end-7]
    set master [[$link getMaster] getName]
    set location [$link getLocation]
    set orient [$link getOrient]
    remove_clock_link $link
    set after [drifted [copy_offsets $pin $partition]]
    if {[offset_cost $after] >= [offset_cost $offsets] - $cts_balance_tolerance_ps} {
      insert_clock_buffer [$clock_iterm getNet] [list $clock_iterm] $master $name $location
      set restored [$block findInst ${name}_buffer]
      $restored setOrient $orient
      $restored setLocation {*}$location
      break
    }
    lappend action [format "%+.1f" [expr {[lindex $after 0] - [lindex $offsets 0]}]]
    set offsets $after
  }
  if {$action eq "" && $driver ne "NULL"} {
    set location [[$driver getInst] getLocation]
    while {1} {
      set after [lmap offset $offsets estimate $link_estimate {expr {$offset + $estimate}}]
      if {[offset_cost $after] >= [offset_cost $offsets] - $cts_balance_tolerance_ps} break
      insert_clock_buffer [$clock_iterm getNet] [list $clock_iterm] $cts_balance_buffer \
        ${copy}_port_${eco_names}delay_[incr link_count] $location
      set offsets $after
      lappend action "+1"
    }
  }
  lappend port_report [format "%s %+.1f/%+.1f ps, links %s, then about %+.1f/%+.1f ps" $copy \
    {*}$found [expr {$action eq "" ? "kept" : [join $action " "]}] {*}$offsets]
}
utl::info FLW 106 [format "copies' port registers against the facing registers (%d, %.1f ps at SS, %.1f ps at FF): %s" \
  [dict size $facing] $facing_late $facing_early [join $port_report {; }]]

# The stage judges the copies again on its own extracted routes, since the
# offsets above count a changed chain's nets as lumped loads: on the
# one-thread placement of commit db2b36f they read u_store at -11.1 ps at
# SS after its links went, and check_targets found +32.6 ps on the routed
# top. A copy farther than eco_copy_offset_limit_ps from the facing
# registers at either corner is a miss, which calls for a second pass where
# the level allows one (eco_passes).
proc facing_means {} {
  set late {}
  set early {}
  foreach register [dict keys $::facing] {
    foreach pin [get_pins -quiet -of_objects [get_cells $register] -filter "is_clock == 1"] {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  set ::facing_late [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set ::facing_early [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
}

proc eco_level_misses {} {
  facing_means
  set misses {}
  set report {}
  dict for {copy entry} $::copy_pins {
    set offsets [copy_offsets [get_pins $copy/clk] [lindex $entry 1]]
    lappend report [format "%s %+.1f/%+.1f ps" $copy {*}$offsets]
    if {[offset_cost $offsets] > $::eco_copy_offset_limit_ps} {
      lappend misses [format "%s's port registers %+.1f/%+.1f ps from the facing registers" $copy {*}$offsets]
    }
  }
  utl::info FLW 115 "copies' port registers on the extracted routes, SS/FF: [join $report {; }]"
  return $misses
}

# A copy still farther than eco_copy_offset_limit_ps from the facing
# registers on the extracted routes has the links of its own clock chain
# (cells named after the copy, from its clock pin back to the tree) take
# another threshold voltage of their size, one link at a time, the one
# that brings the copy nearest, as long as the worst setup and hold at
# each corner stay at or above eco_vt_margin_ps or their value before. A
# swap keeps every wire (THRESHOLD VOLTAGE ON THE ROUTED WIRES). In the
# seventh release run u_cp3 read -6.7/+31.9 ps here after the stage's full
# detailed route, with nothing left to move it, and check_targets found
# +31.6 ps at FF against its 30 ps.
proc eco_level_swaps {} {
  set db [ord::get_db]
  facing_means
  set floors {}
  foreach scene {SS FF} {
    foreach side {max min} {
      dict set floors $scene $side [expr {min($::eco_vt_margin_ps * 1e-12, [sta::worst_slack_scene $scene $side])}]
    }
  }
  set report {}
  dict for {copy entry} $::copy_pins {
    lassign $entry pin partition
    set offsets [copy_offsets $pin $partition]
    if {[offset_cost $offsets] <= $::eco_copy_offset_limit_ps} continue
    set links {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match ${copy}_* [[$driver getInst] getName]]} break
      lappend links [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set before $offsets
    set swaps {}
    while {[offset_cost $offsets] > $::eco_copy_offset_limit_ps} {
      set best_cost [offset_cost $offsets]
      set best {}
      foreach link $links {
        set master [$link getMaster]
        if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> stem vt]} continue
        foreach next {R L SL} {
          set candidate [$db findMaster ${stem}_ASAP7_75t_$next]
          if {$next eq $vt || $candidate eq "NULL" || [$candidate getWidth] != [$master getWidth]} continue
          $link swapMaster $candidate
          set cost [offset_cost [copy_offsets $pin $partition]]
          set kept [expr {$cost < $best_cost}]
          dict for {scene sides} $floors {
            dict for {side floor} $sides {
              if {[sta::worst_slack_scene $scene $side] < $floor} {
                set kept 0
              }
            }
          }
          if {$kept} {
            set best_cost $cost
            set best [list $link $candidate]
          }
          $link swapMaster $master
        }
      }
      if {$best eq ""} break
      lassign $best link candidate
      lappend swaps "[$link getName] [[$link getMaster] getName] to [$candidate getName]"
      $link swapMaster $candidate
      set offsets [copy_offsets $pin $partition]
    }
    lappend report [format "%s %+.1f/%+.1f to %+.1f/%+.1f ps (%s)" $copy {*}$before {*}$offsets [join $swaps {, }]]
  }
  utl::info FLW 127 "copies beyond $::eco_copy_offset_limit_ps ps whose clock links take another threshold voltage: [join $report {; }]"
}

# PARTITION CLOCK PINS
# The balance step puts a new link of a partition's delay chain where the
# chain's last driver stood. In the release run of commit 4ee75c6 the
# store's last link stood 56 um from its clock pin, whose 18.9 fF read
# 133.5 ps of slew at SS on the route stage's wires. A new link that drives
# a partition's clock pin from more than 10 um away goes beside the pin, so
# that the wire lies ahead of it, where a buffer's input is the load; the
# next step moves it off the partition to the nearest free row.
set moved_links {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set link [$driver getInst]
    if {[dict exists $original_cells [$link getName]]} continue
    lassign [pin_position $iterm] px py
    lassign [pin_position $driver] dx dy
    set distance [expr {abs($px - $dx) + abs($py - $dy)}]
    if {$distance <= [ord::microns_to_dbu 10.0]} continue
    $link setLocation $px $py
    lappend moved_links [format "%s %.1f um" [$link getName] [ord::dbu_to_microns $distance]]
  }
}
utl::info FLW 103 "[llength $moved_links] new links beside their partition's clock pin: $moved_links"

# PARTITION INPUT HOLD
# The steps above move each copy's clock by links whose nets count as
# lumped loads until routed, and the routed copies' clocks came 5 to 13 ps
# later at FF than these estimates (FLW-0106 against FLW-0115). On the top
# of commit db2b36f, u_cp3's cmd_index[0..2] read more than 12 ps of hold
# at FF on the route stage's wires, above the 5 ps margin pass after the
# links changed, and -2.3 to -2.5 ps on the stage's extracted routes, with
# over 680 ps of setup to spare. Flat timing reads a partition's input
# further below the top's own timing, since the input's reference (below)
# and the partition's model both differ: the store's scan_in[0] read +6.3
# ps of hold at FF in the top's timing and -1.1 ps flat. Each partition
# input below eco_partition_hold_ps of hold at FF here, after the clock
# edits, which covers the 13 ps of the edits and the 7.3 ps of flat
# timing, gets hold buffers beside its pin, where its setup at SS keeps
# eco_partition_hold_setup_ps; the two hold passes of the stage follow.
# One BUFx2 adds about 13 ps at FF and 28 ps at SS, so an input that lies
# further below the limit takes a chain long enough to reach it: the
# store's drn_ready read -10.8 ps here with one buffer and -5.3 ps on the
# stage's extracted routes (run of commit 57e53ec). The SDC is read again
# first, after the clock edits (see read_constraints).
read_constraints 0
unset_case_analysis [get_ports scan_en]
set eco_partition_hold_ps 20.0
set eco_partition_hold_setup_ps 100.0
set eco_partition_buffer_hold_ps 13.0
set eco_partition_buffer_setup_ps 28.0
set partition_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins [$inst getName]/*] {
    if {[get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "" || $hold eq "INF" || $hold >= $eco_partition_hold_ps} continue
    if {$setup eq "" || ($setup ne "INF" && $setup < $eco_partition_hold_setup_ps)} continue
    set count [expr {int(ceil(($eco_partition_hold_ps - $hold) / $eco_partition_buffer_hold_ps))}]
    if {$setup ne "INF"} {
      set count [expr {min($count, int(($setup - $eco_partition_hold_setup_ps) / $eco_partition_buffer_setup_ps) + 1)}]
    }
    lappend partition_inputs [list $iterm [expr {max(1, $count)}] [format "%s %.1f ps" [get_full_name $pin] $hold]]
  }
}
set partition_buffers 0
set partition_report {}
foreach entry $partition_inputs {
  lassign $entry iterm count text
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    insert_net_buffer [$iterm getNet] [list $iterm] BUFx2_ASAP7_75t_R partition_hold_${eco_names}[incr partition_buffers] [pin_position $iterm]
  }
  lappend partition_report "$text x$count"
}
utl::info FLW 119 "[llength $partition_inputs] partition inputs below $eco_partition_hold_ps ps of hold at FF after the clock edits get $partition_buffers hold buffers: $partition_report"

# INPUT PORT HOLD
# An input's delay counts from the clock's mean register arrival
# (at_mean_arrival in the SDC), which the top alone takes over its own
# registers and flat timing over the partitions' registers too: on the top
# of commit db2b36f the reference lay 4.6 ps earlier at FF in flat timing
# (206.7 ps against 211.3 ps), so that rd_valid into
# u_input_stage.discarding_reg read +0.8 ps of hold in the top's own timing
# and -3.8 ps flat, with ten such registers below zero flat. Here the SDC
# has been read after the clock edits, on whose nets the wires count as
# lumped loads, and the routed clock moves again in the stage's full
# detailed route. Each register whose worst hold path at FF starts at an
# input port and lies below eco_port_hold_ps here (the 4.6 ps of flat
# timing, the stage's 5 ps margin and up to 11 ps from the route, by which
# this stage once read such a path above the routed top, rounded up), with
# eco_partition_hold_setup_ps of setup to spare at SS, gets a hold buffer
# beside its data pin.
set eco_port_hold_ps 25.0
set port_registers {}
foreach pin [all_registers -data_pins] {
  set hold [get_property $pin slack_min]
  if {$hold eq "" || $hold eq "INF" || $hold >= $eco_port_hold_ps} continue
  set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
  if {$path eq "" || ![[get_property $path startpoint] is_top_level_port]} continue
  set setup [get_property $pin slack_max]
  if {$setup eq "" || ($setup ne "INF" && $setup < $eco_partition_hold_setup_ps)} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lappend port_registers [list $iterm [format "%s %.1f ps" [get_full_name $pin] $hold]]
}
set port_buffers 0
set port_report {}
foreach entry $port_registers {
  lassign $entry iterm text
  insert_net_buffer [$iterm getNet] [list $iterm] BUFx2_ASAP7_75t_R port_hold_${eco_names}[incr port_buffers] [pin_position $iterm]
  lappend port_report $text
}
utl::info FLW 120 "$port_buffers registers below $eco_port_hold_ps ps of hold at FF from an input port get a hold buffer: $port_report"
