source flow/load.tcl
source flow/report.tcl
source flow/clock.tcl
read_db $out_dir/place.odb
read_corner_libraries {SS FF}
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
read_constraints
set_dont_use $dont_use_cells
foreach vt {R L SL} {
  if {[lsearch $repair_vts $vt] < 0} {
    set_dont_use *_ASAP7_75t_$vt
  }
}

# MACRO CLOCK PINS
# The tree builder puts SRAMs and partitions on a macro tree of their own,
# which clocked the SRAMs well before their registers. Their clock pins
# leave the net here and join the register tree once it is built.
set block [ord::get_db_block]
set macro_masters [concat fakeregfile_128x64 [expr {[info exists partitions] ? $partitions : {}}]]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[$iterm getNet] ne "NULL"} {
      dict lappend macro_clock_pins [$inst getName] [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# CLOCK TREE
set_wire_rc -clock -layer $cts_wire_layer
set cts_options {}
if {[info exists cts_balance_levels] && $cts_balance_levels} {
  lappend cts_options -balance_levels
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter_um -apply_ndr $cts_clock_ndr \
  -distance_between_buffers $cts_buffer_distance_um -repair_clock_nets -dont_use_dummy_load {*}$cts_options

# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers once the
# tree exists, so the SDC is read again. Scan enable is left free so that
# the shift paths get their hold repair too.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $cts_wire_layer
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# CLOCK NET SPAN
# A clock net whose loads lie far from its driver has a delay that follows
# its wires' resistance, which the estimates miss: on the top's routed
# tree, the registers arrived 9 to 71 ps (FF) earlier than global-route
# estimates had them, and the spread came from the nets that span 80 to
# 230 um, such as the partitions' branch (arrivals there moved 30 ps when
# its wires were estimated on M7 instead of M5). A net's loads farther
# than cts_max_clock_span_um from its driver therefore go to a repeater on
# the way to the farthest of them, at that distance from the driver, on the
# nearest free row, and the repeater's net is split again in turn. Each
# stage's delay is then mostly its buffer's, which the estimates get right.
set free_rows {}
set block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu 2.0]
    lappend block_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc inside_box {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend free_rows [list [$box xMin] [$box yMin] [$box xMax]]
}
# The nearest point on a row, outside every block, to {x y}, for a cell
# of the given width.
proc free_point {x y width} {
  global free_rows block_boxes
  set best ""
  set step [ord::microns_to_dbu 1.0]
  foreach row $free_rows {
    lassign $row x0 y0 x1
    if {$best ne "" && abs($y0 - $y) >= [lindex $best 0]} continue
    set nx [expr {min(max($x, $x0), $x1 - $width)}]
    # Walk along the row, both ways, to the first point outside the blocks.
    for {set offset 0} {$offset < [ord::microns_to_dbu 300.0]} {incr offset $step} {
      set found ""
      foreach cx [list [expr {$nx - $offset}] [expr {$nx + $offset}]] {
        if {$cx >= $x0 && $cx <= $x1 - $width && ![inside_box $cx $y0 $block_boxes]
            && ![inside_box [expr {$cx + $width}] $y0 $block_boxes]} {
          set found $cx
          break
        }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} continue
    set distance [expr {abs($found - $x) + abs($y0 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $found $y0]
    }
  }
  return [lrange $best 1 2]
}

set span_count 0
set span_skipped {}
set span_far_ok {}
proc limit_clock_span {net} {
  global cts_max_clock_span_um cts_root_buffer span_count
  set limit [ord::microns_to_dbu $cts_max_clock_span_um]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  set master [[ord::get_db] findMaster $cts_root_buffer]
  lassign [[$driver getInst] getLocation] dx dy
  for {set round 0} {$round < 20} {incr round} {
    set far ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [dict exists $::span_far_ok [[$iterm getInst] getName]]} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $limit && ($far eq "" || $distance > [lindex $far 0])} {
        set far [list $distance $x $y]
      }
    }
    if {$far eq ""} {
      return
    }
    # The repeater stands on the driver's way to the farthest load, first
    # along x, then along y, at 80% of the limit from the driver, which
    # leaves the free rows some room.
    lassign $far distance fx fy
    set reach [expr {$limit * 4 / 5}]
    set along_x [expr {min(abs($fx - $dx), $reach)}]
    set px [expr {$dx + ($fx >= $dx ? $along_x : -$along_x)}]
    set rest [expr {$reach - $along_x}]
    set py [expr {$dy + ($fy >= $dy ? min($rest, $fy - $dy) : -min($rest, $dy - $fy))}]
    set point [free_point $px $py [$master getWidth]]
    if {$point eq ""} {
      return
    }
    lassign $point px py
    # Where the free rows put that point beyond the limit from the driver,
    # or no nearer to the farthest load than half the limit (the way
    # crosses a partition), the repeater stands at the farthest load
    # instead, so that the long wire drives one buffer's input and not the
    # loads: a status register 128 um from its leaf's repeater had 302 ps
    # of clock slew at TT, against 60 ps. Such a repeater is not split off
    # again, and its net keeps its long wire (FLW-0079 names it).
    set at_load 0
    if {abs($px - $dx) + abs($py - $dy) > $limit || abs($fx - $px) + abs($fy - $py) > $distance - $limit / 2} {
      set point [free_point $fx $fy [$master getWidth]]
      if {$point eq ""} {
        return
      }
      lassign $point px py
      if {abs($fx - $px) + abs($fy - $py) > $limit / 2} {
        return
      }
      lappend ::span_skipped [$net getName]
      set at_load 1
    }
    # It takes the loads that lie nearer to it than to the driver.
    set moved {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $px) + abs($y - $py) < abs($x - $dx) + abs($y - $dy)} {
        lappend moved $iterm
      }
    }
    if {[llength $moved] == 0} {
      return
    }
    set output [insert_clock_buffer $net $moved $cts_root_buffer clock_span_[incr span_count] [list $px $py]]
    if {$at_load} {
      dict set ::span_far_ok clock_span_${span_count}_buffer 1
    }
    limit_clock_span $output
  }
}

