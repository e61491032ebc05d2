yosys -import

set top $::env(LEVEL)
set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set slow_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set blackboxes {}
set blackbox_parameters {}
set sram_macros {}
source $::env(FLOW_DIR)/$top/design.tcl

# cells and macros as black boxes
read_liberty -lib -overwrite $slow_lib
foreach macro $sram_macros {
  read_liberty -lib -overwrite $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# rtl
set slang_args [list --top $top --ignore-assertions]
foreach dir $::env(VERILOG_INCLUDE_DIRS) {
  lappend slang_args -I$dir
}
foreach module [concat $blackboxes $sram_macros sg13g2_slgcp_1] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $top

# a hardened block is built with these parameters only
dict for {module parameters} $blackbox_parameters {
  dict for {name value} $parameters {
    set others [tee -q -s result.string select -list */t:$module */r:$name!=$value %i]
    if {[string trim $others] ne ""} {
      error "$module instances with $name other than $value: [string trim $others]"
    }
  }
}
synth -top $top -flatten -run :fine

synth -top $top -run fine:check -noabc
opt_clean -purge

# register names for equivalence
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# the kit's dont-use list, less the clock gate that the rtl instantiates itself
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

setundef -zero

# Mapping is left to one ABC run against the kit's cells, because the generic
# ABC pass inside synth rewrote the lanes' 32-bit prefix adders into carry
# chains of 8 ns. ABC sees no wires, clock tree, setup time or uncertainty, so
# it is given the period less 3 ns.
set period_ps [expr {round($::env(CLOCK_PERIOD) * 1000) - 3000}]
set constraints $build/objects/abc.constr
file mkdir [file dirname $constraints]
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
set handle [open $::env(FLOW_DIR)/scripts/abc_delay.script]
set script [string map [list "{D}" $period_ps] [read $handle]]
close $handle
set handle [open $build/objects/abc.script w]
puts -nonewline $handle $script
close $handle
abc -script $build/objects/abc.script -liberty $slow_lib {*}$dont_use_args -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# a hardened block's instances keep no parameters
foreach module $blackboxes {
  set dump [tee -q -s result.string dump */t:$module]
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name */t:$module
  }
}

# reports
set stat_args [list -liberty $slow_lib]
foreach macro $sram_macros {
  lappend stat_args -liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
tee -q -o $build/reports/synth_check.txt check -mapped
set all [tee -q -s result.string stat {*}$stat_args $top/t:sg13g2_*]
set logic [tee -q -s result.string stat {*}$stat_args $top/t:sg13g2_* $top/t:sg13g2_buf_* %d $top/t:sg13g2_tie* %d]
set handle [open $build/reports/synth_stat.txt w]
foreach {label text} [list "cells" $all "cells, buffers and ties aside" $logic] {
  regexp {(\d+)\s+\S+\s+cells} $text -> cells
  regexp {Chip area for module \S+ ([0-9.]+)} $text -> area
  puts $handle [format "%-32s %8d  %12.1f um2" $label $cells $area]
}
foreach macro [concat $sram_macros $blackboxes] {
  set names [string trim [tee -q -s result.string select -list $top/t:$macro]]
  set count [expr {$names eq "" ? 0 : [llength [split $names \n]]}]
  puts $handle [format "%-32s %8d" $macro $count]
}
puts $handle ""
puts $handle [tee -q -s result.string stat {*}$stat_args]
close $handle
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
