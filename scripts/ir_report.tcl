# pcon static IR drop of one workload

source [file join [file dirname [info script]] power_setup.tcl]

# Every supply pin must be on its net, or its cell draws no current from the grid
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  error "$loose supply pins of cells are on no net"
}

# Set the SRAM power of the workload, by short name
# The SRAM Liberty read here carries pin loads but no power, so the grid sees only this figure for each macro.
set macros [open $::env(PCON_MACRO_POWER)]
while {[gets $macros line] >= 0} {
  lassign $line name watts
  set_pdnsim_inst_power -inst $name -power $watts
}
close $macros

report_power -digits 6

# Solve each rail, fed only at the bumps
set_pdnsim_net_voltage -net VDD -voltage $::env(PCON_VDD)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net $::env(PCON_NETS) {
  analyze_power_grid -net $net -vsrc $::env(PCON_WORK)/$net.loc \
    -voltage_file $::env(PCON_WORK)/$::env(PCON_LABEL).$net.voltage.csv
}
