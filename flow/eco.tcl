source flow/load.tcl
source flow/report.tcl
source flow/clock.tcl
source flow/vt_swap.tcl

# PASSES
# The stage starts from the routed database. A level that allows a second
# pass (eco_passes 2) starts it from the first pass's database and its
# extracted wires when the first pass ends with a miss that the stage
# repairs; the first pass then exits with code 3 and make starts the second
# in a new session. The first pass's report stays as eco_pass1.txt.
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {![info exists eco_passes]} {
  set eco_passes 1
}
set eco_source [expr {$eco_pass == 1 ? "route" : "eco"}]
# Cells that a later pass adds take the pass in their names, since the
# first pass's names stand.
set eco_names [expr {$eco_pass == 1 ? "" : "p${eco_pass}_"}]
if {$eco_pass > 1} {
  file copy -force $out_dir/reports/eco.txt $out_dir/reports/eco_pass1.txt
}
read_db $out_dir/$eco_source.odb
read_corner_libraries {SS FF}
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set ::clock_tree_built 1
set_dont_use $dont_use_cells
foreach vt {R L SL} {
  if {[lsearch $repair_vts $vt] < 0} {
    set_dont_use *_ASAP7_75t_$vt
  }
}

# EXTRACTED PARASITICS
# Repairs on the routed database work from the extracted wires. A net whose
# pins change loses its parasitics and counts as a lumped load until it is
# routed again. The SDC is read on the extracted wires (see
# read_constraints).
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/$eco_source.spef
}
read_constraints
unset_case_analysis [get_ports scan_en]
set before [timing_summary]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/eco_electrical_before.txt

# Each signal net's pins with their cells' widths and locations, to find
# the nets that the repairs touched. A cell swapped to another threshold
# voltage keeps its outline and pins, so its wires stay.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getWidth] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set original_nets [net_signatures]

# SURPLUS HOLD BUFFERS
# Hold repair at the tree and at global route works from estimates, which
# at the symbol store read port inputs up to 58 ps worse at FF than the
# extracted routes. An input path that misses setup at SS loses the hold
# buffers that the extracted hold slack does not need, largest FF delay
# first, and keeps some hold slack for the wires that the removal changes.
set block [ord::get_db_block]
set removals {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin slack_max] >= 0} {
    continue
  }
  set hold_slack [expr {[get_property $pin slack_min] - $eco_kept_hold_ps}]

  # Buffers in a line ahead of the register, each with a single load.
  set chain {}
  set iterm [sta::sta_to_db_pin $pin]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    if {[string match hold* [$inst getName]]} {
      set name [$inst getName]
      set delay [expr {[get_property [get_pins $name/Y] arrival_min_fall] - [get_property [get_pins $name/A] arrival_min_fall]}]
      lappend chain [list $name $delay]
    }
    set iterm [$inst findITerm A]
  }

  foreach entry [lsort -real -decreasing -index 1 $chain] {
    lassign $entry name delay
    if {$delay <= $hold_slack} {
      set hold_slack [expr {$hold_slack - $delay}]
      lappend removals $name
    }
  }
}
set removals [lsort -unique $removals]
utl::info FLW 70 "[llength $removals] surplus hold buffers on input paths that miss setup"

# remove_buffers with no names strips every buffer, the clock tree's too.
# The buffers go before incremental global routing starts, which cannot
# merge the routes of two nets restored from a detailed route (GRT-0703).
if {[llength $removals] > 0} {
  remove_buffers {*}$removals
}

# Cells that the repairs leave as they are stay where they are: the legalizer
# moved clock buffers, and the tree's root, rerouted on its wide rule,
# broke M2 spacing to the rails at check_proc.
set original_cells {}
foreach inst [$block getInsts] {
  dict set original_cells [$inst getName] [[$inst getMaster] getWidth]
}

set removal_nets {}
dict for {name pins} [net_signatures] {
  if {![dict exists $original_nets $name] || [dict get $original_nets $name] ne $pins} {
    lappend removal_nets $name
  }
}