proc limit_clock_spans {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]] == 0} {
      lappend nets $net
    }
  }
  set before $::span_count
  foreach net $nets {
    limit_clock_span $net
  }
  estimate_parasitics -placement
  return [expr {$::span_count - $before}]
}

# MACROS ON THE REGISTER TREE
# Each macro gets a clock buffer of its own beside its clock pins, fed from
# the nearest driver on its former net's tree that leaves room for the
# buffer before the macro's target arrival. Delay buffers then bring it to
# that target. An SRAM's target is its registers' mean arrival less the
# advance, which eases the 50 ps hold of its inputs and its read path into
# the output register. A partition's target is that mean less the insertion
# delay of its timing view, so that its registers meet the top's. Fed from
# the leaf's parent, the store's SRAMs came 15 to 55 ps late and 480 of
# their inputs missed hold; fed from the clock port, the top's partitions
# slowed the whole tree by 200 ps.
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL" && [lsearch -exact $nets $next] < 0} {
          lappend nets $next
          lappend queue $next
        }
      }
    }
  }
  return $nets
}


# Only a net whose one pin is its buffer's output, and which reaches no
# port, goes: one whose last pin is a load may be the clock port's own net.
proc remove_idle_clock_net {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set only [lindex [$net getITerms] 0]
    set driver [$only getInst]
    if {![$only isOutputSignal] || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}


# Delay buffers stacked at one macro pin drew 8 mV of static drop from the
# end of a rail, so each link of a chain stands two rows and 2 um further
# into the core from the one before.
proc spread_location {anchor step} {
  lassign [$anchor getLocation] x y
  set core [[ord::get_db_block] getCoreArea]
  set row [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set dx [expr {[ord::microns_to_dbu 2.0] * $step}]
  set x [expr {$x + $dx < [$core xMax] ? $x + $dx : $x - $dx}]
  set y [expr {min([$core yMax] - $row, max([$core yMin], $y + 2 * $row * (($step % 2) ? $step : -$step)))}]
  return [list [strap_x $x $y] $y]
}

# The store's second grid still dropped 8 mV at such a link: a clock buffer
# draws its whole switching current through the 18 nm rails, 27.9 ohm/um,
# to the nearest M5 strap, up to 5.4 um away, and a rail that ends at a
# bank's halo is fed from one side only. A macro's clock buffers therefore
# stand on the nearest pair of M5 supply straps that a row spans with 0.5 um
# to spare on either side, so that their rails cross the straps' vias.
# Straps in a macro's halo, where no row reaches, do not count: taken as
# any strap 1 um clear of a bank, in the 2 um halo, they left two links of
# the seventh release run at rail ends 4 to 5 um from the strap that fed
# them, and the store dropped 8.4 mV on VSS there (1.20%); the same two
# links beside their feeding straps read 3.8 mV. Without M5 straps (a
# level without a grid yet) the location stays.
set strap_columns ""
proc strap_x {x y} {
  global strap_columns row_boxes
  if {$strap_columns eq ""} {
    set strap_columns {}
    set row_boxes {}
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set vdd [[ord::get_db_block] findNet VDD]
    if {$vdd ne "NULL"} {
      foreach swire [$vdd getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < 4 * [$box getDX]} continue
          lappend strap_columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set best $x
  set best_distance ""
  foreach column $strap_columns {
    lassign $column cx y0 y1
    if {$y < $y0 || $y > $y1} continue
    set reached 0
    set margin [ord::microns_to_dbu 0.5]
    foreach box $row_boxes {
      lassign $box rx0 ry0 rx1 ry1
      if {$y >= $ry0 && $y <= $ry1 && $cx - $margin >= $rx0 && $cx + $margin <= $rx1} {
        set reached 1
        break
      }
    }
    if {!$reached} continue
    if {$best_distance eq "" || abs($cx - $x) < $best_distance} {
      set best $cx
      set best_distance [expr {abs($cx - $x)}]
    }
  }
  return $best
}

if {[info exists cts_max_clock_span_um]} {
  utl::info FLW 79 "[limit_clock_spans] repeaters on the tree's long clock nets; nets whose far loads took a repeater at their side: [lsort -unique $span_skipped]"
}

# FAR CLOCK SINKS
# The tree builder can hang a register or a clock gate on a buffer far
# from it, and the long wire's slew then reaches the clock pin: at the top,
# u_status_unit.status_fail[0]_reg hung on a second-level buffer of the
# register tree 141.8 um away, with 330.5 ps of slew at SS at the route
# stage and 75.2 ps at TT after the ECO stage had given the buffer the
# next size (limit 60 ps). Every clock pin of a register or a clock gate
# farther than cts_max_sink_reach_um from its driver gets a buffer beside
# it, shared with the net's other far pins within 15 um of it, so that the
# long wire drives one buffer input. It runs ahead of the branches and
# the balance, which then see the buffer's delay.
if {[info exists cts_max_sink_reach_um]} {
  set reach [ord::microns_to_dbu $cts_max_sink_reach_um]
  set share [ord::microns_to_dbu 15.0]
  set far_groups {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"
          || [[[$iterm getInst] getMaster] isBlock]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        lappend far [list $iterm $x $y]
      }
    }
    while {[llength $far] > 0} {
      lassign [lindex $far 0] first fx fy
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if {abs($x - $fx) + abs($y - $fy) <= $share} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      lappend far_groups [list $net $group]
    }
  }
  set far_report {}
  set far_count 0
  set master [[ord::get_db] findMaster $cts_balance_buffer]
  foreach entry $far_groups {
    lassign $entry net group
    set sx 0
    set sy 0
    foreach sink $group {
      lassign $sink iterm x y
      incr sx $x
      incr sy $y
    }
    set point [free_point [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}] [$master getWidth]]
    if {$point eq ""} continue
    set loads [lmap sink $group {lindex $sink 0}]
    set names [lmap iterm $loads {[$iterm getInst] getName}]
    insert_clock_buffer $net $loads $cts_balance_buffer clock_reach_[incr far_count] $point
    lappend far_report "[$net getName]: $names"
  }
  estimate_parasitics -placement
  utl::info FLW 97 "$far_count buffers beside clock pins farther than $cts_max_sink_reach_um um from their driver: $far_report"
}

# PARTITION FEEDS
# A partition's clock buffer stands beside its clock pin and takes its feed
# from the nearest driver of the tree that is early enough, which can lie
# more than 200 um off. A long wire's delay does not shrink at FF as the
# tree's buffers do, so a copy fed over one lies later against the facing
# registers at FF than at SS, by about as much as its feed is long, and
# the tree's estimates of such a wire miss its routed delay by tens of ps.
# Where cts_partition_feed_span_um is set, a partition's feed longer than
# that gets a buffer of its own beside the feed's driver and repeaters
# along a path to the partition's clock buffer that keeps off the blocks
# where it can, each segment at most that long, so that its delay lies in
# buffers like the registers' own. The
# feed's cells are named after the partition (NAME_feed_N_buffer) and
# serve it alone: no register group or clock gate takes its feed from them.
proc is_partition {name} {
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  return [expr {[info exists ::partitions] && [lsearch -exact $::partitions $master] >= 0}]
}

# The feed's path runs along x and y with at most four bends, through the
# lines just outside the blocks' halos, so that it can take the channels
# between the partitions. Repeaters stand on free rows only, so the path
# with the shortest stretch over blocks (with their halos) is taken, the
# shortest among those whose stretches all lie within 80% of the span.
# Returns the path's corners and its length.
proc feed_path {dx dy bx by span} {
  global block_boxes
  # Free lines just outside each block and its halo, and the ends' own.
  set unit [ord::microns_to_dbu 1.0]
  set xs [list $dx $bx]
  set ys [list $dy $by]
  foreach box $block_boxes {
    lassign $box x0 y0 x1 y1
    lappend xs [expr {$x0 - $unit}] [expr {$x1 + $unit}]
    lappend ys [expr {$y0 - $unit}] [expr {$y1 + $unit}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set candidates [list [list [list $dx $dy] [list $bx $dy] [list $bx $by]] \
                       [list [list $dx $dy] [list $dx $by] [list $bx $by]]]
  foreach x $xs {
    lappend candidates [list [list $dx $dy] [list $x $dy] [list $x $by] [list $bx $by]]
    foreach y $ys {
      lappend candidates [list [list $dx $dy] [list $x $dy] [list $x $y] [list $bx $y] [list $bx $by]]
      lappend candidates [list [list $dx $dy] [list $dx $y] [list $x $y] [list $x $by] [list $bx $by]]
    }
  }
  foreach y $ys {
    lappend candidates [list [list $dx $dy] [list $dx $y] [list $bx $y] [list $bx $by]]
  }
  set best ""
  foreach path $candidates {
    set length 0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
      set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    if {$best ne "" && [lindex $best 0] == 0 && $length >= [lindex $best 1]} continue
    set blocked [longest_blocked $path]
    set fits [expr {$blocked <= $span * 4 / 5 ? 0 : 1}]
    set key [list $fits [expr {$fits ? $blocked : $length}]]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0]
        || ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 2])} {
      set best [list [lindex $key 0] $length [lindex $key 1] $path]
    }
  }
  return [list [lindex $best 3] [lindex $best 1]]
}

