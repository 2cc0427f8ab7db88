# Pins by edge. The die is the L, so the notch edges are placed pin by pin.

set block [ord::get_db_block]
set D [ord::dbu_to_microns [[$block getDieArea] xMax]]
set H [expr {$D / 2.0}]
set m $core_margin

proc port_names {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  if {[llength $names] == 0} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Pins on a notch edge are centred half a pin length inside the die, so that the
# shape ends on the edge instead of straddling it.
proc spread_pins {names layer fixed from to vertical_edge} {
  global notch_pin_length
  set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set fixed [expr {$fixed - $notch_pin_length / 2.0}]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    if {$vertical_edge} {
      place_pin -pin_name $name -layer $layer -location [list $fixed $along] -pin_size [list $notch_pin_length $width]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along $fixed] -pin_size [list $width $notch_pin_length]
    }
    incr index
  }
}

# LLR lanes on the notch's inner edges, lane 0 of each leg next to the inner corner
set data_bits [llength [port_names llr_data*]]
set half_bits [expr {$data_bits / 2}]
set west_data {}
set south_data {}
for {set bit 0} {$bit < $data_bits} {incr bit} {
  if {$bit < $half_bits} { lappend west_data "llr_data\[$bit\]" } else { lappend south_data "llr_data\[$bit\]" }
}
set corner_room 6.0
spread_pins $west_data $pin_layer_h $H [expr {$H + $corner_room}] [expr {$D - $m - 2.0}] 1
spread_pins $south_data $pin_layer_v $H [expr {$H + $corner_room}] [expr {$D - $m - 2.0}] 0

# handshake at the inner corner
spread_pins [concat [port_names llr_valid] [port_names llr_ready]] $pin_layer_h $H \
  [expr {$H + 1.0}] [expr {$H + $corner_room - 1.0}] 1
spread_pins [concat [port_names llr_slot*] [port_names llr_last]] $pin_layer_v $H \
  [expr {$H + 1.0}] [expr {$H + $corner_room - 1.0}] 0

# core_clk a quarter of the width from the west corner
place_pin -pin_name core_clk -layer $pin_layer_v -location [list [expr {$D / 4.0}] 0]

# ingress and its clock on the west edge of the southwest quarter
set west_edge [concat [port_names in_*] [port_names ch_clk] [port_names ch_rst_n]]
set_io_pin_constraint -pin_names $west_edge -region left:[expr {$m + 2.0}]-[expr {$H - 4.0}]

# APB, test and the other clocks and resets on the south edge, clear of the south leg
set apb_edge [concat [port_names apb_*] [port_names pclk] [port_names pclk_rst_n]]
set test_edge [concat [port_names scan_*] [port_names test_mode] [port_names core_rst_n]]
set_io_pin_constraint -pin_names $apb_edge -region bottom:[expr {$m + 2.0}]-[expr {$D / 4.0 - 3.0}]
set_io_pin_constraint -pin_names $test_edge -region bottom:[expr {$D / 4.0 + 3.0}]-[expr {$H + 4.0}]

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v
