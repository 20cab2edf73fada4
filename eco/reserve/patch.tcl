# ============================================================================
# patch.tcl         Tracker reserve on the routed base
# ============================================================================

# The two flags are registered from the next cycle's F - R. The base forms
# free_base = F + the entries freed in this cycle, reserve_base = R +
# grant + a restored home node retry, and unreserved_accept, an accept
# that spends no P-credit (one with AllowRetry, or one that finds none
# outstanding). With the limit L = reserve_base + 16, f_lt16 is set
# exactly when free_base < L + unreserved_accept and f_lt17 when
# free_base < L + 1 + unreserved_accept. F and R come from the inverted
# outputs of their register bits, which settle long before the base's
# sums.
foreach bit {4 5 6 7 8} {
  set nf($bit) [flop_state_inverse "u_alloc.free_count\[$bit\]"]
}
foreach bit {7 8} {
  set nr($bit) [flop_state_inverse "u_alloc.pcrd_reserve\[$bit\]"]
}
set r8 [add_gate INVx1 [list A $nr(8)]]

# Bits 5, 6, 8 and 9 of free_base are formed here, the rest taken from the
# base. A sum that adds less than 2^(k-1) carries into bit k exactly when
# bit k-1 is 1 in the register and 0 in the sum. Nets of the base that
# equal free_base[5] and [6] except while a request is accepted pass for
# them in the search, so those two are not taken from the base.
set free_base_0_n [inverse_net free_base_0]
foreach bit {1 2 3 4 7} {
  set free_base($bit) [signal_net free_base_$bit]
}
set carry5       [add_gate NOR2x1  [list A $nf(4) B $free_base(4)]]
set free_base(5) [add_gate XNOR2x1 [list A $nf(5) B $carry5]]
set carry6       [add_gate NOR3x1  [list A $nf(5) B $nf(4) C $free_base(4)]]
set free_base(6) [add_gate XNOR2x1 [list A $nf(6) B $carry6]]
set carry8       [add_gate NOR2x1  [list A $nf(7) B $free_base(7)]]
set free_base(8) [add_gate XNOR2x1 [list A $nf(8) B $carry8]]
set free_base(9) [add_gate NOR3x1  [list A $nf(8) B $nf(7) C $free_base(7)]]

# Limit, inverted. Bits 0 to 3 are those of reserve_base, and bits 4 to 7
# take the carry of the 16 through bits 4 up. The carry c into bit 8 is
# either R's own (R[7] set and reserve_base[7] clear) or that of the 16
# (reserve_base[7:4] all set), never both, so bit 8 of L is R[8] ^ c and
# bit 9 is R[8] & c. Each is one complex gate on R[8] and the two terms of
# c, so that both are ready with the lower bits.
foreach bit {0 4 5 6 7} {
  set reserve_base($bit) [signal_net reserve_base_$bit]
}
foreach bit {1 2 3} {
  set limit_n($bit) [inverse_net reserve_base_$bit]
}
set ones6      [add_gate AND2x2    [list A $reserve_base(4) B $reserve_base(5)]]
set ones7      [add_gate AND3x1    [list A $reserve_base(4) B $reserve_base(5) C $reserve_base(6)]]
set ones8      [add_gate AND4x1    [list A $reserve_base(4) B $reserve_base(5) C $reserve_base(6) D $reserve_base(7)]]
set ones8_n    [add_gate NAND4xp75 [list A $reserve_base(4) B $reserve_base(5) C $reserve_base(6) D $reserve_base(7)]]
set own_carry8   [add_gate NOR2x1  [list A $nr(7) B $reserve_base(7)]]
set own_carry8_n [add_gate OR2x2   [list A $nr(7) B $reserve_base(7)]]
set limit_n(4) $reserve_base(4)
set limit_n(5) [add_gate XNOR2x1 [list A $reserve_base(5) B $reserve_base(4)]]
set limit_n(6) [add_gate XNOR2x1 [list A $reserve_base(6) B $ones6]]
set limit_n(7) [add_gate XNOR2x1 [list A $reserve_base(7) B $ones7]]
set limit_n(8) [add_gate AO322x2 [list A1 $nr(8) A2 $own_carry8_n A3 $ones8_n B1 $r8 B2 $own_carry8 C1 $r8 C2 $ones8]]
set limit_n(9) [add_gate AOI22x1 [list A1 $r8 A2 $own_carry8 B1 $r8 B2 $ones8]]

# free_base >= L + unreserved_accept is the carry out of free_base + !L +
# !unreserved_accept, G | P & !unreserved_accept with the generate G and
# propagate P of the sum, and free_base >= L + 1 is G alone. Bits 0 to 4
# come from the base and bits 5 to 9 two gates later, so bits 0 to 3 are
# combined while the others are formed. A level's inputs come inverted or
# true and leave in the other polarity.
proc combine_halves {inputs_inverted high low} {
  global generate propagate
  set range "[lindex [split $high :] 0]:[lindex [split $low :] end]"
  if {$inputs_inverted} {
    set generate($range)  [add_gate OAI21x1 [list A1 $propagate($high) A2 $generate($low) B $generate($high)]]
    set propagate($range) [add_gate NOR2x1  [list A $propagate($high) B $propagate($low)]]
  } else {
    set generate($range)  [add_gate AOI21x1 [list A1 $propagate($high) A2 $generate($low) B $generate($high)]]
    set propagate($range) [add_gate NAND2x1 [list A $propagate($high) B $propagate($low)]]
  }
}