# The point at a distance along a path of corners.
proc path_point {path distance} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $piece} {
      if {$x1 != $x0} {
        return [list [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}] $y0]
      }
      return [list $x0 [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]]
    }
    set distance [expr {$distance - $piece}]
  }
  return [lindex $path end]
}

# The longest stretch of a path over blocks, sampled every micron.
proc longest_blocked {path} {
  global block_boxes
  set unit [ord::microns_to_dbu 1.0]
  set length 0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set run 0
  set longest 0
  for {set at 0} {$at <= $length} {incr at $unit} {
    if {[inside_box {*}[path_point $path $at] $block_boxes]} {
      incr run $unit
      set longest [expr {max($longest, $run)}]
    } else {
      set run 0
    }
  }
  return $longest
}

# Repeater points along the path at equal steps of at most the span, each
# moved back along the path to the nearest free point where it falls on a
# block.
proc feed_points {path length span} {
  global block_boxes
  set unit [ord::microns_to_dbu 1.0]
  set segments [expr {int(ceil(double($length) / $span))}]
  set points {}
  set last 0
  for {set step 1} {$step < $segments} {incr step} {
    set at [expr {$length * $step / $segments}]
    while {$at > $last && [inside_box {*}[path_point $path $at] $block_boxes]} {
      incr at [expr {-$unit}]
    }
    if {$at <= $last} continue
    lappend points [path_point $path $at]
    set last $at
  }
  return $points
}

