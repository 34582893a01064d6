source flow/load.tcl
source flow/report.tcl
source flow/vt_swap.tcl
set_thread_count $::env(ECO_THREADS)
set out_dir build/${level}_b
set route_mode $::env(ROUTE_MODE)

read_db $out_dir/placed.odb
read_corner_libraries {SS FF}
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set ::clock_tree_built 1
read_constraints
source $out_dir/placed_state.tcl
set block [ord::get_db_block]
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# DETAILED ROUTE
# The route is incremental: only the patch's nets and the nets of moved
# cells keep no wires. On the top, a few untouched two-pin nets (a tie next
# to its flop) came out of the incremental global route with guides that
# miss a pin (DRT-0222); those nets lose their wires, are routed globally
# again, and the route runs once more.
#
# The incremental route can also stop on a pin without an access point
# (DRT-1231), as the top's revision A ECO stage did in every build: a kept
# wire brings the pin into a worker whose box holds none of the access
# points computed afresh for its cell (flow/eco.tcl). The session then
# ends with exit code 3, and make starts a new one with ROUTE_MODE=full,
# in which every signal wire is taken off, the guides stay, and the whole
# level is routed from its guides. In the session that had stopped, the
# top's full route stayed at 307 markers from its fourth pass to its
# twelfth, all in the bottom 20 um of the die that the stopped pass had
# worked on, and three more routes of the markers' nets left the same 307;
# the ECO stage's full route of revision A, in a session without a stopped
# route, ends clean.
#
# Nets at markers left after the route are routed once more, up to three
# times, each off the tree's rule of double spacing, as in the ECO stage.
# The router runs at global level, because inside a proc its own script
# misses its variables.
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

if {$route_mode eq "full"} {
  utl::warn FLW 100 "[unroute_all] nets lose their wires for a full detailed route"
} elseif {$route_mode ne "incremental"} {
  utl::error FLW 110 "ROUTE_MODE is incremental or full, not $route_mode"
}
set unguided_retries 0
set marker_retries 0
while {1} {
  utl::teeStringBegin
  set route_failed [catch {detailed_route -output_drc $out_dir/reports/eco_b_drc.rpt \
    -droute_end_iter $eco_route_iterations -verbose 1} route_error]
  set route_messages [utl::teeStringEnd]
  if {$route_failed} {
    set unguided {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) is not visited by any guide} $route_messages] {
      lappend unguided $pin
    }
    if {[llength $unguided] > 0 && [incr unguided_retries] <= 1} {
      utl::info FLW 88 "[llength $unguided] pins without guides: $unguided"
      global_route -start_incremental
      foreach pin $unguided {
        set slash [string last / $pin]
        set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        $iterm disconnect
        $iterm connect $net
      }
      global_route -end_incremental
      continue
    }
    if {$route_mode eq "incremental" && [regexp {Pin (\S+) does not have access point} $route_messages -> blocked]} {
      utl::warn FLW 109 "$blocked had no access point; the route starts again in a new session, from every net's guides"
      exit 3
    }
    utl::error FLW 87 "detailed routing failed: $route_error"
  }
  set nets [marker_nets $out_dir/reports/eco_b_drc.rpt]
  if {[llength $nets] == 0 || [incr marker_retries] > 3} break
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  utl::warn FLW 101 "[llength $nets] nets at the route's markers are routed again: $nets"
}
set drc_file [open $out_dir/reports/eco_b_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file

# ROUTED DATABASE
# The database and DEF are written ahead of extraction, which drops the
# detailed router's patches. The finish stage's script (flow/finish.tcl)
# makes the swaps below on this database and writes the final one.
global_connect
check_supplies
write_db $out_dir/eco.odb

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/eco.spef
}
read_constraints 0

# HOLD ON THE ROUTED WIRES
# The ECO repairs hold on placement estimates of the patch's nets. On the
# extracted routes of the seventh release run, revision B's top missed hold
# by 1.6 ps at FF from request_index[0] into read_data[5], through four LVT
# gates of the patched cone, with no cell of the 300 left to spend on a
# buffer. Cells on paths that miss hold therefore take a higher threshold
# voltage of their own size (flow/vt_swap.tcl), which adds no cell and
# keeps every wire; the registers keep theirs.
if {![info exists eco_vt_margin_ps]} {
  set eco_vt_margin_ps 4.0
}
set eco_vt_keep_registers 1
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
read_port_reference FF
vt_swap_on_routes hold FF
read_port_reference SS
vt_swap_on_routes hold SS
read_port_reference ""
set swap_file [open $out_dir/eco_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters_before [$inst getName]] ne $master} {
    puts $swap_file [list [$inst getName] $master]
  }
}
close $swap_file
read_constraints 0

# REPORT
write_report $out_dir/reports/eco_b.txt [concat \
  [list "revision A, extracted"] $before \
  [list [format "cells added     %d" $cells_added] [format "cells removed   %d" $cells_removed] \
        [format "registers renamed %d" $registers_renamed] [format "nets routed again %d" $nets_routed] \
        "revision B, extracted"] \
  [timing_summary] [port_register_clocks] [cell_summary] [list [format "DRC markers     %d" $drc_count]]]
report_checks -path_delay max -scenes SS -group_path_count 5 > $out_dir/reports/eco_b_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 5 >> $out_dir/reports/eco_b_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/eco_b_electrical.txt