# The fill is taken out for the repairs and put back where it stood: a new
# fill pattern beside untouched flops of the store's load queues left their
# pins without an access point (DRT-1231), since the router keeps the
# access of cells that did not change.
set saved_fill {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    lappend saved_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getLocation]]
  }
}
remove_fillers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# CLOCK BALANCE ON EXTRACTED ROUTES
# The tree stage balances the partitions' clock pins and the port register
# groups on placement estimates, which the routed clock does not follow:
# at the top the registers arrived 9 to 71 ps (FF) earlier once extracted,
# the partitions' pins much less (the branch to u_cp3 read 177 ps of wire
# against 133 ps estimated), and sign-off found m_axis_tdata's group 91 ps
# before the register at the mean arrival at SS. Where eco_clock_balance
# is set, each partition's delay chain and each port register group's
# chain gains or loses links on the extracted arrivals at SS, toward the
# targets that the tree stage used: the clock's mean register arrival less
# the partition's insertion delay, and the mean arrival plus
# cts_port_target_offset_ps for a group. A link is taken out only where
# that brings the arrival nearer its target by more than the tree's
# tolerance; new links are the tree's balance buffer. Edited nets count as
# lumped loads until routed again, so each chain is judged once, from the
# arrivals read before any edit. It runs after the unchanged cells are
# listed, so that its links are legalized with the other new cells, and
# after incremental global routing starts: a net made before that start got
# no guides, and two new links' output nets stayed open at the top.
if {[info exists eco_clock_balance] && $eco_clock_balance} {
  set link_delay_estimate 17.0
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[lsearch -exact [expr {[info exists partitions] ? $partitions : {}}] [[$inst getMaster] getName]] < 0} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      set clock [get_name [lindex [get_property $pin clocks] 0]]
      set target [expr {[mean_register_latency $clock] - [insertion_delay [[$inst getMaster] getName]]}]
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      lappend chains [list $name $loads [list $pin] $target]
    }
  }
  if {$cts_port_register_branches} {
    set port_target [expr {[mean_register_latency clk_core] + $cts_port_target_offset_ps}]
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![regexp {^(port_clock_[0-9]+)_buffer$} $name -> group]} continue
      set pins {}
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
      }
      lappend chains [list $group [list [$inst findITerm A]] $pins $port_target]
    }
  }
  set balance_report {}
  set link_count 0
  foreach chain $chains {
    lassign $chain name loads pins target
    set error [expr {[group_arrival $pins] - $target}]
    set found $error
    set action ""
    if {$error > $cts_balance_tolerance_ps} {
      # Links nearest the loads go first, each for its own delay.
      while {1} {
        set driver [[[lindex $loads 0] getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set link [$driver getInst]
        if {![string match ${name}_*delay_*_buffer [$link getName]]} break
        set delay [expr {[get_property [get_pins [$link getName]/Y] arrival_max_rise] \
          - [get_property [get_pins [$link getName]/A] arrival_max_rise]}]
        if {abs($error - $delay) >= abs($error) - $cts_balance_tolerance_ps} break
        remove_clock_link $link
        set error [expr {$error - $delay}]
        lappend action "-[format %.1f $delay]"
      }
    } elseif {$error < -$cts_balance_tolerance_ps} {
      set count [expr {int(round(-$error / $link_delay_estimate))}]
      set location [[[[[lindex $loads 0] getNet] getFirstOutput] getInst] getLocation]
      for {set step 0} {$step < $count} {incr step} {
        insert_clock_buffer [[lindex $loads 0] getNet] $loads $cts_balance_buffer ${name}_eco_${eco_names}delay_[incr link_count] $location
      }
      set error [expr {$error + $count * $link_delay_estimate}]
      if {$count > 0} {
        lappend action "+$count"
      }
    }
    lappend balance_report [format "%s %+.1f ps, links %s, then about %+.1f ps" $name \
      $found [expr {$action eq "" ? "kept" : [join $action " "]}] $error]
  }
  utl::info FLW 98 "clock chains on extracted arrivals at SS: [join $balance_report {; }]"
}

# CLOCK SLEW
# A clock pin whose slew at SS lies above eco_clock_slew_ps gets its
# driver, a tree buffer or a clock gate, one size larger. The top's first
# rebuild left 75.2 ps at TT, against 60 ps, at two status registers of the
# control clock. The resized drivers are legalized and their nets routed
# again with the rest.
if {[info exists eco_clock_slew_ps]} {
  set next_size {BUFx4f BUFx8 BUFx8 BUFx12f ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4}
  set resized {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $eco_clock_slew_ps} continue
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
  utl::info FLW 74 "[dict size $resized] clock drivers one size larger for slew: $resized"
}

# HOLD BY DRIVER SWAP
# Each size and threshold voltage of the driver's function (BUF or INV)
# is tried in place and timed, and the one with the best of the smaller
# of setup and hold slack is kept. The driver's pins may move, so its
# nets are routed again with the others that changed. On the sixth
# release run's routed store, 41 port registers still missed hold after
# the first pass, by up to 7.8 ps, and with another size or threshold
# voltage of its input buffer each held both setup and hold by 2.0 ps or
# more.
proc hold_by_driver_swap {} {
  global repair_vts
  set families {
    BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f}
    INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8}
  }
  set db [ord::get_db]
  set endpoints {}
  foreach pin [all_registers -data_pins] {
    lappend endpoints [list pin $pin]
  }
  foreach port [all_outputs] {
    lappend endpoints [list port $port]
  }
  set swaps {}
  set kept 0
  foreach entry $endpoints {
    lassign $entry kind endpoint
    set hold [get_property $endpoint slack_min]
    if {$hold eq "" || $hold eq "INF" || $hold >= 0} continue
    if {$kind eq "port"} {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $endpoint]]
      if {$bterm eq "NULL"} continue
      set net [$bterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    } else {
      set iterm [sta::sta_to_db_pin $endpoint]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set original [$inst getMaster]
    if {![regexp {^(BUF|INV)(x\w+)_ASAP7_75t_(\w+)$} [$original getName] -> family size vt]} continue
    set score [expr {min($hold, [get_property $endpoint slack_max])}]
    set best $original
    set best_score $score
    foreach candidate_size [dict get $families $family] {
      foreach candidate_vt $repair_vts {
        set master [$db findMaster ${candidate_size}_ASAP7_75t_$candidate_vt]
        if {$master eq "NULL" || $master eq $original} continue
        $inst swapMaster $master
        set candidate_score [expr {min([get_property $endpoint slack_min], [get_property $endpoint slack_max])}]
        if {$candidate_score > $best_score} {
          set best $master
          set best_score $candidate_score
        }
      }
    }
    $inst swapMaster $best
    if {$best ne $original} {
      lappend swaps [format "%s %s to %s, %.1f to %.1f ps" [get_full_name $endpoint] \
        [$original getName] [$best getName] $score $best_score]
    } else {
      incr kept
    }
  }
  utl::info FLW 121 "[llength $swaps] hold misses take another driver size or threshold voltage, $kept keep theirs: $swaps"
}

