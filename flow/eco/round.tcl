# ============================================================================
# round.tcl         ECO round of a revision: the base's round with the
#                   repair's buffer trees taken as Steiner trees
# ============================================================================

# OpenROAD's repair_timing selects the detailed-route parasitics source on
# any block whose nets all have wires, and then builds the tree of every
# net that it rebuffers from the global router's routes in memory. A
# session that starts from a routed database has none: after
# 'global_route -start_incremental' the router holds no segment for any
# net (the reserve revision on run 16, with the resizer's repair_net debug
# on, printed 183 pins and 0 route segments). Every rebuffering then fails
# with RSZ-0075, and a net whose driver shares its gcell with one of its
# loads stops the whole repair with RSZ-0074: on run 16 that was
# u_ob.fetch_check_entry[1]'s net, whose driver and load rebuffer15259
# lie 0.3 um apart.
#
# The revision's round therefore repairs with the placement source, whose
# trees are Steiner trees from the pins: while repair_timing runs, the
# routed check that selects the detailed-route source answers no. Timing
# before the repair is the extracted block's all the same (eco.tcl reads
# its SPEF), and only the nets that the repair changes are estimated.
# The base's ECO stage keeps flow/tcl/eco.tcl, whose rounds close the base
# by resizing and repeat run 16's block exactly at a fixed thread count.

rename ::repair_timing ::eco_routed_repair_timing
proc ::repair_timing {args} {
  rename ::design_is_routed ::eco_design_is_routed
  proc ::design_is_routed {args} {
    return 0
  }
  try {
    est::set_parasitics_src placement
    ::eco_routed_repair_timing {*}$args
  } finally {
    rename ::design_is_routed {}
    rename ::eco_design_is_routed ::design_is_routed
  }
}

source flow/tcl/eco.tcl
