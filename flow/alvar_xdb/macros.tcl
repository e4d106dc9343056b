# Top macro placement

source $::env(XDB_FLOORPLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find each planned macro by its instance name
proc find_macro {key} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] != "BLOCK"} {
      continue
    }
    set name [$inst getName]
    if {$name == $key || [string match "*${key}.*" $name] || [string match "*${key}" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances match $key"
  }
  return [lindex $found 0]
}

# Place the partitions in a row on the south edge, u_slice_0 at the west
dict for {name place} [dict get $::floorplan partitions] {
  lassign $place x y orientation
  place_macro -macro_name [[find_macro $name] getName] -location [list $x $y] -orientation $orientation
}

# Place the SRAM pairs with their pin edges facing a shared channel
# Only R0 and MY are used, so every pin edge stays vertical and faces its channel.
dict for {name place} [dict get $::floorplan srams] {
  lassign $place x y orientation
  place_macro -macro_name [[find_macro $name] getName] -location [list $x $y] -orientation $orientation
}

# Keep cells out of the channels between partitions
set partitions [lsort -dictionary [dict keys [dict get $::floorplan partitions]]]
for {set index 0} {$index < [llength $partitions] - 1} {incr index} {
  set west [[find_macro [lindex $partitions $index]] getBBox]
  set east [[find_macro [lindex $partitions [expr {$index + 1}]]] getBBox]
  odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]
}

# Check that every macro is placed and none is turned
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] != "FIRM"} {
    error "macros: [$inst getName] was not placed"
  }
  if {[lsearch -exact {R0 MY} [$inst getOrient]] < 0} {
    error "macros: [$inst getName] has orientation [$inst getOrient]"
  }
}
puts "macros: [dict size [dict get $::floorplan partitions]] partitions and [dict size [dict get $::floorplan srams]] SRAMs placed"
