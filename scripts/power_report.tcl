# pcon power of one workload

source [file join [file dirname [info script]] power_setup.tcl]

report_power -digits 6

# Power of every cell, for the breakdowns
report_power -instances [get_cells *] -digits 6 > $::env(PCON_INSTANCES)

# Strip the transitions from every register pin but the clock
# Each pin keeps its duty, because the clock pin's energy depends on the state of the others. All duties are read
# before the first change, since every change makes the next read propagate the activity again.
set registers {}
set duties {}
set list [open $::env(PCON_REGISTERS)]
while {[gets $list line] >= 0} {
  lassign $line name clock_pin
  set cell [get_cells $name]
  lappend registers $cell
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ne $clock_pin} {
      lappend duties $pin [lindex [get_property $pin activity] 1]
    }
  }
}
close $list
foreach {pin duty} $duties {
  set_power_activity -pins $pin -activity 0 -duty $duty
}
puts "Stripped the transitions of [expr {[llength $duties] / 2}] pins on [llength $registers] registers"

# Register power with only the clock pin active
report_power -instances $registers -digits 6 > $::env(PCON_CLOCK_PINS)
