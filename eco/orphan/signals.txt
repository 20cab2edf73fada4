# ============================================================================
# signals.txt       Reference signals that the orphan ECO connects to
# ============================================================================

keep             c2c_csr*/w:* c2c_dat_restore*/w:* c2c_rsp_restore*/w:*

# Register addresses from CTRL to RETRY_WAIT1 and of the node map, and the
# PCrdGrant opcode
bias             u_csr.access_address  0x000:0x014:4 0x100:0x1FC:4
bias             u_rsp_restore.opcode  0x07

# Label          Reference  Expression
orphan_data      base       u_dat_restore.stage_valid & ~u_dat_restore.indexed
orphan_response  base       u_rsp_restore.stage_valid & ~u_rsp_restore.indexed & ~(~u_rsp_restore.opcode[4] & ~u_rsp_restore.opcode[3] & u_rsp_restore.opcode[2] & u_rsp_restore.opcode[1] & u_rsp_restore.opcode[0])
data_valid       base       u_dat_restore.stage_valid
data_indexed     base       u_dat_restore.indexed
data_entry_valid base       u_dat_restore.entry_valid
data_column      base       select(u_tracker.column_a, u_tracker.group_a)
data_known       base       u_dat_restore.stage_valid & u_dat_restore.indexed
response_valid   base       u_rsp_restore.stage_valid
response_indexed base       u_rsp_restore.indexed
response_grant   base       ~u_rsp_restore.opcode[4] & ~u_rsp_restore.opcode[3] & u_rsp_restore.opcode[2] & u_rsp_restore.opcode[1] & u_rsp_restore.opcode[0]
clear            base       u_csr.write & u_csr.select_error & u_csr.access_strobe[0] & u_csr.access_write_data[6]
clear_strobe     base       u_csr.write & u_csr.select_error & u_csr.access_strobe[0]
enable_strobe    base       u_csr.write & u_csr.select_irq_enable & u_csr.access_strobe[0]
write_data       base       u_csr.access_write_data[6]
select_error     base       u_csr.select_error
select_enable    base       u_csr.select_irq_enable
read_strobe      base       u_csr.access_valid & ~u_csr.access_write
reset            base       u_csr.rst
