# Read back hand-off constraints alone

source [file join [file dirname [info script]] load.tcl]

# Read the file between markers, so that any warning of the read can be found in the log
puts "handoff: reading $::env(XDB_HANDOFF_SDC)"
puts "HANDOFF SDC BEGIN"
read_sdc $::env(XDB_HANDOFF_SDC)
puts "HANDOFF SDC END"
if {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]]} {
  error "reading $::env(XDB_HANDOFF_SDC) brought in the sign-off SDC procedures"
}
write_slack $::env(XDB_HANDOFF_OUT)
puts "handoff: done"
