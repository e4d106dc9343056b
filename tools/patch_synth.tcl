# Patch synthesis onto spare cell types

# Read the options, given as key=value words
set options [dict create]
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "patch_synth.tcl: expected key=value, got '$word'"
  }
  dict set options $key $value
}
foreach key {in out cells} {
  if {![dict exists $options $key]} {
    error "patch_synth.tcl: $key= is required"
  }
}

# Read the slow corner libraries of the spare cells
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
}

# Map onto the spare types alone, for the fewest cells
set_dont_use {*}
unset_dont_use [dict get $options cells]
read_rtl -top patch [dict get $options in]
synthesize -goal area -effort max
report_cell_usage
write_verilog [dict get $options out]
