yosys -import
set level $::env(LEVEL)
set out_dir build/$level
source flow/platform.tcl
source flow/$level/settings.tcl

set libs [kit_libs SS $synth_vts]
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set flop_liberty_args {}
foreach lib [kit_libs SS [lindex $synth_vts 0]] {
  lappend flop_liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# READ
foreach lib $libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}
read_liberty -lib -overwrite -setattr liberty_cell $sram_lib
foreach view [glob -nocomplain $out_dir/partitions/*.lib] {
  read_liberty -lib -overwrite $view
}

set slang_args [list -D SYNTHESIS --ignore-assertions --top $level]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# BLACK BOXES
# The partitions are hardened with their default parameters and the top
# overrides none, so their instances carry no parameters into the netlist.
# They keep their bus ports, which their timing models and the RTL share.
foreach module $black_boxes {
  set unset_args {}
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:$module]] {
    if {[lsearch $unset_args $name] < 0} {
      lappend unset_args -unset $name
    }
  }
  if {[llength $unset_args] > 0} {
    setparam {*}$unset_args t:$module
  }
}

# GENERIC SYNTHESIS
synth -top $level -flatten -noabc
opt -purge

# Flops are named after the register bits that they drive, so that the
# netlist keeps the RTL's register names for equivalence.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# MAPPING
# Flops come from the first threshold voltage alone.
dfflibmap {*}$flop_liberty_args {*}$dont_use_args
opt
setundef -zero
abc -D $synth_delay_target_ps {*}$liberty_args {*}$dont_use_args
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell H -locell {*}$tie_low_cell L
insbuf -buf {*}$buffer_cell A Y
check -assert -mapped

# OUTPUT
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
tee -o $out_dir/reports/synth_area.txt stat {*}$liberty_args -liberty $sram_lib