proc repeat_partition_feed {name} {
  global cts_partition_feed_span_um cts_root_buffer
  if {![info exists cts_partition_feed_span_um] || ![is_partition $name]} {
    return
  }
  set block [ord::get_db_block]
  set buffer [$block findInst ${name}_clock_buffer]
  set input [$buffer findITerm A]
  set net [$input getNet]
  if {$net eq "NULL"} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  lassign [[$driver getInst] getLocation] dx dy
  lassign [$buffer getLocation] bx by
  set span [ord::microns_to_dbu $cts_partition_feed_span_um]
  set distance [expr {abs($bx - $dx) + abs($by - $dy)}]
  if {$distance <= $span} {
    return
  }
  set master [[ord::get_db] findMaster $cts_root_buffer]
  lassign [feed_path $dx $dy $bx $by $span] path length
  set points [feed_points $path $length $span]
  set segments [expr {[llength $points] + 1}]
  set point [free_point $dx $dy [$master getWidth]]
  set net [insert_clock_buffer $net [list $input] $cts_root_buffer ${name}_feed $point]
  set step 0
  foreach point $points {
    set point [free_point {*}$point [$master getWidth]]
    if {$point eq ""} continue
    set net [insert_clock_buffer $net [list $input] $cts_root_buffer ${name}_feed_[incr step] $point]
  }
  utl::info FLW 129 [format "%s: feed of %.0f um from %s, %.0f um along its path, in %d segments" $name \
    [ord::dbu_to_microns $distance] [[$driver getInst] getName] [ord::dbu_to_microns $length] $segments]
}

# The feed's own cells come out again before a partition moves to another
# feed.
proc unrepeat_partition_feed {name} {
  set block [ord::get_db_block]
  set input [[$block findInst ${name}_clock_buffer] findITerm A]
  while {1} {
    set net [$input getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ${name}_feed*_buffer [[$driver getInst] getName]]} {
      return
    }
    remove_clock_link [$driver getInst]
  }
}

