# pcon macro placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

# Macros of one master in index order
# Instances sort by the numbers in their paths, so bank 2 comes before bank 10.
proc sorted_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [regexp -all -inline {\d+} [$inst getName]] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -command compare_indices $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc compare_indices {a b} {
  foreach x [lindex $a 0] y [lindex $b 0] {
    if {$x eq ""} { return -1 }
    if {$y eq ""} { return 1 }
    if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
  }
  return [string compare [[lindex $a 1] getName] [[lindex $b 1] getName]]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
}

# Soft blockage over a channel, in microns
proc block_channel {left bottom right top} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($left * $micron)}] [expr {round($bottom * $micron)}] \
    [expr {round($right * $micron)}] [expr {round($top * $micron)}]]
  $blockage setSoft
}

# Rate-buffer banks along the north edge
# Banks pair up as MY then R0 so that both pin edges face a 10 um channel, and pairs stand back to back 4 um apart (two halos).
set ingress_width 40.0
set channel 10.0
set gap 4.0
set banks [sorted_macros fakeram_256x128]
if {[llength $banks] != 8} {
  utl::error FLW 911 "Expected 8 fakeram_256x128 banks, found [llength $banks]"
}
lassign [size_of [lindex $banks 0]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $channel}]
set bank_bottom [expr {$core_top - $bank_height}]
for {set pair 0} {$pair < 4} {incr pair} {
  set left [expr {$core_left + $ingress_width + $pair * ($pair_width + $gap)}]
  set right [expr {$left + $bank_width + $channel}]
  place_macro -macro_name [[lindex $banks [expr {2 * $pair}]] getName] \
    -location [list $left $bank_bottom] -orientation MY
  place_macro -macro_name [[lindex $banks [expr {2 * $pair + 1}]] getName] \
    -location [list $right $bank_bottom] -orientation R0
  block_channel [expr {$left + $bank_width}] $bank_bottom $right $core_top
}
utl::info FLW 912 "Placed 8 rate-buffer banks from x = [expr {$core_left + $ingress_width}] um"

# Audio sample stores around a channel at the middle of the south edge
set samples [sorted_macros fakeram7_256x32]
if {[llength $samples] != 2} {
  utl::error FLW 913 "Expected 2 fakeram7_256x32 stores, found [llength $samples]"
}
lassign [size_of [lindex $samples 0]] sample_width sample_height
set middle [expr {($core_left + $core_right) / 2.0}]
set left [expr {$middle - $channel / 2.0 - $sample_width}]
set right [expr {$middle + $channel / 2.0}]
place_macro -macro_name [[lindex $samples 0] getName] -location [list $left $core_bottom] -orientation MY
place_macro -macro_name [[lindex $samples 1] getName] -location [list $right $core_bottom] -orientation R0
block_channel [expr {$left + $sample_width}] $core_bottom $right [expr {$core_bottom + $sample_height}]

# Infoframe store east of them, pins facing east
set infoframes [sorted_macros fakeram7_128x64]
if {[llength $infoframes] != 1} {
  utl::error FLW 914 "Expected 1 fakeram7_128x64 store, found [llength $infoframes]"
}
place_macro -macro_name [[lindex $infoframes 0] getName] \
  -location [list [expr {$right + $sample_width + $gap}] $core_bottom] -orientation MY
utl::info FLW 915 "Placed the audio and infoframe stores around x = $middle um"

# Fix every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    puts "  [$inst getName] [$inst getOrient] at [expr {[lindex [$inst getLocation] 0] / double($micron)}] [expr {[lindex [$inst getLocation] 1] / double($micron)}]"
  }
}
