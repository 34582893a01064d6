# OUTLINE
# The outline is a 2:1 box of H by 2H whose northeast quarter is the notch.
# The west half holds CP0 and CP1 side by side above the store, with the main
# channel between them. The lower east quarter holds CP2 and CP3 beside the
# store. A west strip takes the read-data slice by the rd_ pins, and a south
# strip takes the output stage and the control registers.
#
#   H >= west strip + max(store width, 2 CP widths + channel) + channel
#   H / 2 >= south strip + max(store height, CP height) + channel
#   H / 2 >= CP height + channel
#   2H >= west strip + store width + 2 CP widths + 3 channels
#
# With CP at about 83 um square and the store about 200 um by 85 um, the
# lower half binds and H comes to about 2 x (16 + 86 + 12), some 230 um.
set site_width 0.054
set row_height 0.270
set channel_um 11.88
set west_strip_um 11.88
set south_strip_um 16.2
set macro_halo_um 2.0

set cp_master [[ord::get_db] findMaster check_proc]
set store_master [[ord::get_db] findMaster symbol_store]
set cp_width [ord::dbu_to_microns [$cp_master getWidth]]
set cp_height [ord::dbu_to_microns [$cp_master getHeight]]
set store_width [ord::dbu_to_microns [$store_master getWidth]]
set store_height [ord::dbu_to_microns [$store_master getHeight]]

set west_width [expr {$west_strip_um + max($store_width, 2 * $cp_width + $channel_um) + $channel_um}]
set lower_height [expr {$south_strip_um + max($store_height, $cp_height) + $channel_um}]
set upper_height [expr {$cp_height + $channel_um}]
set east_width [expr {2 * $cp_width + 2 * $channel_um}]
set half [expr {max($west_width, $east_width, 2 * $lower_height, 2 * $upper_height) / 2}]
set half [expr {ceil($half / $row_height) * $row_height}]
set die_height [expr {2 * $half}]
set die_width [expr {4 * $half}]
utl::info FLW 30 [format "H is %.2f um: west half %.1f, east half %.1f, lower half %.1f, upper half %.1f" \
  $die_height $west_width $east_width [expr {2 * $lower_height}] [expr {2 * $upper_height}]]

