# ============================================================================
# patch.tcl         Tracker reserve on the routed base
# ============================================================================

# The flag is registered from the free count's next value, which is below
# 16 exactly when its bits 8 to 4 are all 0. Reset loads 256, so the flag
# resets to 0 with it.
set next_count {}
foreach bit {4 5 6 7 8} {
  lappend next_count [flop_data "u_alloc.free_count\[$bit\]"]
}
set next_high [add_gate OR5x1 [list A [lindex $next_count 0] B [lindex $next_count 1] \
  C [lindex $next_count 2] D [lindex $next_count 3] E [lindex $next_count 4]]]
set next_below [add_gate INVx1 [list A $next_high]]
set not_below [add_flop [register_name u_alloc.f_lt16] $next_below "u_alloc.free_count\[4\]"]

# Class 1 grants held below 16 free entries. The class arrives late, so it
# meets the flag in one NAND, and the grant's inverse copies take the AND
# of the two instead of an inverter behind the NAND.
set below [add_gate INVx1 [list A $not_below]]
set grant_allowed [add_gate NAND2x1 [list A [signal_net grant_class] B $below]]
set grant_held [add_gate AND2x2 [list A [signal_net grant_class] B $below]]
mask_signal grant $grant_allowed $grant_held

# Class 1 requests with AllowRetry retried below 16 free entries
set class_allowed [add_gate OR2x2 [list A [inverse_net request_class] B $not_below]]
if {[has_signal ok_allow_retry]} {
  mask_signal ok_allow_retry $class_allowed
} else {
  set retry_allowed [add_gate OR2x2 [list A [inverse_net allow_retry] B $class_allowed]]
  mask_signal want_accept $retry_allowed
}