# The net that a macro's clock buffer is fed from, above its feed's cells.
proc feed_origin {name} {
  set net [[[[ord::get_db_block] findInst ${name}_clock_buffer] findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ${name}_feed*_buffer [[$driver getInst] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# A net driven by a partition's feed cell.
proc feed_net {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match *_feed*_buffer [[$driver getInst] getName]]}]
}

# A net that serves one macro alone: its clock buffer's, its delay chain's
# or its feed's.
proc macro_net {net} {
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[[[$iterm getInst] getMaster] isBlock] || ([$iterm isOutputSignal]
        && ([string match *_clock_buffer $inst_name] || [string match *_clock_delay_*_buffer $inst_name]
            || [string match *_feed*_buffer $inst_name]))} {
      return 1
    }
  }
  return 0
}

# Each driver on a tree, with its late arrival and its location, and the
# clock of the tree's registers.
set trees {}
dict for {name entries} $macro_clock_pins {
  set root [lindex $entries 0 1]
  if {[dict exists $trees [$root getName]]} {
    continue
  }
  set drivers {}
  set clock ""
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        lassign [$inst getLocation] x y
        set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        lappend drivers [list $net $arrival $x $y]
      } elseif {$clock eq "" && [string match SDFH* [[$inst getMaster] getName]]} {
        set clock [get_name [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]]
      }
    }
  }
  if {$clock eq ""} {
    utl::error FLW 51 "the tree of [$root getName] reaches no register"
  }
  dict set trees [$root getName] [list $clock $drivers]
}

set macro_targets {}
dict for {name entries} $macro_clock_pins {
  set root [lindex $entries 0 1]
  lassign [dict get $trees [$root getName]] clock drivers
  set master [[[$block findInst $name] getMaster] getName]
  set target [expr {[mean_register_latency $clock] - [insertion_delay $master]}]
  lassign [[lindex $entries 0 0] getAvgXY] found pin_x pin_y
  set sta_pin [get_pins $name/[[[lindex $entries 0 0] getMTerm] getName]]
  dict set macro_targets $name [list $sta_pin $target $root]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cts_buffers end]] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  $buffer setLocation [strap_x $pin_x $pin_y] $pin_y
  $buffer setPlacementStatus PLACED

  # A macro that no driver brings early enough takes a branch from the
  # root net, whose buffer stands beside the tree's first driver so that
  # the root net gains no long wire.
  set fed 0
  foreach room {40 70 100 150 250} {
    set feed ""
    foreach driver $drivers {
      lassign $driver driver_net arrival x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$arrival <= $target - $room && ($feed eq "" || $distance < $feed_distance)} {
        set feed $driver_net
        set feed_distance $distance
      }
    }
    if {$feed eq ""} {
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    if {[get_property $sta_pin arrival_max_rise] <= $target + $cts_balance_tolerance_ps} {
      set fed 1
      break
    }
  }
  if {!$fed} {
    [$buffer findITerm A] disconnect
    set branch [$block findNet [$root getName]_macro_branch]
    if {$branch eq "NULL"} {
      set first [lindex [lsort -real -index 1 $drivers] 0]
      set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] [$root getName]_macro_branch_buffer]
      set branch [odb::dbNet_create $block [$root getName]_macro_branch]
      $branch setSigType CLOCK
      [$branch_buffer findITerm A] connect $root
      [$branch_buffer findITerm Y] connect $branch
      $branch_buffer setLocation [lindex $first 2] [lindex $first 3]
      $branch_buffer setPlacementStatus PLACED
    }
    [$buffer findITerm A] connect $branch
  }
}
foreach name [dict keys $macro_clock_pins] {
  repeat_partition_feed $name
}
estimate_parasitics -placement
if {[info exists cts_max_clock_span_um]} {
  foreach net [$block getNets] {
    if {[string match *_macro_branch [$net getName]]} {
      limit_clock_span $net
    }
  }
  estimate_parasitics -placement
}

