read_db $::env(DB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc input_nearest {inst x y} {
  global best_distance
  set best ""
  set best_distance 1e12
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set rect [$iterm getBBox]
    set dx [expr {max(0, max([$rect xMin] - $x, $x - [$rect xMax]))}]
    set dy [expr {max(0, max([$rect yMin] - $y, $y - [$rect yMax]))}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $iterm
    }
  }
  return $best
}

# The gate is matched to the cell input whose pin box lies nearest to it,
# which names the net exactly for single-input cells.
set handle [open $::env(MARKERS)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line \t] rule x_um y_um ratio
  set x [expr {round($x_um * $units)}]
  set y [expr {round($y_um * $units)}]
  set found 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set local_x [format %.3f [expr {($x - [$box xMin]) / double($units)}]]
      set local_y [format %.3f [expr {($y - [$box yMin]) / double($units)}]]
      set iterm [input_nearest $inst $x $y]
      set nearest ""
      if {$iterm ne ""} {
        set nearest [format " nearest input pin %s (net %s) %.1f um away" [[$iterm getMTerm] getName] \
          [[$iterm getNet] getName] [expr {$best_distance / double($units)}]]
      }
      puts "marker $rule $x_um $y_um ratio $ratio inside [$inst getName] ([$master getName]) at $local_x $local_y$nearest"
    } else {
      set iterm [input_nearest $inst $x $y]
      set net [expr {$iterm eq "" ? "none" : [[$iterm getNet] getName]}]
      set pin [expr {$iterm eq "" ? "none" : [[$iterm getMTerm] getName]}]
      puts "marker $rule $x_um $y_um ratio $ratio cell [$inst getName] ([$master getName]) pin $pin net $net"
    }
    set found 1
  }
  if {!$found} {
    puts "marker $rule $x_um $y_um ratio $ratio outside every instance"
  }
}
close $handle
