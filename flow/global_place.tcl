source flow/load.tcl
source flow/scan.tcl
source flow/ports.tcl
open_checkpoint pdn
read_constraints
set_dont_use $dont_use_cells

# SCAN FLOPS
swap_scan_flops

# PORT REGISTERS
# A partition's input keeps 100 ps of the cycle, in which an RVT scan flop's
# setup alone takes up to 60 ps at the slow corner, so input registers are
# LVT.
set port_cells {}
if {[info exists port_register_reach_um]} {
  set port_cells [place_port_registers]
  dict for {name cone} [port_registers] {
    if {[[[ord::get_db_block] findBTerm $name] getIoType] ne "INPUT"} continue
    foreach inst [lindex $cone 0] {
      set master [[$inst getMaster] getName]
      if {[regsub {_R$} $master _L lvt_master]} {
        $inst swapMaster [[ord::get_db] findMaster $lvt_master]
      }
    }
  }
}

# GLOBAL PLACEMENT
set gate_cells {}
if {[info exists place_gate_clock_advance_ps]} {
  set gate_moves [model_clock_gates $place_gate_clock_advance_ps FIRM]
  utl::info FLW 111 "[llength $gate_moves] clock gates placed at their registers: $gate_moves"
  set gate_cells [lmap move $gate_moves {lindex $move 0}]
}

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
foreach name [concat $port_cells $gate_cells] {
  [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
}

# SCAN CHAINS
set chain_report [stitch_scan_chains $scan_chains]
repair_tie_fanout -separation 2 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -separation 2 [get_lib_pins */$tie_high_cell/H]
global_connect

# CHECKS
check_constraints
check_supplies

# REPORT
estimate_parasitics -placement
set report [open $out_dir/reports/global_place.txt w]
puts $report "scan chains"
foreach line $chain_report {
  puts $report "  $line"
}
puts $report "worst slack     [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "total negative  [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
close $report

write_db $out_dir/global_place.odb
