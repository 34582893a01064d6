# Clock tree edits that the tree stage and the ECO stage share.

# A buffer between a clock net and some of its loads, beside the net's
# driver, or beside the first load where a port drives the net. The buffer
# and its net take different names, which the netlist needs.
# A location given as {x y} in DBU replaces the driver's.
proc insert_clock_buffer {net loads master name {location {}}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  if {$location eq ""} {
    set location [[[lindex $loads 0] getInst] getLocation]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set location [[$iterm getInst] getLocation]
      }
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $output
}

# The insertion delay of a macro's clock pin, from its view at SS.
proc insertion_delay {master} {
  if {$master eq "fakeregfile_128x64"} {
    return $::cts_sram_advance_ps
  }
  set view [open build/$master/views/${master}_SS.lib]
  set text [read $view]
  close $view
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> delay]} {
    utl::error FLW 55 "the view of $master gives no insertion delay"
  }
  return $delay
}

# The mean late arrival of a group of clock pins.
proc group_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# A buffer taken out of a chain: its loads go to its input's net.
proc remove_clock_link {link} {
  set input [[$link findITerm A] getNet]
  set output [[$link findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $link} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $link
  odb::dbNet_destroy $output
}