# REPAIR
# Slew gets a larger margin here than at global route, since a long net's
# routed wire read up to 24 ps slower than its estimate.
repair_design -slew_margin $eco_slew_margin -cap_margin 20 -max_utilization 90
# A level's own repairs, where it has them, follow (flow/LEVEL/eco_repair.tcl).
if {[file exists flow/$level/eco_repair.tcl]} {
  source flow/$level/eco_repair.tcl
}
# The clock edits above moved the registers' arrivals, so the SDC is read
# again before the timing repairs (see read_constraints).
read_constraints 0
unset_case_analysis [get_ports scan_en]
# Setup is repaired here by resizing and threshold voltage alone, without
# new cells. A trial with free setup repair changed 2,150 cells of the
# store, and its incremental global route had not ended after 26 minutes.
if {[sta::worst_slack_scene SS max] < 0} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
}
# Hold is repaired in passes. A miss is repaired first only where setup
# pays for it. A register or output that still misses, and whose data pin
# is the only load of a buffer or an inverter, then takes that driver in
# the size and threshold voltage that gives the larger of the smaller of
# its setup and hold slack (HOLD BY DRIVER SWAP). Only the misses left
# after that take buffers that may cost setup, since a hold buffer costs
# setup at SS more than twice what it gives at FF (BUFx2: 28 ps against
# 13 ps). The margin is then bought only where setup can pay for it: with
# the margin in a pass that allowed setup violations, the store's routed
# hold misses (-2.2 ps at worst) and every endpoint within the margin took
# 219 hold buffers, which took its setup from -15.9 ps to -34.0 ps at SS
# on inputs that already missed.
repair_timing -hold -hold_margin 0 -max_buffer_percent 5 -max_utilization 90
hold_by_driver_swap
repair_timing -hold -hold_margin 0 -allow_setup_violations -max_buffer_percent 5 -max_utilization 90
# The margin pass may take less margin here than at global route, since the
# extracted parasitics are the ones that sign-off reads: at the top, the
# margin of 5 ps took 158 buffers at scan inputs that already held, in the
# output stage's crowded south rows, where the ECO route then stuck.
if {![info exists eco_hold_margin_ps]} {
  set eco_hold_margin_ps $hold_margin_ps
}
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent 5 -max_utilization 90
# A buffer that the repairs put at the middle of a long net can land over a
# partition or a macro, where no row lies within the legalizer's reach: at
# the top, a slew buffer over a partition stopped the stage (DPL-0036). Such
# a cell first goes to the nearest point of a row outside every block,
# before the fill goes back around the new cells.
set block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc inside_block {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
set free_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [$box yMin]
  if {![inside_block $cx $cy $block_boxes]} {
    lappend free_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set moved_off_blocks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original_cells $name] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  set on_row 0
  foreach row $free_rows {
    lassign $row x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set on_row 1
      break
    }
  }
  if {$on_row && ![inside_block $x $y $block_boxes]} continue
  set best ""
  set width [[$inst getMaster] getWidth]
  foreach row $free_rows {
    lassign $row x0 y0 x1 y1
    set nx [expr {min(max($x, $x0), $x1 - $width)}]
    if {[inside_block $nx $y0 $block_boxes]} continue
    set distance [expr {abs($nx - $x) + abs($y0 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $nx $y0]
    }
  }
  if {$best ne ""} {
    $inst setLocation [lindex $best 1] [lindex $best 2]
    lappend moved_off_blocks [format "%s %.1f um" $name [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
  }
}
utl::info FLW 77 "[llength $moved_off_blocks] new cells off rows moved to the nearest free row: $moved_off_blocks"

# The old fill goes back, except within 5 um along the row and four rows of
# a new or resized cell, where the legalizer needs room, and the fill is
# locked with the unchanged cells. filler_placement then fills only the gaps
# that the legalizer leaves.
set reach_x [ord::microns_to_dbu 5.0]
set reach_y [ord::microns_to_dbu 1.1]
set windows {}
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  set name [$inst getName]
  if {![dict exists $original_cells $name] || [dict get $original_cells $name] != [[$inst getMaster] getWidth]} {
    lappend windows [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
      [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
  }
}
set restored 0
foreach entry $saved_fill {
  lassign $entry name master_name orient x0 y0 x1 y1 location
  set free 1
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0} {
      set free 0
      break
    }
  }
  if {$free && [dict exists $occupied $y0]} {
    foreach span [dict get $occupied $y0] {
      lassign $span a b
      if {$a < $x1 && $b > $x0} {
        set free 0
        break
      }
    }
  }
  if {!$free} continue
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  incr restored
}
utl::info FLW 75 "$restored of [llength $saved_fill] fill cells back in place"

set locked {}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original_cells $name] && [dict get $original_cells $name] == [[$inst getMaster] getWidth]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![dict exists $original_cells $name]} {
    lappend new_cells $name
  }
}
# New cells keep two sites free on either side: buffers legalized flush
# against, or one site from, the store's load queue registers left their
# pins without an access point, and the detailed route then stayed at 2,246
# markers.
if {[llength $new_cells] > 0} {
  set_placement_padding -instances [get_cells $new_cells] -left 2 -right 2
}
detailed_placement
if {[llength $new_cells] > 0} {
  set_placement_padding -instances [get_cells $new_cells] -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# INCREMENTAL ROUTING
# Only the nets whose pins changed or moved lose their wires. A full global
# route on the routed database stops with GRT-0703.
set changed 0
dict for {name pins} [net_signatures] {
  if {[dict exists $original_nets $name] && [dict get $original_nets $name] eq $pins} continue
  set net [$block findNet $name]
  incr changed
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }

}