set core_x [expr {ceil($core_margin_um / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin_um / $row_height) * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# NOTCH
# The northeast quarter holds the code's encoder: no rows, cells, wires or
# pins of this block there. The row below the notch stops at it too, so that
# no rail runs along the notch's edge.
set notch [list [expr {$die_width / 2}] [expr {$die_height / 2}] $die_width $die_height]
set block [ord::get_db_block]
foreach row [$block getRows] {
  if {[ord::dbu_to_microns [[$row getBBox] yMax]] >= [lindex $notch 1] - 1e-6} {
    set name [$row getName]
    set site_object [$row getSite]
    set origin [$row getOrigin]
    set orientation [$row getOrient]
    set sites [expr {int(round(([lindex $notch 0] - $core_x) / $site_width))}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_object {*}$origin $orientation HORIZONTAL $sites [ord::microns_to_dbu $site_width]
  }
}
create_blockage -region $notch

# The block owns M1 to M7 only. An obstruction on M8 or above would reach the
# abstract and keep the chip's straps off the notch.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
    odb::dbObstruction_create $block $layer {*}[lmap value $notch {ord::microns_to_dbu $value}]
  }
}

# PARTITIONS
# CP0 and CP1 face the main channel with their south-edge pins, CP2 is
# mirrored so that its pins face the channel across the inner corner, and
# CP3 faces the south strip.
set store_x [expr {ceil($west_strip_um / $site_width) * $site_width}]
set store_y [expr {ceil($south_strip_um / $row_height) * $row_height}]
set upper_y [expr {$store_y + ceil(($store_height + $channel_um) / $row_height) * $row_height}]
set cp_step [expr {ceil(($cp_width + $channel_um) / $site_width) * $site_width}]
set east_x [expr {$store_x + ceil(($store_width + $channel_um) / $site_width) * $site_width}]
set placements [list \
  symbol_store 0 [list $store_x $store_y] R0 \
  check_proc 0 [list $store_x $upper_y] R0 \
  check_proc 1 [list [expr {$store_x + $cp_step}] $upper_y] R0 \
  check_proc 2 [list $east_x $store_y] MX \
  check_proc 3 [list [expr {$east_x + $cp_step}] $store_y] R0]
set instances {}
foreach cell [get_cells -filter "ref_name == check_proc || ref_name == symbol_store" *] {
  dict lappend instances [get_property $cell ref_name] [[sta::sta_to_db_inst $cell] getName]
}
set placed {}
foreach {master index location orientation} $placements {
  set name [lindex [lsort [dict get $instances $master]] $index]
  place_macro -macro_name $name -location $location -orientation $orientation
  lappend placed $name
}
lassign $placed store cp0 cp1 cp2 cp3

# PINS
# Read data enters on the west edge, its handshake nearest the store's load
# pins. A chain's scan output leaves a partition some 220 ps into the cycle,
# behind the partition's own clock tree, and meets a 360 ps output delay, so
# each chain's ports stand right below the partition's scan pins or, where
# these face away from the south edge, at the foot of the strip or channel
# that leads round the store to them.
proc box_um {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# The ports wired to some of a partition's chains, and the span of its pins.
proc chain_pins {name chains} {
  set ports {}
  set edges {}
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set pin [string map {\\ {}} [[$iterm getMTerm] getName]]
    if {![regexp {^scan_(in|out)\[(\d+)\]$} $pin -> direction chain] || $chain ni $chains} continue
    lappend ports [[lindex [[$iterm getNet] getBTerms] 0] getName]
    set box [$iterm getBBox]
    lappend edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
  }
  return [list [lsort -dictionary $ports] [tcl::mathfunc::min {*}$edges] [tcl::mathfunc::max {*}$edges]]
}

proc place_below {pins} {
  lassign $pins ports from to
  place_edge_pins $ports south [expr {$from - 1.0}] [expr {$to + 1.0}]
  return [list [expr {$from - 1.0}] [expr {$to + 1.0}]]
}

# rd_valid reaches the input stage's main clock gate, which the tree puts
# among the rd_data registers, and its enable path is the tightest of the
# read port (the gate is clocked some 200 ps ahead of the registers). With
# the handshake pins at the south end of the span, 54 um from the middle of
# the data pins, that path missed setup by 40.8 ps; they now stand in the
# middle of the data pins.
set read_data_pins [prefix_pins {rd_data}]
set read_half [expr {[llength $read_data_pins] / 2}]
place_edge_pins [concat [lrange $read_data_pins 0 [expr {$read_half - 1}]] {rd_ready rd_valid rd_last} \
  [lrange $read_data_pins $read_half end]] west 2.0 [expr {$die_height / 2 - 2.0}]

# South edge, west to east
set store_east [lindex [box_um $store] 2]
set cp2_west [lindex [box_um $cp2] 0]
set cp2_east [lindex [box_um $cp2] 2]
set cp3_west [lindex [box_um $cp3] 0]
place_edge_pins [lindex [chain_pins $cp0 {0 1}] 0] south $core_x [expr {$store_x - $macro_halo_um}]
lassign [place_below [chain_pins $store 0]] store_chain_west
place_below [chain_pins $store 1]
place_edge_pins [concat {scan_in[10] scan_out[10]} [prefix_pins {m_axis_}]] south $store_x $store_chain_west
place_edge_pins [concat [lindex [chain_pins $cp1 {0 1}] 0] [prefix_pins {clk ctrl_clk rst_n ctrl_rst_n scan_en test_mode}]] \
  south $store_east $cp2_west
place_edge_pins [lindex [chain_pins $cp2 {0 1}] 0] south $cp2_east $cp3_west
set cp3_chains_east [lindex [place_below [chain_pins $cp3 {0 1}]] 1]

# The control port has its write buses, then the handshakes, whose readies
# share their registers, then its read buses. Each write strobe stands
# beside its byte lane, whose registers it shares.
set control_pins [prefix_pins {s_axil_awaddr}]
for {set byte 0} {$byte < 4} {incr byte} {
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend control_pins "s_axil_wdata\[$bit\]"
  }
  lappend control_pins "s_axil_wstrb\[$byte\]"
}
lappend control_pins {*}[prefix_pins {s_axil_awvalid s_axil_wvalid s_axil_awready s_axil_wready s_axil_arready
  s_axil_arvalid s_axil_bready s_axil_bvalid s_axil_bresp s_axil_rready s_axil_rvalid s_axil_rresp
  s_axil_araddr s_axil_rdata}]
place_edge_pins [concat {scan_in[11] scan_out[11]} $control_pins] south $cp3_chains_east [expr {$die_width - $core_x}]

# The clock ports are marked as clocks, which keeps them out of the search
# for port registers.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    [[ord::get_db_block] findBTerm [get_full_name $source]] setSigType CLOCK
  }
}
