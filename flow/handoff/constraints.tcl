# Hand-off constraints of one mode and corner

source [file join [file dirname [info script]] load.tcl]
set out $::env(XDB_HANDOFF_OUT)
set record $::env(XDB_HANDOFF_RECORD)

# Read the committed constraints as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(XDB_HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_slack $record.slack
write_sdc -digits 4 $record.raw.sdc
puts "handoff: read $::env(XDB_HANDOFF_SDC) and wrote it out"

# Find the arrival at each reference register
# The port budgets count from a register near the mean clock arrival, which the timer follows through the
# tree. A port delay then holds that arrival: an input adds the late arrival to its -max and the early
# one to its -min, and an output, whose delay is taken off the capture edge, subtracts the early arrival
# from its -max and the late one from its -min.
set channel [open $record.raw.sdc]
set lines [split [read $channel] \n]
close $channel
set arrivals {}
foreach line $lines {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} \
      $line -> side clock pin] && ![dict exists $arrivals $clock $pin]} {
    with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) " $text -> early late]} {
      error "no rising $clock arrival at $pin"
    }
    dict set arrivals $clock $pin [list $early $late]
    puts [format "handoff: %s reaches %s at %.1f to %.1f ps, mean over its registers %.1f ps" $clock $pin \
      $early $late [mean_clock_arrival $clock]]
  }
}

# Write the port delays as plain numbers
set sdc [open $out w]
puts $sdc "# $::env(XDB_HANDOFF_HEADER)"
puts $sdc "# Times in ps, capacitances in fF. Port delays count from the clock port and hold the register arrival."
set table [open $record.arrivals w]
dict for {clock pins} $arrivals {
  dict for {pin times} $pins {
    puts $table "$clock\t$pin\t[join $times \t]\t[format %.2f [mean_clock_arrival $clock]]"
  }
}
close $table
set changed 0
foreach line $lines {
  if {[string match "# generated-by:*" $line] || [string match "# libraries:*" $line]} {
    continue
  }
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*-clock \[get_clocks \{(\S+)\}\] .*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
      $line -> command side value middle clock pin rest]} {
    lassign [dict get $arrivals $clock $pin] early late
    # A delay that holds for both sides is split, since each side takes its own arrival
    set sides [regexp -all -inline {\-max|\-min} [regsub -all {\[[^\]]*\]} $middle {}]]
    if {![llength $sides]} {
      set sides {-max -min}
      set middle "-max $middle"
    }
    foreach delay $sides {
      if {$side eq "input"} {
        set plain [expr {$value + ($delay eq "-max" ? $late : $early)}]
      } else {
        set plain [expr {$value - ($delay eq "-max" ? $early : $late)}]
      }
      set words [string map [list "-max " "$delay "] $middle]
      puts $sdc "$command [format %.4f $plain] $words$rest"
      incr changed
    }
    continue
  }
  puts $sdc $line
}
close $sdc
puts "handoff: $changed port delays made plain in $out"

# Refuse anything left that needs the sign-off command's SDC procedures or another file
set channel [open $out]
set text [read $channel]
close $channel
foreach pattern {-reference_pin {(^|\n)\s*source\s} /opt/signoff} {
  if {[regexp -- $pattern $text]} {
    error "$out still holds '$pattern'"
  }
}
puts "handoff: done"