# A pin taken off and put back marks a net for the incremental route, which
# did not see the buffer removals.
foreach name $removal_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
utl::info FLW 71 "$changed nets to route again"
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_eco.rpt

# The gaps take plain fill only. A decap cell's M1 fingers, put where the
# routed database had plain fill, lie under wires that the route keeps: at
# the top, 200 markers between VSS and the output stage's clock roots on
# M1 and M2 stayed through 17 iterations, although the routed database
# read clean (drt::check_drc). Plain fill did not end the blocked
# scan-enable pins (DRT-1231) of the output stage's row buffers.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# The detailed route can stop on a pin without an access point (DRT-1231),
# on a net that was not touched. The nets of the blocked pin's cell then
# lose their wires too and the route starts again, up to
# eco_blocked_retries times. At the store it stopped so on load queue
# registers whose neighbours had not moved, and again after their nets lost
# their wires, and that retry stayed above 2,000 markers. After the retries
# every signal wire is taken off, the guides stay, and the whole block is
# routed again in detail, as the route stage did; eco_full_route starts
# there. Markers left at the end send their signal nets through one more
# route: at check_proc the tree's root, rerouted beside the rails on its
# wide rule, kept four.
proc unroute_all {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

proc marker_nets {report} {
  set file [open $report]
  set names {}
  foreach {all name} [regexp -all -inline -line {net:(\S+)} [read $file]] {
    if {$name ni {VDD VSS}} {
      lappend names $name
    }
  }
  close $file
  return [lsort -unique $names]
}

# The store's and the top's incremental detailed routes stopped on
# registers without an access point in every ECO tried (records Store:
# input hold budget at 60 ps and an ECO route that converges, and Top: the
# ECO stage's full detailed route), so both start with the full route,
# about 25 minutes at the store and 70 at the top at six to eight threads.
# A worker of the detailed router takes a pin with those of its access
# points that lie inside the worker's box, and stops where none does; in
# an incremental route a kept wire brings a pin into a worker whose box
# holds none of the access points computed afresh for its cell. A full
# route keeps no wire, and each pin enters the workers through its access
# points. The setting stays out of the level's settings file, which every
# stage of the level reads.
if {![info exists eco_full_route]} {
  set eco_full_route [expr {$level in {symbol_store gldpc_decoder}}]
}
if {![info exists eco_blocked_retries]} {
  set eco_blocked_retries 0
}
set drc_count 0
set blocked_retries 0
set full_route $eco_full_route
# A level with the full route is routed here even where nothing changed,
# since its route stage stops its detailed route after a few passes.
if {$full_route} {
  set changed [expr {max($changed, 1)}]
}
if {$changed > 0 && $full_route} {
  utl::info FLW 76 "[unroute_all] nets lose their wires for a full detailed route"
}
if {$changed > 0} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $out_dir/reports/eco_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {$failed} {
      if {$full_route || ![regexp {Pin (\S+) does not have access point} $route_log -> blocked]} {
        error $message
      }
      if {[incr blocked_retries] <= $eco_blocked_retries} {
        set inst_name [string range $blocked 0 [expr {[string last / $blocked] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        set names {}
        if {$inst ne "NULL"} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
              odb::dbWire_destroy [$net getWire]
              lappend names [$net getName]
            }
          }
        }
        utl::warn FLW 78 "$blocked had no access point; the nets of its cell lose their wires and the route starts again: $names"
        continue
      }
      set full_route 1
      utl::warn FLW 72 "$blocked had no access point; [unroute_all] nets lose their wires for a full detailed route"
      continue
    }
    if {$attempt >= 4} break
    set nets [marker_nets $out_dir/reports/eco_drc.rpt]
    if {[llength $nets] == 0} break
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }

      # A tree root rerouted on its rule of double spacing kept its markers
      # beside the rails at check_proc, so it goes back on the kit's rules,
      # which are the ones that sign-off judges.
      if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
      }
    }
    utl::warn FLW 73 "[llength $nets] nets at the route's markers are routed again: $nets"
  }
  set drc_file [open $out_dir/reports/eco_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $drc_file]]
  close $drc_file
}
write_db $out_dir/eco.odb