# A macro that later feeds made late moves to the branch. A partition
# later than its target even on the branch delays the registers' trees
# instead, by buffers between the root net and its other loads, and the
# early macros then take delay buffers. Two rounds settle what each step
# moves. A late SRAM only loses some of its advance, which is not worth the
# registers' latency.
proc macro_lateness {} {
  set lateness 0.0
  dict for {name target} $::macro_targets {
    lassign $target sta_pin arrival root
    set inst [[ord::get_db_block] findInst $name]
    set feed [[[[ord::get_db_block] findInst ${name}_clock_buffer] findITerm A] getNet]
    if {[string match *_macro_branch [$feed getName]] && [[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      set lateness [expr {max($lateness, [get_property $sta_pin arrival_max_rise] - $arrival)}]
    }
  }
  return $lateness
}

proc update_macro_targets {} {
  global macro_targets trees block
  set macro_targets [dict map {name target} $macro_targets {
    lassign $target sta_pin arrival root
    lassign [dict get $trees [$root getName]] clock drivers
    list $sta_pin [expr {[mean_register_latency $clock] - [insertion_delay [[[$block findInst $name] getMaster] getName]]}] $root
  }]
}

set branch_roots [lsort -unique [lmap {name target} $macro_targets {lindex $target 2}]]
set delay_count 0
for {set round 0} {$round < 2} {incr round} {
  dict for {name target} $macro_targets {
    lassign $target sta_pin arrival root
    set buffer [$block findInst ${name}_clock_buffer]
    set branch [$block findNet [$root getName]_macro_branch]
    if {[get_property $sta_pin arrival_max_rise] > $arrival + $cts_balance_tolerance_ps && $branch ne "NULL"
        && [feed_origin $name] ne $branch} {
      unrepeat_partition_feed $name
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $branch
      repeat_partition_feed $name
      estimate_parasitics -placement
    }
  }

  for {set step 0} {$step < 40 && [macro_lateness] > $cts_balance_tolerance_ps} {incr step} {
    foreach root $branch_roots {
      if {[$block findNet [$root getName]_macro_branch] eq "NULL"} {
        continue
      }
      set tree_loads {}
      foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && ![string match *_macro_branch_buffer [[$iterm getInst] getName]]} {
          lappend tree_loads $iterm
        }
      }
      insert_clock_buffer $root $tree_loads $cts_balance_buffer [$root getName]_tree_delay_[incr delay_count]
    }
    estimate_parasitics -placement
    update_macro_targets
  }

  dict for {name target} $macro_targets {
    lassign $target sta_pin arrival root
    set pins [lmap entry [dict get $macro_clock_pins $name] {lindex $entry 0}]
    set chain 0
    while {[get_property $sta_pin arrival_max_rise] < $arrival - $cts_balance_tolerance_ps} {
      insert_clock_buffer [[lindex $pins 0] getNet] $pins $cts_balance_buffer ${name}_clock_delay_[incr delay_count] \
        [spread_location [$block findInst ${name}_clock_buffer] [incr chain]]
      estimate_parasitics -placement
    }
  }
  update_macro_targets
}

set macro_offsets {}
dict for {name target} $macro_targets {
  lassign $target sta_pin arrival root
  lappend macro_offsets [format "%-30s %6.1f ps from its target arrival of %.1f ps, fed from %s" $name \
    [expr {[get_property $sta_pin arrival_max_rise] - $arrival}] $arrival \
    [[[[$block findInst ${name}_clock_buffer] findITerm A] getNet] getName]]
}
foreach line $macro_offsets {
  utl::info FLW 52 $line
}

# CLOCK GATE BRANCHES
# The tree builder hangs each clock gate on a leaf like a register, so the
# registers behind the gate's own subtree came about 100 ps after the free
# ones, and the port registers among them broke the port skew. Each gate
# whose registers are late against the free registers' mean arrival is fed
# from an earlier driver of the tree, the nearest that brings them there,
# and a gate whose registers are early takes delay buffers ahead of it.
proc core_clock_root {} {
  set port [get_full_name [lindex [get_property [get_clocks clk_core] sources] 0]]
  return [[[ord::get_db_block] findBTerm $port] getNet]
}

proc tree_register_pins {root} {
  set pins {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]
          && ![[$inst getMaster] isBlock]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc tree_drivers {root} {
  set drivers {}
  foreach net [tree_nets $root] {
    # A partition's feed serves the partition alone.
    if {[feed_net $net]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend drivers [list $net [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise] $x $y]
      }
    }
  }
  return $drivers
}

if {$cts_gate_branches} {
  set root [core_clock_root]
  set target [group_arrival [tree_register_pins $root]]
  set gate_lines {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set clock_iterm [$gate findITerm CLK]
    set gated_pins [tree_register_pins [[$gate findITerm GCLK] getNet]]
    if {[llength $gated_pins] == 0 || [lsearch -exact [tree_nets $root] [$clock_iterm getNet]] < 0} continue
    set before [group_arrival $gated_pins]
    set original [$clock_iterm getNet]
    lassign [$gate getLocation] gate_x gate_y

    if {$before > $target + $cts_balance_tolerance_ps} {
      set gate_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
      set best [list $before $original]
      foreach room {0 10 20 40 80} {
        set feed ""
        foreach driver [tree_drivers $root] {
          lassign $driver driver_net arrival x y
          set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
          if {$arrival <= $gate_arrival - ($before - $target) - $room && ($feed eq "" || $distance < $feed_distance)} {
            set feed $driver_net
            set feed_distance $distance
          }
        }
        if {$feed eq ""} continue
        $clock_iterm disconnect
        $clock_iterm connect $feed
        estimate_parasitics -placement
        set arrival [group_arrival $gated_pins]
        if {$arrival < [lindex $best 0] && $arrival >= $target - 40} {
          set best [list $arrival $feed]
        }
        if {abs($arrival - $target) <= $cts_balance_tolerance_ps} break
      }
      $clock_iterm disconnect
      $clock_iterm connect [lindex $best 1]
      estimate_parasitics -placement
    }

    set chain 0
    while {[group_arrival $gated_pins] < $target - $cts_balance_tolerance_ps && $chain < 12} {
      insert_clock_buffer [$clock_iterm getNet] [list $clock_iterm] $cts_balance_buffer [$gate getName]_delay_[incr chain] \
        [spread_location $gate $chain]
      estimate_parasitics -placement
    }
    lappend gate_lines [format "%-40s %3d registers from %.1f to %.1f ps, target %.1f ps" [$gate getName] \
      [llength $gated_pins] $before [group_arrival $gated_pins] $target]
  }
  foreach line $gate_lines {
    utl::info FLW 58 $line
  }
}