set generate(0)  [add_gate NOR2x1  [list A $free_base_0_n B $reserve_base(0)]]
set propagate(0) [add_gate NAND2x1 [list A $free_base_0_n B $reserve_base(0)]]
foreach bit {1 2 3} {
  set generate($bit)  [add_gate AND2x2 [list A $free_base($bit) B $limit_n($bit)]]
  set propagate($bit) [add_gate OR2x2  [list A $free_base($bit) B $limit_n($bit)]]
}
foreach bit {4 5 6 7 8 9} {
  set generate($bit)  [add_gate NAND2x1 [list A $free_base($bit) B $limit_n($bit)]]
  set propagate($bit) [add_gate NOR2x1  [list A $free_base($bit) B $limit_n($bit)]]
}

combine_halves 0 1 0
combine_halves 0 3 2
combine_halves 1 3:2 1:0
foreach {high low} {9 8 7 6 5 4} {
  combine_halves 1 $high $low
}
combine_halves 0 9:8 7:6
combine_halves 0 5:4 3:0
combine_halves 1 9:6 5:0

# free_base >= L + 2, for f_lt17 after an unreserved accept, is G unless
# free_base = L + 1, when the sum free_base + !L is 1024. With the bits
# below at 0, the carry into a bit is the propagate of the bit below, so
# each bit's sum is 0 when its half sum equals that propagate, and no
# carry chain is needed. Bits 0 to 3 have true propagates, the others
# inverted. Bit 9 is left out, since with G and bits 0 to 8 at 0 the sum
# is 1024 or 1536, and 1536 needs free_base = L + 513, at least 529, above
# the 518 that the 9-bit F and the 3-bit free count can reach.
set half_sum(0) [add_gate XOR2x1 [list A $free_base_0_n B $reserve_base(0)]]
foreach bit {1 2 3 4 5 6 7 8} {
  set half_sum($bit) [add_gate XOR2x1 [list A $free_base($bit) B $limit_n($bit)]]
}
set sum_set(0) $half_sum(0)
foreach bit {1 2 3 4} {
  set sum_set($bit) [add_gate XOR2x1 [list A $half_sum($bit) B $propagate([expr {$bit - 1}])]]
}
foreach bit {5 6 7 8} {
  set sum_set($bit) [add_gate XNOR2x1 [list A $half_sum($bit) B $propagate([expr {$bit - 1}])]]
}
set sum_clear_low  [add_gate NOR4xp75 [list A $sum_set(0) B $sum_set(1) C $sum_set(2) D $sum_set(3)]]
set sum_clear_mid  [add_gate NOR3x1   [list A $sum_set(4) B $sum_set(5) C $sum_set(6)]]
set sum_clear_high [add_gate NOR2x1   [list A $sum_set(7) B $sum_set(8)]]
set sum_set_any    [add_gate NAND3x1  [list A $sum_clear_low B $sum_clear_mid C $sum_clear_high]]

# The core reset clears the flags with the count. Its tree is taken where
# it passes the free count register.
set reset_root [signal_root_reading reset u_core_reset.stage2]
set count_flop [find_flop "u_alloc.free_count\[4\]"]
set reset      [tree_net_near $reset_root + $count_flop]

# Both flags join the free count's clock leaf and scan chain. The base
# carries unreserved_accept inverted, which the last gates take as it is,
# so the late accept enters only there.
set spent_n      [inverse_net unreserved_accept]
set next_below16 [add_gate AOI211x1 [list A1 $propagate(9:0) A2 $spent_n B $generate(9:0) C $reset]]
set not_below16  [add_flop [register_name u_alloc.f_lt16] $next_below16 "u_alloc.free_count\[4\]"]
set next_below17 [add_gate AOI221x1 [list A1 $generate(9:0) A2 $spent_n B1 $generate(9:0) B2 $sum_set_any C $reset]]
set not_below17  [add_flop [register_name u_alloc.f_lt17] $next_below17 "u_alloc.free_count\[4\]"]

# Class 1 grants held below 17. The grant reads the class 1 waits as
# wait1 != 0, which the flags mask as the patched RTL writes it, so that
# the grant, its class, the decrement of the class 1 waits and
# reserve_base all follow. f_lt16 is only set with f_lt17, but the mask
# reads it too, as the patched RTL does, because the base's wait1 logic
# does not handle a class 1 grant beside a class 1 retry, which f_lt16
# set with f_lt17 clear would otherwise give in the equivalence check.
set grant_allowed [add_gate AND2x2 [list A $not_below16 B $not_below17]]
mask_signal wait1_any $grant_allowed

# Class 1 requests with AllowRetry retried below 16. The check's own gate
# reads F > R + 1 from its register, which is early, and the late request
# decode comes in on its other inputs, so the class and the flag are
# folded into the register's input in one gate, !F' = !(F & (!class |
# !flag)), instead of the gate's output. The base's accept, and with it
# unreserved_accept, follow.
if {[has_signal ok_allow_retry]} {
  set register_input [root_input_from ok_allow_retry u_alloc.f_gt_r1]
  set not_class [tree_net_near [inverse_net request_class] + [$register_input getInst]]
  set register_state [add_gate INVx1 [list A [$register_input getNet]]]
  reconnect $register_input [add_gate OAI21x1 [list A1 $not_class A2 $not_below16 B $register_state]]
} else {
  set class_allowed [add_gate OR2x2 [list A [inverse_net request_class] B $not_below16]]
  set retry_allowed [add_gate OR2x2 [list A [inverse_net allow_retry] B $class_allowed]]
  mask_signal want_accept $retry_allowed
}
