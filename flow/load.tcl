set level $::env(LEVEL)
set out_dir build/$level
source flow/platform.tcl
source flow/$level/settings.tcl
set_thread_count 6
suppress_message STA 1212

# PARTITION VIEWS
set partition_lefs {}
set partition_libs {}
foreach partition [expr {[info exists partitions] ? $partitions : {}}] {
  lappend partition_lefs build/$partition/views/$partition.lef
  lappend partition_libs build/$partition/views/${partition}_SS.lib
}

proc read_libraries {} {
  global sram_lib partition_libs
  foreach lib [kit_libs SS {R L SL}] {
    read_liberty $lib
  }
  read_liberty $sram_lib
  foreach lib $partition_libs {
    read_liberty $lib
  }
}

# CORNERS
# The slow corner (SS) times setup and the fast one (FF) hold; the register
# file has a typical view only, which serves both. A partition brings its own
# view of each corner.
proc read_corner_libraries {corners} {
  global sram_lib
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_libs $corner {R L SL}] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
    foreach partition [expr {[info exists ::partitions] ? $::partitions : {}}] {
      read_liberty -corner $corner build/$partition/views/${partition}_$corner.lib
    }
  }
}

proc read_physical_views {} {
  global tech_lef cell_lefs sram_lef partition_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [list $sram_lef] $partition_lefs] {
    read_lef $lef
  }
}

proc open_checkpoint {stage} {
  global out_dir top_routing_layer
  read_db $out_dir/$stage.odb
  read_libraries
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
}

# CONSTRAINTS
# A constraint that matches nothing and an endpoint that no constraint
# reaches both stop the flow, so that CI catches them before placement.
#
# Port delays count from the register nearest the mean clock arrival
# (at_mean_arrival in the SDC), which is chosen from the arrivals that the
# timer gives when the SDC is read, as sign-off chooses it on the final
# tree. A stage therefore reads the SDC once its wires' parasitics are
# loaded, and again after it edits the clock. Read ahead of the extracted
# wires, the store's ECO stage took a register 40 ps (SS) from the one that
# those wires gave, read its fix_data inputs 30 ps short of hold at SS where
# the wires gave 7.8 ps, and bought two hold buffers (76 ps at SS) on each.
# A second read replaces each port's delay and its reference. wire_rc 0
# keeps the stage's wire settings.
proc read_constraints {{wire_rc 1}} {
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set sdc_messages [utl::teeStringEnd]
  if {[regexp {WARNING|ERROR} $sdc_messages]} {
    utl::error FLW 1 "$::env(SDC) names objects that do not exist"
  }
  if {$wire_rc} {
    source $::platform_dir/setRC.tcl
  }
}

# Sign-off loads one corner at a time and takes the register nearest that
# corner's mean arrival as the port delays' reference. With SS and FF
# loaded, at_mean_arrival takes one register for both, nearest both means,
# which the store's ECO stage of the seventh release run read 3 ps short of
# sign-off's input setup at SS (-3.2 against -6.1 ps). OpenSTA keeps one
# reference register for a port's delays of one clock edge, so the corners
# cannot each have their own in one reading of the SDC. A stage that
# decides on one corner's slack therefore names that corner in
# port_reference_corner and reads the SDC again, which then counts the
# port delays from the register that sign-off takes at that corner; with
# none named, the register nearest both means stands. The registers are
# ranked as at_mean_arrival ranks them, on the one corner's arrivals.
proc corner_reference {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    return ""
  }
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    lappend ranked [list [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}] \
      [sta::get_full_name $pin] $pin]
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

proc port_reference {clock} {
  if {[info exists ::port_reference_corner] && $::port_reference_corner ne ""} {
    set pin [corner_reference $clock $::port_reference_corner]
    if {$pin ne ""} {
      return [list -clock $clock -reference_pin $pin]
    }
  }
  return [at_mean_arrival $clock]
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set setup_messages [utl::teeStringEnd]
  if {[string trim $setup_messages] ne ""} {
    utl::error FLW 2 "check_setup found unconstrained or unclocked logic"
  }
}

# CORE AREA
# Hard placement blockages, such as the top's notch, are not core.
proc core_area_um2 {} {
  set core [[ord::get_db_block] getCoreArea]
  set area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
      set box [$blockage getBBox]
      set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
      set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
      if {$width > 0 && $height > 0} {
        set area [expr {$area - [ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
      }
    }
  }
  return $area
}

# SUPPLY
proc check_supplies {} {
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open_pins
      }
    }
  }
  if {$open_pins > 0} {
    utl::error FLW 3 "$open_pins supply pins are unconnected"
  }
}
