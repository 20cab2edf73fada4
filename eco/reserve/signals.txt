# ============================================================================
# signals.txt       Reference signals that the reserve ECO connects to
# ============================================================================

keep             c2c_alloc*/w:* c2c_completion*/w:freed c2c_completion*/w:first_q c2c_csr*/w:access_address

# Register addresses of CTRL to RETRY_WAIT1 and of the node map, whose
# write strobes would otherwise be taken for the reset
bias             u_csr.access_address  0x000:0x014:4 0x100:0x1FC:4

# An entry is freed when its first source is set and its group is not
# empty. Random groups are never empty, so without these the first-source
# registers pass for the freed terms (run 16's first layout of this
# revision took them, and counted entries that were not freed). The
# class 0 and class 1 waits, which are never all clear at random, are set
# in some vectors too, so that the class 1 grant and the waits' updates
# are compared. F and R are set around the reserve, so that F - R meets
# both flags' thresholds, and near their top, where the sums carry into
# bits 8 and 9. A bias sets its values in turn and leaves one share
# random, so the lists differ in length, and the values meet in every
# combination.
bias             u_tracker.u_completion.freed_group_q[0]  0
bias             u_tracker.u_completion.freed_group_q[1]  0
bias             u_tracker.u_completion.freed_group_q[2]  0
bias             u_tracker.u_completion.freed_group_q[3]  0
bias             u_alloc.wait0                            0
bias             u_alloc.wait1                            0 0x001
bias             u_alloc.free_entries                     0x000:0x015:1 0x1FC:0x1FF:1
bias             u_alloc.reserve                          0x000:0x007:1 0x1FE 0x1FF

# Label            Reference  Expression
free_base_0        base       u_alloc.free_base[0]
free_base_1        base       u_alloc.free_base[1]
free_base_2        base       u_alloc.free_base[2]
free_base_3        base       u_alloc.free_base[3]
free_base_4        base       u_alloc.free_base[4]
free_base_7        base       u_alloc.free_base[7]
reserve_base_0     base       u_alloc.reserve_base[0]
reserve_base_1     base       u_alloc.reserve_base[1]
reserve_base_2     base       u_alloc.reserve_base[2]
reserve_base_3     base       u_alloc.reserve_base[3]
reserve_base_4     base       u_alloc.reserve_base[4]
reserve_base_5     base       u_alloc.reserve_base[5]
reserve_base_6     base       u_alloc.reserve_base[6]
reserve_base_7     base       u_alloc.reserve_base[7]
unreserved_accept  base       u_alloc.accept & ~u_alloc.reserve_drop
wait1_any          base       u_alloc.wait1[0] | u_alloc.wait1[1] | u_alloc.wait1[2] | u_alloc.wait1[3] | u_alloc.wait1[4] | u_alloc.wait1[5] | u_alloc.wait1[6] | u_alloc.wait1[7] | u_alloc.wait1[8]
ok_allow_retry     base       u_alloc.ok_allow_retry
want_accept        base       u_alloc.want_accept
allow_retry        base       u_alloc.allow_retry
request_class      base       u_alloc.request_class
reset              base       u_alloc.rst
