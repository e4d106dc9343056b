# Synthesis script

# Read the options, given as key=value words
set options [dict create vt RVT threads 4 macro_libs {} boxes {} root . sdc {} held {}]
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: expected key=value, got '$word'"
  }
  dict set options $key $value
}
foreach key {design out} {
  if {![dict exists $options $key]} {
    error "synth.tcl: $key= is required"
  }
}
set root [dict get $options root]
set out [dict get $options out]
file mkdir $out

# Read the design description
set channel [open [dict get $options design]]
set description [read $channel]
close $channel
if {![regexp {"top"\s*:\s*"([^"]+)"} $description -> top]} {
  error "synth.tcl: no top in [dict get $options design]"
}
# The bench has a file list of its own further down, so only the text before it is searched.
set head [lindex [split [string map {{"bench"} \x01} $description] \x01] 0]
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $head -> file_list]} {
  error "synth.tcl: no file list in [dict get $options design]"
}
set sources {}
foreach {-> name} [regexp -all -inline {"([^"]+)"} $file_list] {
  lappend sources [file join $root $name]
}
puts "synth: $top from [llength $sources] files"

# Read the slow corner libraries, macros last
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt [dict get $options vt] {
  set tag [string map {VT {}} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lib [dict get $options macro_libs] {
  read_liberty $lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# Bar cells the layout cannot use
# DFFHQx4 has no scan twin, and the scan cells come in only by the swap after the floorplan. The clock
# gate wrapper instantiates ICGx2, so that one stays allowed.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use ICGx2_ASAP7_75t_R

# Keep every register as written
# Registers stay by name and polarity so that the equivalence and sign-off register checks pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count [dict get $options threads]

# Take held modules from their gates
# A module in a held= file is read as the gates that an earlier synthesis made of it, and its RTL file is
# left out. Cells that the source places stay as they are.
set held_modules {}
foreach file [dict get $options held] {
  set channel [open $file]
  foreach {-> name} [regexp -all -line -inline {^\s*module\s+(\w+)} [read $channel]] {
    lappend held_modules $name
  }
  close $channel
}
set rtl_sources {}
foreach source $sources {
  set channel [open $source]
  set names [regexp -all -line -inline {^\s*module\s+(\w+)} [read $channel]]
  close $channel
  set held_names {}
  foreach {-> name} $names {
    if {$name in $held_modules} {
      lappend held_names $name
    }
  }
  if {$held_names eq {}} {
    lappend rtl_sources $source
  } elseif {[llength $held_names] == [llength $names] / 2} {
    puts "synth: $held_names from held gates in place of $source"
  } else {
    error "synth.tcl: $source holds modules that are not held"
  }
}

# Read the sources
set rtl_options {}
foreach box [dict get $options boxes] {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top {*}$rtl_options {*}$rtl_sources {*}[dict get $options held]

# Read the constraints
foreach sdc [dict get $options sdc] {
  read_sdc -read_dir /opt/signoff $sdc
}

# Keep the instantiated clock gates
# A gate whose enable is tied high would otherwise be removed, so each one is held.
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set_dont_touch $cell
}

# Build the netlist
# With like=FILE the operators are built as in the run that wrote FILE wherever they are the same, so
# that a small change of the RTL gives a netlist that proves quickly against the old one and its layout.
set like_options {}
if {[dict exists $options like] && [dict get $options like] != ""} {
  set like_options [list -like [dict get $options like]]
}
synthesize -stages $out/stages {*}$like_options
report_results > $out/report.txt
report_cell_usage >> $out/report.txt
report_choices > $out/choices.txt
write_netlist $out/$top.v

# Copy the constraints beside the netlist
set sdc_out [open $out/$top.sdc w]
foreach sdc [dict get $options sdc] {
  set channel [open $sdc]
  puts $sdc_out [netlist_names [read $channel]]
  close $channel
}
close $sdc_out
puts "synth: wrote $out/$top.v"
