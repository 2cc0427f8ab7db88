# Macro placement of the wide banks by query, from the L's corners as in 1.0

set block [ord::get_db_block]
set die [$block getDieArea]
set D [ord::dbu_to_microns [$die xMax]]
set H [expr {$D / 2.0}]
set m $core_margin

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# place_macro puts the pins on the M4 tracks. The macro is then stepped by whole
# track pitches onto a row boundary, so it is flush with the rows and its pins stay
# on tracks.
proc place_on_grid {inst x y orient} {
  global row_height
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set track_y [$tracks getGridY]
  set track [expr {[lindex $track_y 1] - [lindex $track_y 0]}]
  set row [expr {round($row_height * $dbu)}]
  set placed_y [[$inst getBBox] yMin]
  set best ""
  for {set step -45} {$step <= 45} {incr step} {
    set candidate [expr {$placed_y + $step * $track}]
    if {$candidate % $row == 0 && ($best eq "" || abs($candidate - $placed_y) < abs($best - $placed_y))} {
      set best $candidate
    }
  }
  $inst setPlacementStatus PLACED
  place_macro -macro_name $name -location [list $x [expr {double($best) / $dbu}]] -orientation $orient -exact
}

# banks by lane index
set banks {}
set table_macro ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $bank_master} {
    if {![regexp {gen_lane\\?\[(\d+)\\?\]} $name -> lane]} {
      error "bank $name has no gen_lane index"
    }
    dict set banks $lane $inst
  } elseif {$master eq $table_master} {
    set table_macro $inst
  }
}
if {[dict size $banks] != $bank_count || $table_macro eq ""} {
  error "expected $bank_count banks of $bank_master and 1 table, found [dict size $banks] banks"
}
set bank_width [ord::dbu_to_microns [[[dict get $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[dict get $banks 0] getMaster] getHeight]]
set table_width [ord::dbu_to_microns [[$table_macro getMaster] getWidth]]
set table_height [ord::dbu_to_microns [[$table_macro getMaster] getHeight]]

# Each leg holds one pair: the group 0 bank in R180 (pins east), the channel, the
# group 1 bank in MX (pins west). Both orientations put clk at the bottom, towards
# the core_clk pin, and both pin edges face the channel that holds the two lanes.
proc place_pair {left right x0 y0} {
  global banks bank_width pin_channel site_width row_height
  set xl [snap $x0 $site_width]
  set xr [snap [expr {$xl + $bank_width + $pin_channel}] $site_width]
  set y [snap $y0 $row_height]
  place_on_grid [dict get $banks $left] $xl $y R180
  place_on_grid [dict get $banks $right] $xr $y MX
}

# Bank b is {group, leg}: even lanes in the west leg, odd lanes in the south leg
set leg_width [expr {2 * $bank_width + $pin_channel}]

# West leg in the northwest quarter, against the west and north edges. The column
# between the pair and the notch holds the west mapper half.
set west_x [expr {$m + $macro_halo}]
set west_y [expr {$D - $m - $macro_halo - $bank_height}]
place_pair 0 2 $west_x $west_y

# South leg in the southeast quarter, against the south and east edges. The strip
# between the pair and the notch holds the south mapper half.
set south_x [expr {$D - $m - $macro_halo - $leg_width}]
set south_y [expr {$m + $macro_halo}]
place_pair 1 3 $south_x $south_y

# Table near the inner corner, pins west and clk at the bottom
set table_x [snap [expr {$H - $m - $table_offset - $table_width}] $site_width]
set table_y [snap [expr {$H - $m - $table_offset - $table_height}] $row_height]
place_on_grid $table_macro $table_x $table_y MX

foreach inst [concat [dict values $banks] [list $table_macro]] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "MACRO %-45s %-6s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# rows, halos and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
