# pcon kept wires cut inside a pin

# Take out every kept wire that the router cut inside one of its own pins
# The router ends a wire without extension where its worker's box ends, on a gcell line. When a kept wire ends so
# inside a pin, a pass of the ECO's route whose box edge falls on that line brings the pin into the box through the
# cut end but finds none of its access points there, and stops with DRT-1231 (run eco-route-1). These nets keep their
# guides and are routed again.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set grid_lines {}
foreach x [$grid getGridX] {
  dict set grid_lines x$x 1
}
foreach y [$grid getGridY] {
  dict set grid_lines y$y 1
}

set decoder [odb::dbWireDecoder]
set cut_pins {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }

  # List the wire's cut ends on gcell lines
  set ends {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y extension
      if {$extension == 0 && ([dict exists $grid_lines x$x] || [dict exists $grid_lines y$y])} {
        lappend ends $x $y
      }
    }
  }

  # Take out the wire if an end lies on one of the net's pins
  set cut_pin ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    foreach {x y} $ends {
      if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        set cut_pin [$iterm getName]
      }
    }
  }
  if {$cut_pin ne ""} {
    lappend cut_pins $cut_pin
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 980 "Wires removed from [llength $cut_pins] nets cut inside a pin of their own"
foreach pin $cut_pins {
  puts "  $pin"
}
