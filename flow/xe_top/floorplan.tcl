set db [ord::get_db]
set block [ord::get_db_block]
set site [[$db findLib sg13g2_stdcell] findSite CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set track_y 0.42

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc index_of {inst} {
  regexp {(\d+)} [$inst getName] -> index
  return $index
}

# area of each region's own cells
source $::env(FLOW_DIR)/xe_top/regions.tcl
set utilization 0.52
set region_area [region_areas [cell_regions]]
dict for {region area} $region_area {
  puts [format "region %-7s %9.0f um2" $region $area]
}

# tiles along the north, banks under them, a band of logic between
lassign [master_size xe_tile] tile_width tile_height
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] bank_width bank_height
# the model memories stand upright, so their outline turns too
lassign [master_size RM_IHPSG13_1P_64x64_c2_bm_bist] model_height model_width
set tiles [instances_of xe_tile]
set banks [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set models [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist]

set margin [expr {21 * $site_width}]
set channel [expr {21 * $site_width}]
set east_margin [expr {42 * $site_width}]
set halo [expr {10 * $site_width}]
set pitch [expr {$tile_width + $channel}]

# Each band holds its station's logic and its share of the hold delay cells that
# the banks' inputs need (1,500 in all), at the top's utilization.
set hold_cells_per_band 250
lassign [master_size sg13g2_dlygate4sd3_1] delay_width delay_height
set band_rows 0
for {set index 0} {$index < 6} {incr index} {
  set area [expr {[dict get $region_area band$index] + $hold_cells_per_band * $delay_width * $delay_height}]
  set band_rows [expr {max($band_rows, int(ceil($area / $utilization / $pitch / $row_height)))}]
}
set band_height [expr {$band_rows * $row_height}]

# rows start at the core's lower edge, so the band's rows stay on the row grid
set core_y [expr {ceil($margin / $row_height) * $row_height}]
set band_y [expr {$core_y + ceil(($bank_height + $halo) / $row_height) * $row_height}]
set tile_y [expr {ceil(($band_y + $band_height + $halo) / $track_y) * $track_y}]
set core_top [expr {$core_y + ceil(($tile_y + $tile_height - $core_y) / $row_height) * $row_height}]
set die_height [expr {ceil(($core_top + $margin) / $row_height) * $row_height}]
set core_height [expr {$core_top - $core_y}]
set model_top [expr {$core_y + $model_height + $halo}]
if {$model_top > $core_top} {
  error "the upright model memories ($model_height um) do not fit the core height of $core_height um"
}

# West end, from west to east: memory A with its pins east, the model column
# with the memories' logic, memory B with its pins west, and the input column
# beside tile 0. Above the memories lie the bridge, under its pins, and the
# input stage, between the antenna pins and tile 0.
# The model column holds the model region at the top's utilization over the
# memories' height.
# Rows keep a channel's width from every macro, so a memory takes its width and
# two channels.
set model_column [expr {ceil([dict get $region_area model] / $utilization / $model_height / $site_width) * $site_width}]
set model_slot [expr {$model_width + 2 * $channel}]

# The input column carries tile 0's chain inputs that lie below the memories'
# top down from the input stage, one vertical track each on Metal2 and Metal4
# at half their capacity.
set low_inputs 0
foreach mterm [[[ord::get_db] findMaster xe_tile] getMTerms] {
  if {[regexp {^(in_|scan_in)} [$mterm getName]]} {
    foreach mpin [$mterm getMPins] {
      set box [lindex [$mpin getGeometry] 0]
      if {$tile_y + [microns [$box yMin]] < $model_top} {
        incr low_inputs
      }
    }
  }
}
set track_x 0.48
set input_column [expr {ceil($low_inputs * 2 * $track_x / 2 / $site_width) * $site_width}]

# The west end must also hold the input and bridge regions at the top's
# utilization; it widens the input column if the columns and the area above the
# memories fall short.
set west_cells [expr {[dict get $region_area model] + [dict get $region_area input] + [dict get $region_area bridge]}]
set west_width [expr {2 * $model_slot + $model_column + $input_column}]
set needed [expr {($west_cells / $utilization + 2 * $model_slot * $model_top) / $core_height}]
if {$needed > $west_width} {
  set input_column [expr {$input_column + ceil(($needed - $west_width) / $site_width) * $site_width}]
  set west_width [expr {2 * $model_slot + $model_column + $input_column}]
}

# Below the memories' top edge the west end's vertical routes pass only through
# its two columns, the memories' channels and the die's margin. Release 1.3's
# placement sent 366 global routes on Metal2 and Metal4 across that edge (run
# top-r31), where the global router gives those passages about 300 tracks, and
# release 1.2's sent 301. A route channel without rows, east of memory B, brings
# the passages to three quarters of the router's capacity for 366 routes. The
# core grid's Metal4 straps (1.84 um, one every 20.16 um) take five of each 42
# Metal4 tracks.
source $::env(FLOW_DIR)/$level/route.tcl
set west_routes 366
set route_share 0.75
set metal4_free [expr {1.0 - 5.0 / 42.0}]
set vertical_tracks [expr {(1.0 - [dict get $layer_adjustments Metal2]) / 0.48 +
  (1.0 - [dict get $layer_adjustments Metal4]) * $metal4_free / 0.48}]
set passages [expr {$margin + 4 * $channel + $model_column + $input_column}]
set route_channel [expr {max(0.0, ceil(($west_routes / $route_share / $vertical_tracks - $passages) / $site_width)) * $site_width}]
set west_width [expr {$west_width + $route_channel}]
# Tiles and memories stand on the routing grid, so that their pins meet the
# top's tracks.
set west_width [expr {ceil($west_width / $site_width - 1e-9) * $site_width}]
set core_x $margin
set tile_x [expr {$core_x + $west_width}]
set core_right [expr {$tile_x + 6 * $tile_width + 5 * $channel + $east_margin}]
set die_width [expr {$core_right + $margin}]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top]
make_grid_tracks
puts [format "die %.2f x %.2f um (%.0f um2, aspect %.2f), west end %.2f um (model column %.2f, input column %.2f for %d pins, route channel %.2f), band %d rows, tile pitch %.2f um" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] $west_width $model_column \
  $input_column $low_inputs $route_channel $band_rows $pitch]