# PORT REGISTER BRANCHES
# The tree builder hung the store's port registers on wire-heavy leaves
# about 60 ps after the mean arrival, so every input took hold buffers.
# Port registers whose clock comes from the tree (not from a clock gate) are
# taken off their leaves in groups of up to 16 within 20 um. Each group
# gets a leaf buffer of its own at the group, fed from the nearest driver
# on the tree that is early enough, and delay buffers at the group bring
# it to its clock's mean register arrival.
if {$cts_port_register_branches} {
  set clock_root [[core_clock_root] getName]
  set core_tree {}
  foreach net [tree_nets [$block findNet $clock_root]] {
    dict set core_tree [$net getName] 1
  }
  # Port registers as the budgets see them: every register that a port
  # reaches or that reaches a port, however many gates lie between.
  set port_cells {}
  foreach port [all_inputs -no_clocks] {
    if {[string match scan_* [get_full_name $port]] || [get_full_name $port] eq "test_mode"} continue
    foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
      dict set port_cells [get_full_name $cell] $cell
    }
  }
  foreach port [all_outputs] {
    if {[string match scan_* [get_full_name $port]]} continue
    foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
      dict set port_cells [get_full_name $cell] $cell
    }
  }
  set port_flops {}
  foreach cell [dict values $port_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
    if {![dict exists $core_tree [[$clock_iterm getNet] getName]]} continue
    set driver_master ""
    foreach iterm [[$clock_iterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_master [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[string match BUF* $driver_master]} {
      dict set port_flops [$inst getName] $inst
    }
  }

  # Groups in order along x, then y, each seeded by the first flop left.
  set group_reach [ord::microns_to_dbu 20.0]
  set remaining [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ax != $bx ? $ax - $bx : $ay - $by}
  }}} [dict values $port_flops]]
  set groups {}
  while {[llength $remaining] > 0} {
    set seed [lindex $remaining 0]
    lassign [$seed getLocation] sx sy
    set near {}
    set far {}
    foreach inst $remaining {
      lassign [$inst getLocation] x y
      if {[llength $near] < 16 && abs($x - $sx) + abs($y - $sy) <= $group_reach} {
        lappend near $inst
      } else {
        lappend far $inst
      }
    }
    lappend groups $near
    set remaining $far
  }

  # Every group is handled in one pass a step, since each estimate of the
  # parasitics costs a whole timing update: one group at a time took 40
  # minutes at the store.
  # The target lies cts_port_target_offset_ps after the mean arrival. An
  # input register captures on its early arrival against a reference taken
  # late, so with the derate on both sides its setup and hold window sits a
  # few ps after the mean, not at it (see the port budget in the clock tree
  # section of the specification).
  set target [expr {[mean_register_latency clk_core] + $cts_port_target_offset_ps}]
  set drivers {}
  foreach net [tree_nets [$block findNet $clock_root]] {
    # A macro's own clock net and its delay chain serve their macro only: a
    # group fed from a bank's clock buffer took that bank's advance and its
    # scan inputs missed hold.
    set macro_net [macro_net $net]
    if {$macro_net} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend drivers [list $net [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise] $x $y]
      }
    }
  }

  set branches {}
  set old_nets {}
  set group_index 0
  foreach group $groups {
    set name port_clock_[incr group_index]
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set center [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cts_buffers 0]] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach inst $group {
      set clock_iterm [$inst findITerm CLK]
      dict set old_nets [[$clock_iterm getNet] getName] 1
      $clock_iterm disconnect
      $clock_iterm connect $net
    }
    $buffer setLocation {*}$center
    $buffer setPlacementStatus PLACED
    dict set branches $name [list $buffer $center [lmap inst $group {get_pins [$inst getName]/CLK}]]
  }

  # Feeds: the nearest driver that leaves a given room before the target,
  # the room growing for the groups that are still late.
  proc feed_branch {buffer center room drivers old_nets target} {
    set feed ""
    foreach driver $drivers {
      lassign $driver driver_net arrival x y
      if {[dict exists $old_nets [$driver_net getName]]} continue
      set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
      if {$arrival <= $target - $room && ($feed eq "" || $distance < $feed_distance)} {
        set feed $driver_net
        set feed_distance $distance
      }
    }
    if {$feed ne ""} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $feed
    }
  }
  set late [dict keys $branches]
  foreach room {30 50 80 120 200} {
    foreach name $late {
      lassign [dict get $branches $name] buffer center
      feed_branch $buffer $center $room $drivers $old_nets $target
    }
    estimate_parasitics -placement
    set late [lmap name $late {
      expr {[group_arrival [lindex [dict get $branches $name] 2]] > $target + $cts_balance_tolerance_ps ? $name : [continue]}
    }]
    if {[llength $late] == 0} break
  }
  foreach name $late {
    utl::warn FLW 56 "$name finds no driver early enough for its target of [format %.1f $target] ps"
  }

  # Delay buffers, one a step for every group still early.
  for {set chain 1} {$chain <= 12} {incr chain} {
    set early [lmap name [dict keys $branches] {
      expr {[group_arrival [lindex [dict get $branches $name] 2]] < $target - $cts_balance_tolerance_ps ? $name : [continue]}
    }]
    if {[llength $early] == 0} break
    foreach name $early {
      set buffer [lindex [dict get $branches $name] 0]
      set input [$buffer findITerm A]
      insert_clock_buffer [$input getNet] [list $input] $cts_balance_buffer ${name}_delay_$chain \
        [spread_location $buffer $chain]
    }
    estimate_parasitics -placement
  }

  # Leaves that lost all their registers go at the end of the stage, with
  # the drivers left idle: deleted ahead of the repairs, their pins stayed
  # in the timing graph, and repair_design stopped (ORD-2018).
  set idle_clock_nets [dict keys $old_nets]
  set port_arrivals [lsort -real [lmap name [dict keys $branches] {group_arrival [lindex [dict get $branches $name] 2]}]]
  utl::info FLW 57 [format "%d port register groups from %.1f to %.1f ps against a mean arrival of %.1f ps and a target of %.1f ps" \
    [llength $port_arrivals] [lindex $port_arrivals 0] [lindex $port_arrivals end] [mean_register_latency clk_core] $target]
}

