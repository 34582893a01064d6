# The top's own repair in the ECO stage, sourced by flow/eco.tcl after its
# repair_design, while incremental global routing is open.

# LONG ROUTED NETS
# repair_design sizes a net's repeaters on its Steiner estimate, and a net
# whose route goes round a partition runs longer than that. In two rebuilds
# of the top a NAND2x1 drove 200 um of routed wire to two loads, which read
# 558 ps at SS in sign-off against the 320 ps limit, after the route stage's
# cap on wire length and both repairs. A net whose extracted slew at SS
# still lies above eco_long_net_slew_ps at one of its loads gets a buffer
# halfway between its driver and its loads' centre. A buffer that lands
# over a partition goes to the nearest free row with the other new cells.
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
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] == 0} continue
    set sx 0
    set sy 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    lassign [[$driver getInst] getLocation] dx dy
    set location [list [expr {($dx + $sx / [llength $loads]) / 2}] [expr {($dy + $sy / [llength $loads]) / 2}]]
    insert_net_buffer $net $loads $eco_long_net_buffer long_net_[incr buffer_count] $location
    lappend buffered [format "%s %.1f ps" $name $slew]
  }
  utl::info FLW 99 "[llength $buffered] long nets buffered at their middle: $buffered"
}
