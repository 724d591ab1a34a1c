# Setup repair of the ECO rounds against sign-off's extraction, read again after each pass
#
# The resizer times every net that it changes with a placement estimate, although a resized cell or a swapped pin
# keeps its routed wire. On the routed database of run full-6 the second round's repair read +13.0 ps after one
# resize and two pin swaps on the SRAM address paths of gen_bank[7], and the route then gave -23.9 ps: the estimates
# had taken the place of the extracted wires of the nets that it touched, and the repair stopped. Each pass therefore
# reads the extraction again, so that every net that keeps its wire is timed as extracted and only the new nets keep
# their estimates, and repairs again while setup is missed. A net that a new buffer splits keeps its whole extracted
# wire on the driver's side, which is pessimistic.
#
# The repair swaps no pins. The extraction names each wire's end by its pin, so after a swap of two inputs the wire
# still ends at the old pin, and the input that the swap moves onto it is timed with no wire at all. In the first
# release 1.1 build each round's repair swapped inputs on the address paths of gen_bank[7] (two swaps, then one) and
# read +12.9 and +13.0 ps, and the routes gave -27.7 and -23.9 ps; reading the extraction again showed the same
# +12.9 ps. A resize keeps the extracted wires in place and is timed as routed (-31.2 to -29.0 ps for one AND2x2 made
# AND2x4 on that path, in a trial session on that database).
#
# Nor does it remove buffers: that move rebuilds a net's tree from its global route, which the ECO's incremental global
# route does not hold for every net, and it stopped the second round with RSZ-0074 on a u_frl_packer/u_scheduler net
# once pin swaps were off (the same trial database). The ECO keeps every wire that it can, so removing a buffer is not
# its move anyway.
# Read sign-off's extraction of the routed database at each corner of the session, then the constraints again, so
# that the port budgets take their reference pins from the extracted clock arrivals. Both ECO rounds call it before
# their repair and after each pass of it.
proc read_extraction {} {
  set spef_of_corner [dict create slow SS fast FF]
  foreach corner $::env(CORNERS) {
    if {![dict exists $spef_of_corner $corner]} {
      utl::error FLW 994 "The ECO repairs at the slow and fast corners only, not at $corner"
    }
    set spef [file join $::env(PCON_ECO_SPEF_DIR) "[dict get $spef_of_corner $corner].spef"]
    if {![file exists $spef]} {
      utl::error FLW 985 "No extraction for corner $corner: $spef"
    }
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  source $::env(PCON_SDC)
}

proc repair_setup_on_extraction {read_proc passes} {
  set ::env(SKIP_PIN_SWAP) 1
  set ::env(SKIP_BUFFER_REMOVAL) 1
  for {set pass 1} {$pass <= $passes} {incr pass} {
    repair_timing_helper -setup
    $read_proc
    set worst [sta::worst_slack_cmd max]
    utl::info FLW 997 [format "Setup repair pass %d of %d: worst setup %.1f ps with the extraction read again" \
      $pass $passes [expr {$worst * 1e12}]]
    if {$worst >= 0} {
      return
    }
  }
  utl::warn FLW 998 "Setup still missed after $passes repair passes on the extraction"
}
