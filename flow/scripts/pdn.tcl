# pcon power grid

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($micron)}]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Lower straps on M5 and M6
# The M5 straps also cross the SRAMs, whose supply pins are M4 bars.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps in the gaps between the sideband obstructions
# An obstruction starts every 3.072 um from the die edge, so a gap is centred 2.048 um past each start.
# VDD and VSS take neighbouring gaps, and every other pair of gaps is left to signals.
# Stripe offsets count from the core edge to the stripe's centre line.
set centre [expr {ceil(($core_left + 0.5 - 2.048) / 3.072) * 3.072 + 2.048}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {3.072 - 0.544}] -pitch 12.288 \
  -offset [expr {$centre - $core_left}] -starts_with POWER

# M8 mesh
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0 -starts_with POWER

# M9 straps under the bump pads
# VDD bumps sit at x = 25 + 50i um and VSS bumps at x = 50 + 50i um, so three straps of each net run under every 16 um pad.
foreach shift {-6.0 0.0 6.0} {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 \
    -offset [expr {25.0 + $shift - $core_left}] -starts_with POWER
}

# Vias between the layers
# The M6 to M7 and M8 to M9 cut pitches keep the via arrays within the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins from the M5 straps
set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name srams -macro -cells [lsort -unique $sram_masters] -halo {2.0 2.0 2.0 2.0} \
  -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}