# REPORT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/eco.spef
}
read_constraints 0
unset_case_analysis [get_ports scan_en]
# The threshold voltage swaps (THRESHOLD VOLTAGE ON THE ROUTED WIRES)
# keep the wires. Extraction drops the detailed router's patches, so the
# database is not written again here: the swaps go into eco_swaps.txt, one
# instance and its new master a line, and the finish stage makes them on
# eco.odb, written above with its patches. Written after extraction, the
# store's database of the first start of the seventh run lost them (7,205
# M2 minimum-area markers in sign-off, and wires missing from the GDS).
# The margin is 4 ps: in the first start of the seventh run the store's
# stage read +2.0 ps of hold and -3.1 ps of setup at SS at its inputs,
# where sign-off, with a reference register of its own at SS, read -2.0
# and -6.0 ps. Each pass now takes the reference register that sign-off
# takes at its corner (read_port_reference), which was most of that gap,
# and the margin stays for the rest.
if {![info exists eco_vt_margin_ps]} {
  set eco_vt_margin_ps 4.0
}
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
read_port_reference SS
vt_swap_on_routes setup SS
read_port_reference FF
vt_swap_on_routes hold FF
read_port_reference SS
vt_swap_on_routes hold SS
slew_vt_swap_on_routes
read_port_reference ""
# A level's own swaps, where it has them (eco_level_swaps in
# flow/LEVEL/eco_repair.tcl), come last.
if {[info commands eco_level_swaps] ne ""} {
  eco_level_swaps
}
set swap_lines {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters_before [$inst getName]] ne $master} {
    lappend swap_lines [list [$inst getName] $master]
  }
}
set swap_file [open $out_dir/eco_swaps.txt w]
foreach line $swap_lines {
  puts $swap_file $line
}
close $swap_file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/eco_electrical.txt
write_report $out_dir/reports/eco.txt [concat \
  [list [expr {$eco_pass == 1 ? "routed, extracted" : "after ECO pass 1, extracted"}]] $before \
  [list [format "hold buffers removed %d" [llength $removals]] [format "nets routed again   %d" $changed] \
        "after the ECO, extracted"] \
  [timing_summary] [port_register_clocks] [cell_summary] [list [format "DRC markers     %d" $drc_count]]]

# A MISS AFTER THE PASS
# Setup or hold below zero on the extracted routes, or a miss that the
# level's own repairs name (eco_level_misses), calls for another pass where
# the level allows one, and is reported otherwise.
set misses {}
if {[sta::worst_slack_scene SS max] < 0} {
  lappend misses [format "setup %.1f ps at SS" [expr {[sta::worst_slack_scene SS max] * 1e12}]]
}
if {[sta::worst_slack_scene FF min] < 0} {
  lappend misses [format "hold %.1f ps at FF" [expr {[sta::worst_slack_scene FF min] * 1e12}]]
}
if {[info commands eco_level_misses] ne ""} {
  lappend misses {*}[eco_level_misses]
}
if {[llength $misses] > 0 && $eco_pass < $eco_passes} {
  utl::warn FLW 113 "after ECO pass $eco_pass: [join $misses {; }]; pass [expr {$eco_pass + 1}] follows"
  exit 3
}
if {[llength $misses] > 0} {
  utl::warn FLW 114 "after ECO pass $eco_pass of $eco_passes: [join $misses {; }]"
}
