proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set top gldpc_decoder
set partitions {check_proc symbol_store}
set corners {SS FF}
set stages {place cts route finish}
set stage [setting FLAT_STAGE finish]
set latest [setting FLAT_LATEST 0]
set modes [setting FLAT_MODES {func shift}]
set sdc_dir [setting SDC_DIR constraints]
set out_dir [setting OUT_DIR build/ownchecks/flat_timing]
set path_count [setting FLAT_PATHS 10]
file mkdir $out_dir
source flow/platform.tcl

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

# SOURCES OF ONE MODE
# The parent session finds every level's netlist and parasitics and starts
# one timing session a mode, because the two modes' SDCs set one port to
# different constants and cannot share a session.
if {[info exists ::env(FLAT_MODE)]} {
  set mode $::env(FLAT_MODE)
  source $out_dir/sources.tcl

  # LIBRARIES
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_libs $corner {R L SL}] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
  }

  # NETLISTS
  foreach level [concat $partitions [list $top]] {
    read_verilog [dict get $sources $level netlist]
  }
  link_design $top
  set copies {}
  foreach partition $partitions {
    foreach cell [get_cells -filter "ref_name == $partition"] {
      set name [get_full_name $cell]
      if {![llength [get_cells -quiet $name/*]]} {
        fail "$name ($partition) linked as a black box"
      }
      dict set copies $name $partition
    }
  }
  if {[dict size $copies] != 5} {
    fail "the top holds [dict size $copies] partition copies, not 5"
  }

  # PARASITICS
  # Each copy reads its partition's parasitics under its own instance path.
  # OpenSTA starts a new set of parasitics, named after the corner, at every
  # read_spef -corner, so only the top's file is read that way and the copies'
  # files join that set by its name.
  foreach corner $corners {
    read_spef -corner $corner [dict get $sources $top spef]
    dict for {copy partition} $copies {
      read_spef -name $corner -path $copy [dict get $sources $partition spef]
    }
  }

  # A driver with loads but no parasitics would be timed on pin loads alone.
  foreach corner $corners {
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set annotation [sta::redirect_string_end]
    if {[regexp -all {Found \d+} $annotation] != 2} {
      fail "cannot read report_parasitic_annotation at $corner"
    }
    set bare {}
    foreach line [split $annotation "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        fail "report_parasitic_annotation names $name, which is not a pin"
      }
      set edges [[lindex [$pin vertices] 0] out_edge_iterator]
      if {[$edges has_next]} {
        lappend bare $name
      }
      $edges finish
    }
    if {[llength $bare]} {
      fail "[llength $bare] drivers with loads have no parasitics at $corner, such as [join [lrange $bare 0 4] {, }]"
    }
  }

  # CONSTRAINTS
  set ::clock_tree_built [dict get $sources clock_tree_built]
  read_sdc $sdc_dir/$top.$mode.sdc

  # SLACK
  set boundary [get_pins -quiet [lmap copy [dict keys $copies] {string cat $copy/*}]]
  set register_files [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]
  if {[llength $register_files] != 24} {
    fail "the design holds [llength $register_files] register files, not 24"
  }
  set result [dict create]
  foreach {check corner side} {setup SS max hold FF min} {
    set wns [expr {[sta::worst_slack_scene $corner $side] * 1e12}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $corner $side] * 1e12}]
    set crossing_slack none
    foreach path [find_timing_paths -path_delay $side -scenes $corner -through $boundary -group_path_count 1] {
      set slack [get_property $path slack]
      if {$crossing_slack eq "none" || $slack < $crossing_slack} {
        set crossing_slack $slack
      }
    }
    dict set result $check [list $wns $tns $crossing_slack]

    # Paths that start or end at a register file are timed on its typical
    # view, so their slack is reported on its own as an estimate.
    foreach direction {from to} {
      set paths [find_timing_paths -path_delay $side -scenes $corner -$direction $register_files -group_path_count 1]
      if {![llength $paths]} {
        fail "no $check path $direction a register file at $corner"
      }
      dict set result register_file $direction $check [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    }

    set report $out_dir/${mode}_${check}_$corner.rpt
    report_checks -path_delay $side -scenes $corner -group_path_count $path_count -format end > $report
    report_checks -path_delay $side -scenes $corner -group_path_count 3 -fields {input_pin slew capacitance} >> $report
    set report $out_dir/${mode}_${check}_${corner}_boundary.rpt
    report_checks -path_delay $side -scenes $corner -through $boundary -group_path_count $path_count -format end > $report
    report_checks -path_delay $side -scenes $corner -through $boundary -group_path_count 3 -fields {input_pin slew capacitance} >> $report
  }
  set file [open $out_dir/$mode.result w]
  puts $file $result
  close $file
  exit 0
}

# NETLISTS AND PARASITICS
# The finish stage leaves each level's netlist and extracted parasitics, one
# extraction for both corners because the kit has one set of rules.
# An earlier stage is read from its database, written out with parasitics
# estimated from the placement.
proc database_of {level stage} {
  return build/$level/[expr {$stage eq "finish" ? "final" : $stage}].odb
}

proc latest_stage {level} {
  set found ""
  set found_time 0
  foreach stage $::stages {
    set database [database_of $level $stage]
    if {[file exists $database] && [file mtime $database] >= $found_time} {
      set found $stage
      set found_time [file mtime $database]
    }
  }
  return $found
}

proc export_database {level stage} {
  global out_dir partitions
  set database [database_of $level $stage]
  set netlist $out_dir/$level.$stage.v
  set spef $out_dir/$level.$stage.spef
  if {[file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
    return [list $netlist $spef]
  }
  set script [open $out_dir/$level.$stage.tcl w]
  puts $script "source flow/platform.tcl
source flow/$level/settings.tcl
read_db $database
foreach lib \[kit_libs SS {R L SL}\] { read_liberty \$lib }
read_liberty \$sram_lib"
  if {$level eq $::top} {
    foreach partition $partitions {
      puts $script "read_liberty build/$partition/views/${partition}_SS.lib"
    }
  }
  puts $script "source \$platform_dir/setRC.tcl
set_wire_rc -clock -layer \$cts_wire_layer
estimate_parasitics -placement -spef_file $spef.part
write_verilog $netlist
file rename -force $spef.part $spef"
  close $script
  if {[catch {exec openroad -no_init -exit -threads 1 $out_dir/$level.$stage.tcl > $out_dir/$level.$stage.log 2>@1}]} {
    fail "writing the netlist of $database failed, see $out_dir/$level.$stage.log"
  }
  return [list $netlist $spef]
}

if {$stage ni $stages} {
  fail "FLAT_STAGE is $stage, not one of $stages"
}
set sources [dict create clock_tree_built 1]
set fallbacks {}
foreach level [concat $partitions [list $top]] {
  set level_stage $stage
  if {![file exists [database_of $level $stage]]} {
    if {!$latest} {
      fail "[database_of $level $stage] does not exist (FLAT_LATEST=1 reads the latest stage instead)"
    }
    set level_stage [latest_stage $level]
    if {$level_stage eq ""} {
      fail "$level has no database of any stage"
    }
    lappend fallbacks "$level at $level_stage"
  }
  if {[lsearch $stages $level_stage] < [lsearch $stages cts]} {
    dict set sources clock_tree_built 0
  }

  if {$level_stage eq "finish"} {
    # FLAT_BUILD_LEVEL names another finished build of a level, such as
    # revision B's ECO database.
    set build_dir [setting FLAT_BUILD_$level build/$level]
    set netlist $build_dir/final.v
    set spef $build_dir/final.spef
    if {![file exists $spef]} {
      fail "$spef does not exist"
    }
  } else {
    lassign [export_database $level $level_stage] netlist spef
  }
  if {![file exists $netlist]} {
    fail "$netlist does not exist"
  }
  dict set sources $level netlist $netlist
  dict set sources $level spef $spef
  dict set sources $level stage $level_stage
  puts "$level: $netlist at $level_stage, parasitics $spef"
}
if {[llength $fallbacks]} {
  puts "not the final netlists: [join $fallbacks {, }]"
}
if {![dict get $sources clock_tree_built]} {
  puts "clocks are ideal, because a level has no clock tree yet"
}
set file [open $out_dir/sources.tcl w]
puts $file [list set sources $sources]
close $file

# ONE SESSION A MODE
proc session_done {args} {
  incr ::running -1
}

set sessions {}
set running 0
foreach mode $modes {
  if {![file exists $sdc_dir/$top.$mode.sdc]} {
    fail "$sdc_dir/$top.$mode.sdc does not exist"
  }
  file delete $out_dir/$mode.result
  # Each mode is timed in OpenSTA itself, which links a netlist without a
  # technology; OpenROAD stops there with ORD-2010.
  set channel [open "|env FLAT_MODE=$mode sta -no_init -no_splash -threads 2 -exit [info script] 2>@1"]
  set log [open $out_dir/$mode.log w]
  fcopy $channel $log -command session_done
  incr running
  dict set sessions $mode [list $channel $log]
}
while {$running} {
  vwait running
}

set failures {}
set figures {}
dict for {mode channels} $sessions {
  lassign $channels channel log
  close $log
  if {[catch {close $channel}] || ![file exists $out_dir/$mode.result]} {
    set file [open $out_dir/$mode.log]
    set messages [lsearch -all -inline -regexp [split [read $file] "\n"] {FAIL|Error}]
    close $file
    lappend failures "the $mode session stopped ([join $messages {; }]), see $out_dir/$mode.log"
    continue
  }
  set file [open $out_dir/$mode.result]
  set result [read $file]
  close $file
  foreach {check corner} {setup SS hold FF} {
    lassign [dict get $result $check] wns tns crossing
    set crossing_text [expr {$crossing eq "none" ? "none" : [format %.1f $crossing]}]
    puts [format "%-6s %-5s at %s  WNS %8.1f ps  TNS %10.1f ps  worst across a partition boundary %s ps" \
      $mode $check $corner $wns $tns $crossing_text]
    lappend figures [format "%s %s %.1f" $mode $check $wns]
    puts [format "%-6s %-5s at %s  from a register file %.1f ps, to a register file %.1f ps (estimates)" \
      $mode $check $corner [dict get $result register_file from $check] [dict get $result register_file to $check]]
    if {$wns < 0} {
      lappend failures [format "%s %s at %s misses by %.1f ps" $mode $check $corner [expr {-$wns}]]
    }
  }
}

set stage_text [join [lmap level [concat $partitions [list $top]] {string cat $level " " [dict get $sources $level stage]}] ", "]
if {[llength $failures]} {
  puts "FLAT TIMING FAIL: [join $failures {; }] (WNS ps: [join $figures {, }]; $stage_text)"
  exit 1
}
puts "FLAT TIMING PASS: WNS ps [join $figures {, }] ($stage_text)"
