# pcon names that read back from a SPEF

# Rename top-level cells and nets whose names hold a hierarchy divider
# The tree builder names a cloned clock gate and its net after the original's full path (clone_1_u_rate_buffer/_3473_
# and clonenet_1_u_rate_buffer/_1657_) but puts them in the top module. A session that reads the SPEF back takes the
# '/' for a divider, finds no such instance, and times the net without wire (STA-1650, run eco-8). Each '/' of such a
# name becomes '_'.
proc hierarchical_name {block name} {
  set parts [split [string map {\\/ \x01} $name] /]
  set module [$block getTopModule]
  foreach part [lrange $parts 0 end-1] {
    set child [$module findModInst [string map {\x01 \\/} $part]]
    if {$child eq "NULL"} {
      return 0
    }
    set module [$child getMaster]
  }
  return 1
}

proc flat_name {name exists} {
  set base [string map {\x01 \\/} [string map {/ _} [string map {\\/ \x01} $name]]]
  set candidate $base
  set index 0
  while {[{*}$exists $candidate] ne "NULL"} {
    set candidate ${base}_[incr index]
  }
  return $candidate
}

set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first / [string map {\\/ {}} $name]] >= 0 && ![hierarchical_name $block $name]} {
    set new_name [flat_name $name [list $block findInst]]
    $inst rename $new_name
    utl::info FLW 897 "Cell $name renamed $new_name"
    incr renamed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string first / [string map {\\/ {}} $name]] >= 0 && ![hierarchical_name $block $name]} {
    set new_name [flat_name $name [list $block findNet]]
    $net rename $new_name
    utl::info FLW 898 "Net $name renamed $new_name"
    incr renamed
  }
}
utl::info FLW 899 "Names with a '/' outside the hierarchy: $renamed renamed"
