# pcon design with workload activity

foreach library $::env(PCON_LIBS) {
  read_liberty $library
}
read_db $::env(PCON_ODB)
read_sdc $::env(PCON_SDC)

# Parasitics, extracted where a SPEF exists
source $::env(PCON_RC)
if {$::env(PCON_SPEF) ne ""} {
  read_spef $::env(PCON_SPEF)
} else {
  estimate_parasitics -placement
}

# Give every cell the short name that the activity file uses
# The database escapes brackets in names where the netlist does not.
set short_names [dict create]
set names [open $::env(PCON_NAMES)]
while {[gets $names line] >= 0} {
  dict set short_names [lindex $line 1] [lindex $line 0]
}
close $names
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {[dict exists $short_names $plain]} {
    $inst rename [dict get $short_names $plain]
    incr renamed
  }
}
puts "Renamed $renamed of [dict size $short_names] netlist cells"
if {$renamed != [dict size $short_names]} {
  error "the database lacks [expr {[dict size $short_names] - $renamed}] cells of the simulated netlist"
}

# Activity of the workload window
read_saif -scope pcon_tb/dut $::env(PCON_SAIF)
report_activity_annotation
