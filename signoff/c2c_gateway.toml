# ============================================================================
# c2c_gateway.toml  Sign-off configuration of the gateway block
# ============================================================================

include = "signoff/c2c_gateway.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/c2c_gateway.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/c2c_gateway.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sram/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops after synthesis and are stitched after placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_apb_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, released through a two-flop reset synchronizer in their own domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_apb_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so the resets are held from the pins while shifting"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request", "u_apb_core_port.acknowledge", "u_apb_core_port.core_ready", "u_csr.irq_level"]
reason = "the APB request, its acknowledge, the core-ready level and the interrupt level, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.held_write", "u_apb_bridge.held_address", "u_apb_bridge.held_write_data", "u_apb_bridge.held_strobe", "u_csr.access_read_data", "u_csr.access_error"]
reason = "held stable from before the request rises until the synchronized acknowledge is seen, and the read data before the acknowledge"
