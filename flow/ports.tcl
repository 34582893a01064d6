# PORT REGISTERS
# A port's register is the flop that its pin reaches through combinational
# cells, together with those cells. Clock, scan enable and the scan chains'
# own pins are left out, and so is a port whose cone is larger than a few
# gates, which is reported instead.
set port_cone_limit 8

proc port_cone {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set cells {}
  set flops {}
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets] && [llength $cells] <= $::port_cone_limit} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        lappend flops $inst
        continue
      }
      lappend cells $inst
      foreach other [$inst getITerms] {
        if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [list [lsort -unique $flops] [lsort -unique $cells]]
}

proc port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || $name in {clk scan_en}} continue
    set cone [port_cone $bterm]
    if {[llength [lindex $cone 1]] > $::port_cone_limit} {
      utl::warn FLW 26 "$name passes more than $::port_cone_limit cells before its register"
      continue
    }
    dict set found $name $cone
  }
  return $found
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PLACEMENT AT THE PINS
# Each register and its cells are packed against the core edge nearest their
# pin, in pin order, each cell into the row or column slot that keeps it
# nearest to the pin. They stay fixed through global placement, so that the
# logic behind them is placed towards them.
proc place_port_registers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows [expr {[$core dy] / $row_height}]
  set depth_slots 12
  set end_cap [[[ord::get_db] findMaster $::tap_cell] getWidth]

  set by_edge {}
  set placed {}
  dict for {name cone} [port_registers] {
    lassign [pin_center [$block findBTerm $name]] x y
    set edges [list \
      west [expr {$x - [$core xMin]}] east [expr {[$core xMax] - $x}] \
      south [expr {$y - [$core yMin]}] north [expr {[$core yMax] - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    foreach inst [concat {*}$cone] {
      if {[dict exists $placed [$inst getName]]} continue
      dict set placed [$inst getName] 1
      dict lappend by_edge $edge [list $inst $x $y]
    }
  }

  dict for {edge entries} $by_edge {
    set along [expr {$edge in {north south} ? 1 : 2}]
    set cursors {}
    foreach entry [lsort -integer -index $along $entries] {
      lassign $entry inst x y
      set width [[$inst getMaster] getWidth]
      set best ""
      if {$edge in {north south}} {
        # Rows counted from the edge, each filled from the west.
        for {set slot 0} {$slot < $depth_slots} {incr slot} {
          set cursor [expr {[dict exists $cursors $slot] ? [dict get $cursors $slot] : [$core xMin] + $end_cap}]
          set left [expr {max($cursor, min($x - $width / 2, [$core xMax] - $width))}]
          set left [expr {[$core xMin] + (($left - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
          set cost [expr {abs($left + $width / 2 - $x) + $slot * $row_height}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $slot $left]
          }
        }
        lassign $best cost slot left
        dict set cursors $slot [expr {$left + $width}]
        set row [expr {$edge eq "south" ? $slot : $rows - 1 - $slot}]
        set location [list $left [expr {[$core yMin] + $row * $row_height}]]
      } else {
        # Rows near the pin, each filled from the edge inwards.
        set pin_row [expr {max(0, min($rows - 1, ($y - [$core yMin]) / $row_height))}]
        for {set row [expr {max(0, $pin_row - $depth_slots)}]} {$row <= min($rows - 1, $pin_row + $depth_slots)} {incr row} {
          set cursor [expr {[dict exists $cursors $row] ? [dict get $cursors $row] : $end_cap}]
          set cost [expr {abs($row - $pin_row) * $row_height + $cursor}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $cursor]
          }
        }
        lassign $best cost row cursor
        dict set cursors $row [expr {$cursor + (($width + $site_width - 1) / $site_width) * $site_width}]
        set left [expr {$edge eq "west" ? [$core xMin] + $cursor : [$core xMax] - $cursor - $width}]
        set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
        set location [list $left [expr {[$core yMin] + $row * $row_height}]]
      }
      $inst setLocation {*}$location
      $inst setPlacementStatus FIRM
    }
  }
  utl::info FLW 25 "[dict size $placed] port register cells placed at their pins"
  return [dict keys $placed]
}

# The farthest register from its pin, as {microns port}.
proc farthest_port_register {} {
  set block [ord::get_db_block]
  set worst {0.0 none}
  dict for {name cone} [port_registers] {
    lassign [pin_center [$block findBTerm $name]] x y
    foreach inst [lindex $cone 0] {
      set box [$inst getBBox]
      set distance [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
      if {$distance > [lindex $worst 0]} {
        set worst [list $distance $name]
      }
    }
  }
  return $worst
}

# CLOCK GATES BEFORE THE TREE
# The tree builder moves each clock gate to the middle of its registers, and
# the gate's clock arrives ahead of theirs by the gate's own subtree: on the
# top's first one-thread placement the input stage's main gate was clocked
# at 296 ps against its registers' 499 ps at SS, 80 um from where placement
# had put it. Before the tree the clock is ideal, so placement and its
# repair saw the gate's enable path from rd_valid with time to spare, and
# after the tree it missed setup by 58 ps. Each gate whose registers are
# already placed therefore goes where the tree will put it, and the clock
# pin of every gate takes the advance as an ideal latency, so that
# timing-driven placement and repair see the enable paths as the tree will
# leave them. It returns the gates that moved, each with its distance.
proc model_clock_gates {advance_ps status} {
  set block [ord::get_db_block]
  set lines {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set_clock_latency [expr {-$advance_ps}] [get_pins [$gate getName]/CLK]
    set sum_x 0
    set sum_y 0
    set count 0
    set all_placed 1
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $gate || ![$iterm isInputSignal]} continue
      if {![$inst isPlaced]} {
        set all_placed 0
        break
      }
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    if {!$all_placed || $count == 0} continue
    lassign [$gate getLocation] old_x old_y
    set x [expr {$sum_x / $count - [[$gate getMaster] getWidth] / 2}]
    set y [expr {$sum_y / $count - [[$gate getMaster] getHeight] / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus $status
    lappend lines [list [$gate getName] [format "%.1f um" [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]]]
  }
  return $lines
}
