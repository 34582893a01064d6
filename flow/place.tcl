source flow/load.tcl
source flow/ports.tcl
open_checkpoint global_place
read_constraints
set_dont_use $dont_use_cells

# Scan flops are kept from synthesis only. Repair may size them and change
# their threshold voltage, because a register that fans out to many banks
# spends most of its path in its own clock to output.
unset_dont_use SDFH*
foreach vt {R L SL} {
  if {[lsearch $repair_vts $vt] < 0} {
    set_dont_use *_ASAP7_75t_$vt
  }
}
if {[info exists place_gate_clock_advance_ps]} {
  set gate_moves [model_clock_gates $place_gate_clock_advance_ps PLACED]
  utl::info FLW 112 "[llength $gate_moves] clock gates moved to their registers: $gate_moves"
}
estimate_parasitics -placement

# ELECTRICAL REPAIR
buffer_ports -buffer_cell $buffer_cell
repair_design -slew_margin 20 -cap_margin 20

# TIMING REPAIR
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 80

# DETAILED PLACEMENT
# The legalizer treats partial blockages as hard ones, and the cells beside
# the SRAM pins were already spread by global placement.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
optimize_mirroring

# Legalization takes some 15 ps from the tightest paths, so timing is
# repaired again on the legal placement, and the few cells that changed are
# legalized once more.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 80
detailed_placement
check_placement -verbose
global_connect

# CHECKS
check_constraints
check_supplies

# REPORT
estimate_parasitics -placement
set cells 0
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set vt_counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr vt_counts $vt
    }
  }
}
set slvt_share [expr {100.0 * [dict get $vt_counts SL] / $cells}]
if {$slvt_share > 28.0} {
  utl::error FLW 40 [format "SLVT cells are %.1f%%, over the 28%% limit" $slvt_share]
}
set core_area [core_area_um2]
set report [open $out_dir/reports/place.txt w]
puts $report [format "placed cells    %d" $cells]
puts $report [format "cell area       %.1f um2" $cell_area]
puts $report [format "taps and caps   %.1f um2" $physical_area]
puts $report [format "utilization     %.1f%%" [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}]]
dict for {vt count} $vt_counts {
  puts $report [format "%-15s %d (%.1f%%)" "${vt}VT cells" $count [expr {100.0 * $count / $cells}]]
}
puts $report "worst slack     [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "total negative  [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
if {[info exists port_register_reach_um]} {
  lassign [farthest_port_register] port_distance port
  puts $report [format "port registers  at most %.1f um from their pins (%s)" $port_distance $port]
}
close $report
report_checks -path_delay max -group_path_count 5 > $out_dir/reports/place_paths.txt

write_db $out_dir/place.odb
write_def $out_dir/place.def

if {[info exists port_register_reach_um] && $port_distance > $port_register_reach_um} {
  utl::error FLW 41 [format "the register of %s is %.1f um from its pin" $port $port_distance]
}
