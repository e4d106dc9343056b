# Placed layout picture

foreach lef $::env(XDB_LEFS) {
  read_lef $lef
}
read_def $::env(XDB_DEF)

# Draw cells and macros without supply straps and pin names, as wide as fits in 300 KB
# Cells under about a pixel are not drawn at all, so a large die shows its cells only in a detail.
proc save_small {path area {hidden {}}} {
  set options {}
  foreach control [list Nets/Power Nets/Ground {Shape Types/Pin Names} Misc/Instances/Pins Misc/Instances/Names {*}$hidden] {
    lappend options -display_option [list $control false]
  }
  if {$area != {}} {
    lappend options -area $area
  }
  foreach width {1600 1550 1500 1450 1400 1200 1000 800 600 500 400} {
    save_image -width $width {*}$options $path
    if {[file size $path] < 300000} {
      break
    }
  }
  puts "image: $path, $width pixels wide, [file size $path] bytes"
}

save_small $::env(XDB_IMAGE) {}

# Draw the west third of the die in detail where asked
# A routed detail can leave out the signal wires, so that the cells and the clock wires show.
if {[info exists ::env(XDB_DETAIL_IMAGE)]} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [expr {[[ord::get_db_block] getDbUnitsPerMicron] * 1.0}]
  set west [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
    [expr {([$die xMin] + [$die dx] / 3.0) / $dbu}] [expr {[$die yMax] / $dbu}]]
  set hidden {}
  if {[info exists ::env(XDB_DETAIL_HIDDEN)]} {
    set hidden $::env(XDB_DETAIL_HIDDEN)
  }
  save_small $::env(XDB_DETAIL_IMAGE) $west $hidden
}
