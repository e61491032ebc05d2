# usage: DB=file.odb openroad -no_init -exit scripts/check_revision.tcl
# The revision's sixteen tie cells, and in each pair one cell on one load
# giving the bit of the rtl's REVISION.
set database $::env(DB)
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

set handle [open rtl/xe_ahb_slave.v]
set found [regexp {localparam \[7:0\] REVISION = 8'h([0-9A-Fa-f]{2});} [read $handle] -> value]
close $handle
if {!$found} {
  puts "revision cells: FAIL (no REVISION in rtl/xe_ahb_slave.v)"
  exit 1
}
scan $value %x expected

if {[catch {read_db $database} message]} {
  puts "revision cells: FAIL (cannot read $database: $message)"
  exit 1
}
set block [ord::get_db_block]

proc loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
}

set pairs [dict create]
set boxes [dict create]
set cells 0
foreach inst [$block getInsts] {
  if {![regexp {^u_ahb\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> bit kind]} {
    continue
  }
  incr cells
  set master [dict get {high sg13g2_tiehi low sg13g2_tielo} $kind]
  if {[[$inst getMaster] getName] ne $master} {
    fail "[$inst getName] is a [[$inst getMaster] getName], not a $master"
  }
  if {![$inst isDoNotTouch]} {
    fail "[$inst getName] is not kept from repair"
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  dict set pairs $bit $kind [loads $output]
  dict set boxes $bit $kind [$inst getBBox]
}
if {$cells != 16} {
  fail "$cells revision cells, not 16"
}

set revision 0
for {set bit 0} {$bit < 8} {incr bit} {
  if {![dict exists $pairs $bit high] || ![dict exists $pairs $bit low]} {
    fail "bit $bit lacks a cell of its pair"
    continue
  }
  set high [dict get $pairs $bit high]
  set low [dict get $pairs $bit low]
  if {[lsort [list $high $low]] ne {0 1}} {
    fail "bit $bit: the tie-high cell drives $high loads and the tie-low cell $low"
    continue
  }
  set revision [expr {$revision | ($high << $bit)}]

  # the pair abuts, so that a change of the bit is a short wire
  set a [dict get $boxes $bit high]
  set b [dict get $boxes $bit low]
  if {[$a yMin] != [$b yMin] || ([$a xMax] != [$b xMin] && [$b xMax] != [$a xMin])} {
    fail "bit $bit: the cells of the pair do not abut"
  }
}
if {$revision != $expected} {
  fail [format "the cells give revision 0x%02X, the rtl 0x%02X" $revision $expected]
}

set summary [format "%d cells, revision 0x%02X against 0x%02X in the rtl; %s" $cells $revision $expected $database]
if {$failures} {
  puts "revision cells: FAIL ($summary)"
  exit 1
}
puts "revision cells: PASS ($summary)"
exit 0