# macros
foreach tile $tiles {
  set x [expr {$tile_x + [index_of $tile] * $pitch}]
  place_macro -macro_name [$tile getName] -location [list $x $tile_y] -orientation R0 -exact
}

# each bank is mirrored so that its pins face the band and its tile
set bank_offset [expr {floor(($tile_width - $bank_width) / 2 / $site_width) * $site_width}]
foreach bank $banks {
  set x [expr {$tile_x + [index_of $bank] * $pitch + $bank_offset}]
  place_macro -macro_name [$bank getName] -location [list $x $core_y] -orientation MX -exact
}

# R90 turns the pins east and R270 west, toward the model column between them
set model_x [list $core_x [expr {$core_x + ceil(($model_width + 2 * $channel + $model_column) / $site_width) * $site_width}]]
foreach model $models x $model_x orientation {R90 R270} {
  place_macro -macro_name [$model getName] -location [list $x $core_y] -orientation $orientation -exact
}

# Channels and the east margin are kept clear. The halo across a macro is a channel
# wide, so that no row is left in a channel and the margin keeps only short ones that go.
set blockages {}
for {set index 0} {$index < 5} {incr index} {
  set x [expr {$tile_x + $index * $pitch + $tile_width}]
  lappend blockages [list $x [expr {$tile_y - $halo}] [expr {$x + $channel}] $core_top]
}
set x [expr {$tile_x + 5 * $pitch + $tile_width}]
lappend blockages [list $x [expr {$tile_y - $halo}] $core_right $core_top]
foreach region $blockages {
  create_blockage -region $region
}
cut_rows -halo_width_x $channel -halo_width_y $halo -row_min_width [expr {10 * $row_height}]