# CLOCK BALANCE
# A clock with few registers gets a short tree. Buffers at its root bring
# its registers to the mean insertion delay of the clock that it crosses
# with, so that both sides of a crossing see one clock edge.
foreach {clock reference} $cts_balanced_clocks {
  set target [mean_register_latency $reference]
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set root [[[$block findBTerm $port] getNet] getName]
  for {set step 0} {$step < 40} {incr step} {
    set latency [mean_register_latency $clock]
    if {$target - $latency < $cts_balance_tolerance_ps} {
      break
    }
    set net [$block findNet $root]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}
    }] ""]
    insert_clock_buffer $net $loads $cts_balance_buffer ${clock}_balance_$step
    estimate_parasitics -placement
  }
  utl::info FLW 53 [format "%s registers at %.1f ps after %d buffers, %s registers at %.1f ps" \
    $clock [mean_register_latency $clock] $step $reference $target]
}

# Long clock nets that the branches left are listed.
if {[info exists cts_max_clock_span_um]} {
  set long_nets {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] dx dy
    set span 0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set span [expr {max($span, abs($x - $dx) + abs($y - $dy))}]
    }
    if {$span > [ord::microns_to_dbu $cts_max_clock_span_um]} {
      lappend long_nets [format "%s %.0f um" [$net getName] [ord::dbu_to_microns $span]]
    }
  }
  utl::info FLW 80 "[llength $long_nets] clock nets span more than $cts_max_clock_span_um um: $long_nets"
}

# ELECTRICAL REPAIR
# Scan enable was constant under case analysis until now, so its fanout gets
# its buffers here. The supply connections of the new clock buffers leave
# stale parasitics, which stop the repair (EST-0104) unless estimated again.
global_connect
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_utilization 80

# The steps above edited the tree, so the SDC is read again on the
# estimated tree (see read_constraints).
read_constraints 0
unset_case_analysis [get_ports scan_en]
set before [concat [timing_summary] [port_register_clocks]]

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_utilization 80

# Hold buffers go on the loads that miss hold alone, so a driver whose other
# loads still miss setup must not stop them.
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations -max_buffer_percent 20 -max_utilization 80

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# REPORT
estimate_parasitics -placement
write_report $out_dir/reports/cts.txt [concat \
  [list "before repair"] $before [list "after repair"] \
  [timing_summary] [port_register_clocks] [cell_summary]]
report_clock_latency > $out_dir/reports/cts_clock_latency.txt
report_checks -path_delay max -scenes SS -group_path_count 5 > $out_dir/reports/cts_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 5 >> $out_dir/reports/cts_paths.txt

if {[info exists idle_clock_nets]} {
  foreach name $idle_clock_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_idle_clock_net $net
    }
  }
}
write_db $out_dir/cts.odb
