source flow/load.tcl
set corner $::env(CORNER)
set source $::env(VIEW_SOURCE)
set view_dir $out_dir/views
file mkdir $view_dir

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold misses at the next level.
read_db $out_dir/$source.odb
read_corner_libraries [list $corner]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# MODEL CONSTRAINTS
# The model is timed without the SDC's driving cells and input transitions,
# which it would count into every arc, clock ports included, while the next
# level drives the pins itself.
# It is also timed without the derates. write_timing_model writes its setup
# and hold checks without them in any case, and each arc as one value that
# the next level derates again at both its early and its late factor. With
# the derates, the store's fix_data[52] read its hold check 10 ps short of
# the late capture clock, and u_cp1's fix_data[20] its clock to output 21.7
# ps above the early path, so that the top held that path by +23.4 ps at FF
# where flat timing gave -7.6 ps. The next level's SDC derates the models'
# checks (gldpc_decoder.func.sdc).
set sdc_file [open $::env(SDC)]
set sdc [read $sdc_file]
close $sdc_file
set model_sdc $out_dir/${level}_model.sdc
set model_file [open $model_sdc w]
puts $model_file [regsub -all -line {^\s*(set_driving_cell|set_input_transition|set_timing_derate)\s.*$} $sdc ""]
close $model_file

if {$source eq "place"} {
  # Without a tree the model's clock pin carries every register's load and a
  # clock path of over 2 ns. A tree built in this session alone, and not
  # saved, gives the next level a likely insertion delay until the routed
  # views exist.
  read_sdc $model_sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $cts_wire_layer
  clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -dont_use_dummy_load
  set ::clock_tree_built 1
  read_sdc $model_sdc
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $model_sdc
  read_spef $out_dir/final.spef
}
report_clock_latency > $out_dir/reports/views_${corner}_clock_latency.txt

# TIMING MODEL
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib

# The model names bus bits with escaped brackets, under which the next level
# finds neither the abstract's pins nor the netlist's bus ports.
set model_file [open $view_dir/${level}_$corner.lib]
set model [string map {"\\\[" "\[" "\\\]" "\]"} [read $model_file]]
close $model_file
set model_file [open $view_dir/${level}_$corner.lib w]
puts -nonewline $model_file $model
close $model_file

# SUPPLY PINS
# The next level's drop analysis draws a block's current at the middle of
# each of its supply pin shapes. A whole strap as one shape put all of the
# store's current 4 to 7 um of thin M6 away from the nearest M7 strap of
# the top, 43 mV in all, where the cells draw it along the strap. Each strap
# is therefore written as abutting pieces of one segment length, with the
# same metal.
proc split_supply_pins {lef_path segment_um} {
  set lef_file [open $lef_path]
  set lines [split [read $lef_file] "\n"]
  close $lef_file
  set output {}
  set supply 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set supply [expr {$pin in {VDD VSS}}]
    }
    if {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
      set start [expr {$horizontal ? $x0 : $y0}]
      set end [expr {$horizontal ? $x1 : $y1}]
      set pieces [expr {max(1, int(round(($end - $start) / $segment_um)))}]
      for {set piece 0} {$piece < $pieces} {incr piece} {
        set from [format %.3f [expr {$start + ($end - $start) * $piece / $pieces}]]
        set to [format %.3f [expr {$start + ($end - $start) * ($piece + 1) / $pieces}]]
        if {$horizontal} {
          lappend output "${indent}RECT  $from $y0 $to $y1 ;"
        } else {
          lappend output "${indent}RECT  $x0 $from $x1 $to ;"
        }
      }
      continue
    }
    lappend output $line
  }
  set lef_file [open $lef_path w]
  puts -nonewline $lef_file [join $output "\n"]
  close $lef_file
}

# ABSTRACT, NETLIST, PARASITICS AND CONSTRAINTS
# The kit has one set of extraction rules, so each corner's SPEF is the one
# extraction.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  split_supply_pins $view_dir/$level.lef $abstract_supply_segment_um
}
if {$source eq "final"} {
  file copy -force $out_dir/final.spef $view_dir/${level}_$corner.spef
  if {$corner eq "SS"} {
    file copy -force $out_dir/final.v $view_dir/$level.v
    file copy -force $out_dir/final.gds $view_dir/$level.gds
    read_sdc $::env(SDC)
    write_sdc $view_dir/$level.sdc
  }
}
