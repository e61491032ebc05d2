# usage: LEVEL_DB=final.odb CASE=name OUT=case.odb openroad -no_init -exit tests/cases/spares/make_cases.tcl
# Each case spoils a copy of a final database in one way that the spare or the
# revision check must report.
read_db $::env(LEVEL_DB)
set block [ord::get_db_block]

proc spares {} {
  return [lsearch -all -inline -regexp [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] {^spare_}]
}

switch $::env(CASE) {
  spare_one_cluster {
    # every cluster but the first is gone, so registers lie out of reach
    set keep ""
    foreach name [lsort [spares]] {
      regexp {^spare_([^_]+)_} $name -> unit
      if {$keep eq ""} {
        set keep $unit
      }
      if {$unit ne $keep} {
        set inst [$block findInst $name]
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
  }
  spare_gate_in_use {
    # one NAND of every cluster drives a net, so no cluster is complete
    foreach name [spares] {
      if {[regexp {_nand2_2_0$} $name]} {
        set inst [$block findInst $name]
        $inst setDoNotTouch 0
        [$inst findITerm Y] connect [odb::dbNet_create $block ${name}_used]
      }
    }
  }
  revision_both_connected {
    # bit 0's open cell drives the multiplexer as well
    foreach kind {high low} {
      set inst [$block findInst "u_ahb.u_revision.g_bit\\\[0\\\].u_$kind"]
      if {$inst eq "NULL"} {
        error "no revision cell for bit 0"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      if {[$output getNet] ne "NULL" && [[$output getNet] getITermCount] > 1} {
        set connected [$output getNet]
      } else {
        set open $inst
      }
    }
    $open setDoNotTouch 0
    foreach iterm [$open getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $connected
      }
    }
  }
  spare_cell_moved {
    # one tie cell of every cluster stands 200 um east of it
    foreach name [spares] {
      if {[regexp {_tie_lo0$} $name]} {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 200 * [$block getDbUnitsPerMicron]}] $y
      }
    }
  }
  revision_twin_moved {
    # bit 3's pair stands 20 um apart
    foreach kind {high low} {
      set inst [$block findInst "u_ahb.u_revision.g_bit\\\[3\\\].u_$kind"]
      if {$inst eq "NULL"} {
        error "no revision cell for bit 3"
      }
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
  }
  revision_cell_removed {
    # bit 7's tie-high cell is gone
    set inst [$block findInst "u_ahb.u_revision.g_bit\\\[7\\\].u_high"]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  default {
    error "unknown case $::env(CASE)"
  }
}
write_db $::env(OUT)
