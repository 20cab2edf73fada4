# ============================================================================
# patch.tcl         Orphan flag on the routed base
# ============================================================================

# Orphan events
set data_orphan [add_gate NOR2x1 [list A [inverse_net data_valid] B [signal_net data_known]]]
set response_orphan [add_gate NOR3x1 [list A [inverse_net response_valid] \
  B [signal_net response_indexed] C [signal_net response_grant]]]
set orphan [add_gate OR2x2 [list A $data_orphan B $response_orphan]]

# The core reset, taken from its own tree near the status register. Clock
# gate enables that hold under reset match it in simulation too, so its
# root is the one that reads the synchroniser.
set reset [tree_net_near [signal_root_reading reset u_core_reset.stage2] + [find_flop {u_csr.error_status[5]}]]

# ERR_STATUS.ORPHAN, cleared by writing 1, where an event in the cycle of
# the clear sets it again
set status_name [register_name {u_csr.error_status[6]}]
set not_status [add_flop $status_name "" {u_csr.error_status[5]}]
set write_bit [signal_net write_data]
set held [add_gate AOI21x1 [list A1 [signal_net clear_strobe] A2 $write_bit B $not_status]]
set not_next [add_gate NOR2x1 [list A $held B $orphan]]
set_flop_data $status_name [add_gate NOR2x1 [list A $not_next B $reset]]

# IRQ_ENABLE.ORPHAN
set enable_name [register_name {u_csr.irq_enable[6]}]
set not_enable [add_flop $enable_name "" {u_csr.irq_enable[5]}]
set enable_write [signal_net enable_strobe]
set kept [add_gate NOR2x1 [list A $enable_write B $not_enable]]
set not_loaded [add_gate AOI21x1 [list A1 $enable_write A2 $write_bit B $kept]]
set_flop_data $enable_name [add_gate NOR2x1 [list A $not_loaded B $reset]]

# Interrupt
extend_data u_csr.irq_level [add_gate NOR3x1 [list A $reset B $not_status C $not_enable]]

# Read data bit 6 of ERR_STATUS and IRQ_ENABLE
set status [add_gate INVx1 [list A $not_status]]
set enable [add_gate INVx1 [list A $not_enable]]
set not_selected [add_gate AOI22x1 [list A1 [signal_net select_error] A2 $status \
  B1 [signal_net select_enable] B2 $enable]]
set read_bit [add_gate NOR2x1 [list A [inverse_net read_strobe] B $not_selected]]
extend_data {u_csr.access_read_data[6]} $read_bit
