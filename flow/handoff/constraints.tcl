# Hand-off constraints of one mode and corner

source [file join [file dirname [info script]] load.tcl]
set record $::env(XDB_HANDOFF_RECORD)

# Take the reference registers that sign-off used at this corner
# Sign-off writes the constraints that it timed, with each port budget's reference pin named. Every
# budget of one clock counts from the same register.
set channel [open $::env(XDB_HANDOFF_SIGNED_SDC)]
set signed_text [read $channel]
close $channel
set references [dict create]
foreach {line clock pin} [regexp -all -inline -line {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\].*$} $signed_text] {
  if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
    error "sign-off counts $clock budgets from both [dict get $references $clock] and $pin"
  }
  dict set references $clock $pin
}
if {![dict size $references]} {
  error "$::env(XDB_HANDOFF_SIGNED_SDC) names no reference pin"
}

# Note the clocks whose budgets sign-off counted from the clock port itself
# A clock that reaches no register of the level, such as a partition's receive clock at the top, has
# no mean arrival, and its budgets carry no reference pin.
set plain [dict create]
foreach {line clock} [regexp -all -inline -line {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\](?!.*-reference_pin).*$} $signed_text] {
  dict set plain $clock 1
}
dict for {clock pin} $references {
  puts "handoff: sign-off counts $clock budgets from $pin"
}

# Stand in for the sign-off command's procedure with the registers that it chose
proc at_mean_arrival {clock} {
  global references plain
  if {![dict exists $references $clock] && [dict exists $plain $clock]} {
    return [list -clock $clock]
  }
  if {![dict exists $references $clock]} {
    error "sign-off named no reference register for $clock"
  }
  list -clock $clock -reference_pin [get_pins [dict get $references $clock]]
}
proc mean_clock_arrival {args} {
  error "the committed constraints use mean_clock_arrival, which the hand-off does not write"
}

# Read the committed constraints without their source line
set channel [open $::env(XDB_HANDOFF_SDC)]
set committed [read $channel]
close $channel
set kept {}
set dropped 0
foreach line [split $committed \n] {
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != 1} {
  error "$::env(XDB_HANDOFF_SDC) sources the sign-off procedures $dropped times, not once"
}
set copy $record.committed.sdc
set channel [open $copy w]
puts -nonewline $channel [join $kept \n]
close $channel
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]
write_sdc -digits 4 $record.raw.sdc
puts "handoff: read $::env(XDB_HANDOFF_SDC) with sign-off's reference registers and wrote it out"

# Record each reference register's arrival beside the mean of its clock's registers
set table [open $record.references w]
dict for {clock pin} $references {
  with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) " $text -> early late]} {
    error "no rising $clock arrival at $pin"
  }
  puts $table "$clock\t$pin\t$early\t$late"
}
close $table

# Keep the commands, and refuse anything that needs another file or the sign-off procedures
set channel [open $record.raw.sdc]
set lines [split [read $channel] \n]
close $channel
set body [open $record.body.sdc w]
foreach line $lines {
  if {[string match "# generated-by:*" $line] || [string match "# libraries:*" $line]} {
    continue
  }
  puts $body $line
}
close $body
set channel [open $record.body.sdc]
set text [read $channel]
close $channel
foreach pattern {{(^|\n)\s*source\s} /opt/signoff at_mean_arrival mean_clock_arrival} {
  if {[regexp -- $pattern $text]} {
    error "$record.body.sdc still holds '$pattern'"
  }
}
foreach {line clock pin} [regexp -all -inline -line {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\].*$} $text] {
  if {[dict get $references $clock] ne $pin} {
    error "$clock budget written from $pin, not from sign-off's [dict get $references $clock]"
  }
}
puts "handoff: done"