# The route channel has no rows up to 40 um above the memories, where the
# spare clusters' keep-out ends, so that the routes enter it free of cells.
# Above that, its rows take some of the strip's cells. The input column has no
# rows between the band and the strip above the memories, as in release 1.2,
# where cut_rows dropped its rows of 79 sites.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel_x0 [expr {round(([lindex $model_x 1] + $model_width + $channel) * $dbu)}]
set channel_x1 [expr {$channel_x0 + round($route_channel * $dbu)}]
set channel_top [expr {round(($core_y + $model_height + 40.0) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $channel_x0 || [$box xMin] >= $channel_x1 || [$box yMin] >= $channel_top} {
    continue
  }
  set row_site [$row getSite]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set pieces [list [list $row_x [expr {($channel_x0 - $row_x) / $spacing}]]]
  set east_x [expr {$row_x + int(ceil(double($channel_x1 - $row_x) / $spacing)) * $spacing}]
  lappend pieces [list $east_x [expr {([$box xMax] - $east_x) / $spacing}]]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  foreach piece $pieces suffix {west east} {
    lassign $piece x sites
    if {$sites * $spacing >= 10 * $row_height * $dbu} {
      odb::dbRow_create $block ${name}_$suffix $row_site $x $row_y $orient HORIZONTAL $sites $spacing
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $channel_x0 && [$box xMax] <= round($tile_x * $dbu) &&
      [$box yMin] >= round(($band_y + $band_height) * $dbu) && [$box yMin] < round($model_top * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# pins
set pin_depth 1.2
set pin_width 0.3
proc place_column {names x low high layer} {
  global pin_depth pin_width track_y
  set pitch [snap_down [expr {($high - $low) / ([llength $names] + 1)}] $track_y]
  if {$pitch < 2 * $track_y} {
    error "[llength $names] pins do not fit between $low and $high"
  }
  set y [snap [expr {($low + $high) / 2 - $pitch * ([llength $names] - 1) / 2.0}] $track_y]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

set west {}
set north {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  } elseif {[string match vis_* $name] || [string match scan_out* $name]} {
    lappend east $name
  } elseif {[string match h* $name] || $name in {fclk frst_n}} {
    lappend north $name
  } elseif {$name ne "clk"} {
    lappend west $name
  }
}

# West, above the model memories, in the order of tile 0's chain inputs from
# the south, so that the antenna bus runs straight through the input stage. The
# clock and the test inputs come first, nearest the strip.
set west_order {clk rst_n test_mode scan_en scan_in* ant_valid ant_data* ant_channel* ant_burst ant_epoch}
lappend west clk
set ordered {}
foreach pattern $west_order {
  foreach name [lsort -dictionary $west] {
    if {[string match $pattern $name] && $name ni $ordered} {
      lappend ordered $name
    }
  }
}
foreach name $west {
  if {$name ni $ordered} {
    error "west pin $name has no place in the order"
  }
}
place_column $ordered [expr {$pin_depth / 2}] $model_top $core_top Metal3

# East, beside the band, on Metal3 and Metal5 by turns. No route can turn
# vertically over a bank, so a pin beside one could only be reached through the
# margin, which has too few tracks for the visibility bus.
set east [lsort -dictionary $east]
set low [expr {$core_y + $bank_height}]
set y [snap [expr {($low + $tile_y) / 2 - $track_y * ([llength $east] - 1) / 2.0}] $track_y]
if {$y < $low || $y + $track_y * [llength $east] > $tile_y} {
  error "[llength $east] east pins do not fit beside the band"
}
foreach name $east layer [lrepeat [llength $east] Metal3 Metal5] {
  if {$name eq ""} {
    break
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - $pin_depth / 2}] $y] \
    -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
  set y [expr {$y + $track_y}]
}

# north, above the bridge, which lies over the memories and the model column
set north [lsort -dictionary $north]
set bridge_width [expr {2 * $model_slot + $model_column}]
set pitch [snap_down [expr {$bridge_width / ([llength $north] + 1)}] $site_width]
set x [snap [expr {$core_x + $bridge_width / 2 - $pitch * ([llength $north] - 1) / 2.0}] $site_width]
foreach name $north {
  place_pin -pin_name $name -layer Metal2 -location [list $x [expr {$die_height - $pin_depth / 2}]] \
    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
