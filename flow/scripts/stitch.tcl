# each chain is {clock scan_in scan_out}, and the flops of a clock are shared among its chains
set block [ord::get_db_block]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine through columns, from the side nearest the chain's input
proc serpentine {units start} {
  if {[llength $units] < 2} {
    return $units
  }
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs [lindex $unit 1]
    lappend ys [lindex $unit 2]
  }
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {max(1, round(sqrt([llength $units] * double($width) / $height)))}]
  set left [tcl::mathfunc::min {*}$xs]
  set reverse [expr {[lindex $start 0] > $left + $width / 2}]
  set column_units [dict create]
  foreach unit $units {
    set column [expr {min($columns - 1, int(([lindex $unit 1] - $left) * double($columns) / $width))}]
    if {$reverse} {
      set column [expr {$columns - 1 - $column}]
    }
    dict lappend column_units $column $unit
  }
  set upward [expr {[lindex $start 1] < [tcl::mathfunc::min {*}$ys] + $height / 2}]
  set order {}
  foreach column [lsort -integer [dict keys $column_units]] {
    set sorted [lsort -real -index 2 [dict get $column_units $column]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set upward [expr {!$upward}]
  }
  return $order
}

# synchronizer stages stay together, first stage ahead of the next. The second
# stage is found by its D pin, since synthesis names it after its output net.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] $inst
  }
}
set follower [dict create]
set leader [dict create]
dict for {name inst} $scan_flops {
  if {![string match $synchronizer_pattern $name]} {
    continue
  }
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set next [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $scan_flops [$next getName]]} {
      dict set follower $name [$next getName]
      dict set leader [$next getName] $name
    }
  }
}

foreach clock [lsort -unique [lmap chain $scan_chains {lindex $chain 0}]] {
  set chains [lsearch -all -inline -index 0 $scan_chains $clock]
  set units {}
  foreach cell [all_registers -rise_clock [get_clocks $clock] -edge_triggered -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $scan_flops $name] || [dict exists $leader $name]} {
      continue
    }
    set members [list [dict get $scan_flops $name]]
    while {[dict exists $follower $name]} {
      set name [dict get $follower $name]
      lappend members [dict get $scan_flops $name]
    }
    lassign [centre [[lindex $members 0] getBBox]] x y
    lappend units [list $members $x $y]
    foreach member $members {
      dict unset scan_flops [$member getName]
    }
  }

  # bands across the chains' inputs, lowest input takes the lowest band
  set chains [lsort -real -index 1 [lmap chain $chains {
    list $chain [lindex [centre [[$block findBTerm [lindex $chain 1]] getBBox]] 1]
  }]]
  set units [lsort -real -index 2 $units]
  set count [llength $chains]
  set index 0
  foreach entry $chains {
    lassign [lindex $entry 0] clock_name input output
    set first [expr {$index * [llength $units] / $count}]
    set last [expr {($index + 1) * [llength $units] / $count - 1}]
    incr index
    set net [[$block findBTerm $input] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${input}_scan]
      [$block findBTerm $input] connect $net
    }
    set length 0
    foreach unit [serpentine [lrange $units $first $last] [centre [[$block findBTerm $input] getBBox]]] {
      foreach member [lindex $unit 0] {
        set data [$member findITerm SCD]
        $data disconnect
        $data connect $net
        set net [[$member findITerm Q] getNet]
        incr length
      }
    }
    set port [$block findBTerm $output]
    $port disconnect
    $port connect $net
    puts "scan chain $input -> $output: $length flops on $clock"
  }
}

if {[dict size $scan_flops]} {
  error "[dict size $scan_flops] scan flops on no chain, first [lindex [dict keys $scan_flops] 0]"
}
eliminate_dead_logic
