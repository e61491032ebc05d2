# Registers that only pass the visibility chain on have one wire in and one out,
# so the global placer can slide them along the chain at no cost in wire length.
# In run top-r36 seven of the 74 flops of station 5's slot-0 gate stayed 1.5 to
# 2.8 mm west of the rest, and the gate's leaf tree spread over 0.57 ns. After
# global placement such a flop joins the middle of its group.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# columns under the tiles, the last one out to the core's east edge
for {set index 0} {$index < 6} {incr index} {
  set box [[$block findInst u_tile$index] getBBox]
  set column_low($index) [$box xMin]
  set column_high($index) [$box xMax]
}
set column_high(5) [[$block getCoreArea] xMax]

# A flop outside its station's column and more than half a column from the
# middle of its gated group moves to that middle, on its own row. Groups that
# the placer kept together stay where it put them.
proc join_gated_groups {} {
  global column_low column_high dbu
  set block [ord::get_db_block]
  set moved 0
  foreach gate [$block getInsts] {
    if {![regexp {^u_station(\d)\.} [$gate getName] -> index]
        || ![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
      continue
    }
    set flops {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [$iterm getInst]]
      }
    }
    if {![llength $flops]} {
      continue
    }
    set flops [lsort -integer -index 0 $flops]
    set middle [lindex $flops [expr {[llength $flops] / 2}] 0]
    set reach [expr {($column_high($index) - $column_low($index)) / 2}]
    foreach entry $flops {
      lassign $entry centre flop
      if {($centre < $column_low($index) || $centre > $column_high($index)) && abs($centre - $middle) > $reach} {
        set width [[$flop getMaster] getWidth]
        lassign [$flop getLocation] x y
        $flop setLocation [expr {$middle - $width / 2}] $y
        puts [format "column %d: %s moved from x %.1f to %.1f um, beside its group" $index [$flop getName] \
          [expr {double($x) / $dbu}] [expr {double($middle - $width / 2) / $dbu}]]
        incr moved
      }
    }
  }
  puts "gated groups: $moved flops joined their group"
}
