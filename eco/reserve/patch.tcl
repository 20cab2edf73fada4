# ============================================================================
# patch.tcl         Tracker reserve on the routed base
# ============================================================================

# The flag is registered from the free count F and the entries R released
# in this cycle (0 to 4, one per source of the completion unit): the next
# count F + R - accept is below 16 exactly when F + R is below 16 +
# accept. Both sides of accept are prepared from registers and the freed
# terms, and accept, which comes last, enters the last gate. F comes from
# the inverted outputs of its register bits.
foreach bit {0 1 2 3 4 5 6 7 8} {
  set nf($bit) [flop_state_inverse "u_alloc.free_count\[$bit\]"]
}

# R <= 0, 1, 2 and 3 from the four freed terms, which the base carries
# inverted
foreach source {0 1 2 3} {
  set not_freed($source) [inverse_net freed_$source]
}
set any01  [add_gate NAND2x1 [list A $not_freed(0) B $not_freed(1)]]
set any23  [add_gate NAND2x1 [list A $not_freed(2) B $not_freed(3)]]
set both01 [add_gate NOR2x1  [list A $not_freed(0) B $not_freed(1)]]
set both23 [add_gate NOR2x1  [list A $not_freed(2) B $not_freed(3)]]
set r_le0 [add_gate NOR2x1   [list A $any01 B $any23]]
set r_le1 [add_gate AOI211x1 [list A1 $any01 A2 $any23 B $both01 C $both23]]
set r_le2 [add_gate AOI22x1  [list A1 $both01 A2 $any23 B1 $both23 B2 $any01]]
set r_le3 [add_gate NAND2x1  [list A $both01 B $both23]]

# The low four bits of F at most 14, 13, 12 and 11
set low_le14 [add_gate OR4x1   [list A $nf(0) B $nf(1) C $nf(2) D $nf(3)]]
set low_le13 [add_gate OR3x1   [list A $nf(1) B $nf(2) C $nf(3)]]
set low_le12 [add_gate AO211x2 [list A1 $nf(0) A2 $nf(1) B $nf(2) C $nf(3)]]
set low_le11 [add_gate OR2x2   [list A $nf(2) B $nf(3)]]

# The core reset clears the flag with the count. Its tree is taken where
# it passes the free count register.
set reset_root [signal_root_reading reset u_core_reset.stage2]
set count_flop [find_flop "u_alloc.free_count\[4\]"]
set reset      [tree_net_near $reset_root + $count_flop]
set not_reset  [tree_net_near $reset_root - $count_flop]

# F below 16 (bits 8 to 4 clear), and F exactly 16 with nothing released,
# both out of reset
set high_zero4 [add_gate AND4x1 [list A $nf(5) B $nf(6) C $nf(7) D $nf(8)]]
set high_zero  [add_gate AND3x1 [list A $high_zero4 B $nf(4) C $not_reset]]
set low_zero   [add_gate AND4x1 [list A $nf(0) B $nf(1) C $nf(2) D $nf(3)]]
set not_sixteen [add_gate NAND3x1 [list A $high_zero4 B $low_zero C $r_le0]]
set sixteen    [add_gate NOR3x1 [list A $nf(4) B $not_sixteen C $reset]]

# Without an allocation, F + R <= 15: the low bits at most 15 - R
set kept_terms [add_gate AO222x2 [list A1 $r_le1 A2 $low_le14 B1 $r_le2 B2 $low_le13 C1 $r_le3 C2 $low_le12]]
set kept_low   [add_gate OR3x1 [list A $kept_terms B $r_le0 C $low_le11]]
set not_kept   [add_gate NAND2x1 [list A $high_zero B $kept_low]]

# With an allocation, F + R <= 16: the low bits at most 16 - R, or F = 16
# with R = 0. It holds wherever the case without one does.
set taken_terms [add_gate AO221x1 [list A1 $r_le2 A2 $low_le14 B1 $r_le3 B2 $low_le13 C $r_le1]]
set taken_low   [add_gate OR2x2 [list A $taken_terms B $low_le12]]
set not_taken   [add_gate AOI21x1 [list A1 $high_zero A2 $taken_low B $sixteen]]

# The base carries accept inverted, so the last gate takes it as it is
set next_below [add_gate OAI21x1 [list A1 [inverse_net accept] A2 $not_taken B $not_kept]]
set not_below [add_flop [register_name u_alloc.f_lt16] $next_below "u_alloc.free_count\[4\]"]

# Class 1 grants held below 16 free entries. The grant reads the class 1
# waits as wait1 != 0, which the flag masks as the patched RTL writes it,
# so that the grant, its class and the decrement of the class 1 waits all
# follow. The base carries wait1 != 0 inverted.
set below [add_gate INVx1 [list A $not_below]]
mask_signal wait1_any $not_below $below

# Class 1 requests with AllowRetry retried below 16 free entries. The
# check's own gate reads F > R + 1 from its register, which is early, and
# the late request decode comes in on its other inputs, so the class and
# the flag are folded into the register's input in one gate, !F' =
# !(F & (!class | !flag)), instead of the gate's output.
if {[has_signal ok_allow_retry]} {
  set register_input [root_input_from ok_allow_retry u_alloc.f_gt_r1]
  set not_class [tree_net_near [inverse_net request_class] + [$register_input getInst]]
  set register_state [add_gate INVx1 [list A [$register_input getNet]]]
  reconnect $register_input [add_gate OAI21x1 [list A1 $not_class A2 $not_below B $register_state]]
} else {
  set class_allowed [add_gate OR2x2 [list A [inverse_net request_class] B $not_below]]
  set retry_allowed [add_gate OR2x2 [list A [inverse_net allow_retry] B $class_allowed]]
  mask_signal want_accept $retry_allowed
}
