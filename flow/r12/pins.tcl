# Pins of release 1.0
# The pin placer orders pins by the netlist, which 1.2 changes, while the top
# level keeps the 1.0 abstract. Every signal pin is put back where the committed
# pin table of 1.0 has it.
set table [file join $flow_dir .. doc pin_order.rst]
set handle [open $table]
set placed 0
foreach line [split [read $handle] \n] {
  if {![regexp {^(\S+)\s+(input|output)\s+(South|West|Notch south|Notch west)\s+(M\d)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*$} \
      $line -> name direction edge layer x y width]} { continue }
  if {$layer eq $pin_layer_v} {
    set size [list $width $notch_pin_depth]
  } else {
    set size [list $notch_pin_depth $width]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
  incr placed
}
close $handle
if {$placed != 531} { error "$placed pins placed from $table, expected 531" }
puts "PINS $placed pins placed from the 1.0 pin table"
