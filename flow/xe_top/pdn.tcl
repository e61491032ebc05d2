set block [ord::get_db_block]

proc boxes_of {master_name} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return $boxes
}

# the shortest supply band of a memory's pins, measured along its own y
proc shortest_band {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set shortest 1e9
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set shortest [expr {min($shortest, [microns [$box getDY]])}]
      }
    }
  }
  return $shortest
}

set core [$block getCoreArea]
set core_y [microns [$core yMin]]
set strap_width 2.2

# Metal5 over the rows: one pair of straps sits in the band between the banks and the tiles
set tiles [boxes_of xe_tile]
set band_low [tcl::mathfunc::max {*}[lmap box [boxes_of RM_IHPSG13_1P_512x64_c2_bm_bist] {lindex $box 3}]]
set band_high [tcl::mathfunc::min {*}[lmap box $tiles {lindex $box 1}]]
set band_centre [expr {($band_low + $band_high) / 2}]
set metal5_pitch 40.32
set pair [snap [expr {min(($band_high - $band_low) / 3, $metal5_pitch / 2)}] 0.42]
set metal5_offset [expr {fmod($band_centre - $pair / 2 - $strap_width / 2 - $core_y, $metal5_pitch)}]

# TopMetal1 over the whole die. The upright model memories turn their supply bands
# east-west, and the shortest of them (VDDARRAY!, 18.9 um) sets the pitch, so that every
# band is crossed by a strap of its net.
set top_pitch [snap_down [expr {[shortest_band RM_IHPSG13_1P_64x64_c2_bm_bist] - 2 * $strap_width}] 0.48]

define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.84 -pitch 40.32 -offset 10.08
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $metal5_pitch -offset $metal5_offset \
  -spacing [expr {$pair - $strap_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $top_pitch -offset [expr {$top_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# tiles: their Metal5 supply pins meet TopMetal1; the halo keeps the rows' straps out of the channels
set tile_x [lsort -real [lmap box $tiles {lindex $box 0}]]
set tile_width [microns [[[ord::get_db] findMaster xe_tile] getWidth]]
set channel [expr {[lindex $tile_x 1] - [lindex $tile_x 0] - $tile_width}]
define_pdn_grid -macro -name tiles -cells xe_tile -grid_over_boundary -halo [list $channel 0]
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

# banks: Metal5 across their upright Metal4 bands, at a pitch within the shortest band (VDD!, 38.8 um)
set bank_pitch [snap_down [expr {[shortest_band RM_IHPSG13_1P_512x64_c2_bm_bist] - 2 * $strap_width}] 0.42]
define_pdn_grid -macro -name banks -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $strap_width -pitch $bank_pitch -offset [expr {$bank_pitch / 4}]
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# Model memories: the rows' TopMetal1 straps pass over and drop onto the bands.
# The bands run east to west under Metal5, and a full via array at each
# crossing would close most of Metal5 over the memory to signals, so each
# crossing gets one cut.
define_pdn_grid -macro -name models -cells RM_IHPSG13_1P_64x64_c2_bm_bist -grid_over_boundary
add_pdn_connect -grid models -layers {Metal4 TopMetal1} -max_rows 1 -max_columns 1
