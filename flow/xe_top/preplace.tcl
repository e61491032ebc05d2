# The model memories' read register stands in the model column beside each
# read-data pin. Left to the global placer, which sees the narrow column
# between the two memories as full, it went 400 um east under tile 0 and took
# the loader with it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set held {}
foreach inst [$block getInsts] {
  if {![string match {u_model_mem.held*} [$inst getName]] || [$inst getPlacementStatus] eq "LOCKED"} {
    continue
  }
  set memory_pin ""
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set memory_pin $iterm
    }
  }
  if {$memory_pin eq ""} {
    error "[$inst getName] is not loaded from a memory pin"
  }
  lassign [$memory_pin getAvgXY] found pin_x pin_y

  # the row beside the pin, on the memory's side of the column
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $pin_x + 30 * $dbu || [$box xMax] < $pin_x - 30 * $dbu} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    error "no row beside [[$memory_pin getInst] getName]/[[$memory_pin getMTerm] getName]"
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  if {abs([$box xMin] - $pin_x) < abs([$box xMax] - $pin_x)} {
    set x [$box xMin]
  } else {
    set site [$row getSpacing]
    set x [expr {[$box xMin] + (([$box xMax] - [$box xMin] - [[$inst getMaster] getWidth]) / $site) * $site}]
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
if {[llength $held]} {
  puts "read register: [llength $held] flops beside the memories' pins"
}
