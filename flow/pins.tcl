# Each pin sits on the die edge with its centre half a length inside.
set die_top [lindex $die_area 3]
foreach place $pin_places {
  lassign $place name layer x y width length
  if {$y == 0} {
    set y [expr {$length / 2.0}]
  } else {
    set y [expr {$die_top - $length / 2.0}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $length]
}
