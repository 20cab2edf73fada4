# ============================================================================
# c2c_gateway_reserve.toml Sign-off configuration of the tracker reserve revision
# ============================================================================

include = "signoff/c2c_gateway.limits.toml"
design  = "eco/reserve/design.json"

# Written by the physical ECO on the base's routed database
[files]
synth = "build/eco/reserve/flow/1_synth.v"
odb   = "build/eco/reserve/flow/6_final.odb"
gds   = "build/eco/reserve/flow/6_final.gds"

# ----------------------------------------------------------------------------
# ECO limits and frozen base
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_moved"
max    = 300

# The pins, the outline and the clock tree of the base are kept. The clock
# tree gains only the new flops as sinks on its existing leaves. The
# netlist and the logic change by the revision itself, and placement would
# forbid the 300 cells that may move, so the cell counts above bound them
# instead and the equivalence checks prove the function. The macros have
# no kind of their own, and a moved macro counts among the moved cells.
[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_alloc.f_lt16*", "u_alloc.f_lt17*"]
reason = "the two reserve flags are the revision's only new flops, which join an existing clock leaf"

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
# Power
# ----------------------------------------------------------------------------

# The grid is fed where the top's M8 straps cross the block's M7 straps,
# one VDD and one VSS strap every 21.6 um, VSS from 5.4 um. The points are
# written by flow/tcl/finish.tcl into the build's reports as
# power_sources.toml and copied here.
[power]
sources.VSS = [
  ["M7", 4.320, 5.400], ["M7", 4.320, 27.000], ["M7", 4.320, 48.600], ["M7", 4.320, 70.200],
  ["M7", 4.320, 91.800], ["M7", 4.320, 113.400], ["M7", 4.320, 135.000], ["M7", 4.320, 156.600],
  ["M7", 4.320, 178.200], ["M7", 4.320, 199.800], ["M7", 4.320, 221.400], ["M7", 4.320, 243.000],
  ["M7", 4.320, 264.600], ["M7", 13.536, 5.400], ["M7", 13.536, 27.000], ["M7", 13.536, 48.600],
  ["M7", 13.536, 70.200], ["M7", 13.536, 91.800], ["M7", 13.536, 113.400], ["M7", 13.536, 135.000],
  ["M7", 13.536, 156.600], ["M7", 13.536, 178.200], ["M7", 13.536, 199.800], ["M7", 13.536, 221.400],
  ["M7", 13.536, 243.000], ["M7", 13.536, 264.600], ["M7", 22.752, 5.400], ["M7", 22.752, 27.000],
  ["M7", 22.752, 48.600], ["M7", 22.752, 70.200], ["M7", 22.752, 91.800], ["M7", 22.752, 113.400],
  ["M7", 22.752, 135.000], ["M7", 22.752, 156.600], ["M7", 22.752, 178.200], ["M7", 22.752, 199.800],
  ["M7", 22.752, 221.400], ["M7", 22.752, 243.000], ["M7", 22.752, 264.600], ["M7", 31.968, 5.400],
  ["M7", 31.968, 27.000], ["M7", 31.968, 48.600], ["M7", 31.968, 70.200], ["M7", 31.968, 91.800],
  ["M7", 31.968, 113.400], ["M7", 31.968, 135.000], ["M7", 31.968, 156.600], ["M7", 31.968, 178.200],
  ["M7", 31.968, 199.800], ["M7", 31.968, 221.400], ["M7", 31.968, 243.000], ["M7", 31.968, 264.600],
  ["M7", 41.184, 5.400], ["M7", 41.184, 27.000], ["M7", 41.184, 48.600], ["M7", 41.184, 70.200],
  ["M7", 41.184, 91.800], ["M7", 41.184, 113.400], ["M7", 41.184, 135.000], ["M7", 41.184, 156.600],
  ["M7", 41.184, 178.200], ["M7", 41.184, 199.800], ["M7", 41.184, 221.400], ["M7", 41.184, 243.000],
  ["M7", 41.184, 264.600], ["M7", 50.400, 5.400], ["M7", 50.400, 27.000], ["M7", 50.400, 48.600],
  ["M7", 50.400, 70.200], ["M7", 50.400, 91.800], ["M7", 50.400, 113.400], ["M7", 50.400, 135.000],
  ["M7", 50.400, 156.600], ["M7", 50.400, 178.200], ["M7", 50.400, 199.800], ["M7", 50.400, 221.400],
  ["M7", 50.400, 243.000], ["M7", 50.400, 264.600], ["M7", 59.616, 5.400], ["M7", 59.616, 27.000],
  ["M7", 59.616, 48.600], ["M7", 59.616, 70.200], ["M7", 59.616, 91.800], ["M7", 59.616, 113.400],
  ["M7", 59.616, 135.000], ["M7", 59.616, 156.600], ["M7", 59.616, 178.200], ["M7", 59.616, 199.800],
  ["M7", 59.616, 221.400], ["M7", 59.616, 243.000], ["M7", 59.616, 264.600], ["M7", 68.832, 5.400],
  ["M7", 68.832, 27.000], ["M7", 68.832, 48.600], ["M7", 68.832, 70.200], ["M7", 68.832, 91.800],
  ["M7", 68.832, 113.400], ["M7", 68.832, 135.000], ["M7", 68.832, 156.600], ["M7", 68.832, 178.200],
  ["M7", 68.832, 199.800], ["M7", 68.832, 221.400], ["M7", 68.832, 243.000], ["M7", 68.832, 264.600],
  ["M7", 78.048, 5.400], ["M7", 78.048, 27.000], ["M7", 78.048, 48.600], ["M7", 78.048, 70.200],
  ["M7", 78.048, 91.800], ["M7", 78.048, 113.400], ["M7", 78.048, 135.000], ["M7", 78.048, 156.600],
  ["M7", 78.048, 178.200], ["M7", 78.048, 199.800], ["M7", 78.048, 221.400], ["M7", 78.048, 243.000],
  ["M7", 78.048, 264.600], ["M7", 87.264, 5.400], ["M7", 87.264, 27.000], ["M7", 87.264, 48.600],
  ["M7", 87.264, 70.200], ["M7", 87.264, 91.800], ["M7", 87.264, 113.400], ["M7", 87.264, 135.000],
  ["M7", 87.264, 156.600], ["M7", 87.264, 178.200], ["M7", 87.264, 199.800], ["M7", 87.264, 221.400],
  ["M7", 87.264, 243.000], ["M7", 87.264, 264.600], ["M7", 96.480, 5.400], ["M7", 96.480, 27.000],
  ["M7", 96.480, 48.600], ["M7", 96.480, 70.200], ["M7", 96.480, 91.800], ["M7", 96.480, 113.400],
  ["M7", 96.480, 135.000], ["M7", 96.480, 156.600], ["M7", 96.480, 178.200], ["M7", 96.480, 199.800],
  ["M7", 96.480, 221.400], ["M7", 96.480, 243.000], ["M7", 96.480, 264.600], ["M7", 105.696, 5.400],
  ["M7", 105.696, 27.000], ["M7", 105.696, 48.600], ["M7", 105.696, 70.200], ["M7", 105.696, 91.800],
  ["M7", 105.696, 113.400], ["M7", 105.696, 135.000], ["M7", 105.696, 156.600], ["M7", 105.696, 178.200],
  ["M7", 105.696, 199.800], ["M7", 105.696, 221.400], ["M7", 105.696, 243.000], ["M7", 105.696, 264.600],
  ["M7", 114.912, 5.400], ["M7", 114.912, 27.000], ["M7", 114.912, 48.600], ["M7", 114.912, 70.200],
  ["M7", 114.912, 91.800], ["M7", 114.912, 113.400], ["M7", 114.912, 135.000], ["M7", 114.912, 156.600],
  ["M7", 114.912, 178.200], ["M7", 114.912, 199.800], ["M7", 114.912, 221.400], ["M7", 114.912, 243.000],
  ["M7", 114.912, 264.600], ["M7", 124.128, 5.400], ["M7", 124.128, 27.000], ["M7", 124.128, 48.600],
  ["M7", 124.128, 70.200], ["M7", 124.128, 91.800], ["M7", 124.128, 113.400], ["M7", 124.128, 135.000],
  ["M7", 124.128, 156.600], ["M7", 124.128, 178.200], ["M7", 124.128, 199.800], ["M7", 124.128, 221.400],
  ["M7", 124.128, 243.000], ["M7", 124.128, 264.600], ["M7", 133.344, 5.400], ["M7", 133.344, 27.000],
  ["M7", 133.344, 48.600], ["M7", 133.344, 70.200], ["M7", 133.344, 91.800], ["M7", 133.344, 113.400],
  ["M7", 133.344, 135.000], ["M7", 133.344, 156.600], ["M7", 133.344, 178.200], ["M7", 133.344, 199.800],
  ["M7", 133.344, 221.400], ["M7", 133.344, 243.000], ["M7", 133.344, 264.600], ["M7", 142.560, 5.400],
  ["M7", 142.560, 27.000], ["M7", 142.560, 48.600], ["M7", 142.560, 70.200], ["M7", 142.560, 91.800],
  ["M7", 142.560, 113.400], ["M7", 142.560, 135.000], ["M7", 142.560, 156.600], ["M7", 142.560, 178.200],
  ["M7", 142.560, 199.800], ["M7", 142.560, 221.400], ["M7", 142.560, 243.000], ["M7", 142.560, 264.600],
  ["M7", 151.776, 5.400], ["M7", 151.776, 27.000], ["M7", 151.776, 48.600], ["M7", 151.776, 70.200],
  ["M7", 151.776, 91.800], ["M7", 151.776, 113.400], ["M7", 151.776, 135.000], ["M7", 151.776, 156.600],
  ["M7", 151.776, 178.200], ["M7", 151.776, 199.800], ["M7", 151.776, 221.400], ["M7", 151.776, 243.000],
  ["M7", 151.776, 264.600], ["M7", 160.992, 5.400], ["M7", 160.992, 27.000], ["M7", 160.992, 48.600],
  ["M7", 160.992, 70.200], ["M7", 160.992, 91.800], ["M7", 160.992, 113.400], ["M7", 160.992, 135.000],
  ["M7", 160.992, 156.600], ["M7", 160.992, 178.200], ["M7", 160.992, 199.800], ["M7", 160.992, 221.400],
  ["M7", 160.992, 243.000], ["M7", 160.992, 264.600],
]
sources.VDD = [
  ["M7", 8.928, 16.200], ["M7", 8.928, 37.800], ["M7", 8.928, 59.400], ["M7", 8.928, 81.000],
  ["M7", 8.928, 102.600], ["M7", 8.928, 124.200], ["M7", 8.928, 145.800], ["M7", 8.928, 167.400],
  ["M7", 8.928, 189.000], ["M7", 8.928, 210.600], ["M7", 8.928, 232.200], ["M7", 8.928, 253.800],
  ["M7", 18.144, 16.200], ["M7", 18.144, 37.800], ["M7", 18.144, 59.400], ["M7", 18.144, 81.000],
  ["M7", 18.144, 102.600], ["M7", 18.144, 124.200], ["M7", 18.144, 145.800], ["M7", 18.144, 167.400],
  ["M7", 18.144, 189.000], ["M7", 18.144, 210.600], ["M7", 18.144, 232.200], ["M7", 18.144, 253.800],
  ["M7", 27.360, 16.200], ["M7", 27.360, 37.800], ["M7", 27.360, 59.400], ["M7", 27.360, 81.000],
  ["M7", 27.360, 102.600], ["M7", 27.360, 124.200], ["M7", 27.360, 145.800], ["M7", 27.360, 167.400],
  ["M7", 27.360, 189.000], ["M7", 27.360, 210.600], ["M7", 27.360, 232.200], ["M7", 27.360, 253.800],
  ["M7", 36.576, 16.200], ["M7", 36.576, 37.800], ["M7", 36.576, 59.400], ["M7", 36.576, 81.000],
  ["M7", 36.576, 102.600], ["M7", 36.576, 124.200], ["M7", 36.576, 145.800], ["M7", 36.576, 167.400],
  ["M7", 36.576, 189.000], ["M7", 36.576, 210.600], ["M7", 36.576, 232.200], ["M7", 36.576, 253.800],
  ["M7", 45.792, 16.200], ["M7", 45.792, 37.800], ["M7", 45.792, 59.400], ["M7", 45.792, 81.000],
  ["M7", 45.792, 102.600], ["M7", 45.792, 124.200], ["M7", 45.792, 145.800], ["M7", 45.792, 167.400],
  ["M7", 45.792, 189.000], ["M7", 45.792, 210.600], ["M7", 45.792, 232.200], ["M7", 45.792, 253.800],
  ["M7", 55.008, 16.200], ["M7", 55.008, 37.800], ["M7", 55.008, 59.400], ["M7", 55.008, 81.000],
  ["M7", 55.008, 102.600], ["M7", 55.008, 124.200], ["M7", 55.008, 145.800], ["M7", 55.008, 167.400],
  ["M7", 55.008, 189.000], ["M7", 55.008, 210.600], ["M7", 55.008, 232.200], ["M7", 55.008, 253.800],
  ["M7", 64.224, 16.200], ["M7", 64.224, 37.800], ["M7", 64.224, 59.400], ["M7", 64.224, 81.000],
  ["M7", 64.224, 102.600], ["M7", 64.224, 124.200], ["M7", 64.224, 145.800], ["M7", 64.224, 167.400],
  ["M7", 64.224, 189.000], ["M7", 64.224, 210.600], ["M7", 64.224, 232.200], ["M7", 64.224, 253.800],
  ["M7", 73.440, 16.200], ["M7", 73.440, 37.800], ["M7", 73.440, 59.400], ["M7", 73.440, 81.000],
  ["M7", 73.440, 102.600], ["M7", 73.440, 124.200], ["M7", 73.440, 145.800], ["M7", 73.440, 167.400],
  ["M7", 73.440, 189.000], ["M7", 73.440, 210.600], ["M7", 73.440, 232.200], ["M7", 73.440, 253.800],
  ["M7", 82.656, 16.200], ["M7", 82.656, 37.800], ["M7", 82.656, 59.400], ["M7", 82.656, 81.000],
  ["M7", 82.656, 102.600], ["M7", 82.656, 124.200], ["M7", 82.656, 145.800], ["M7", 82.656, 167.400],
  ["M7", 82.656, 189.000], ["M7", 82.656, 210.600], ["M7", 82.656, 232.200], ["M7", 82.656, 253.800],
  ["M7", 91.872, 16.200], ["M7", 91.872, 37.800], ["M7", 91.872, 59.400], ["M7", 91.872, 81.000],
  ["M7", 91.872, 102.600], ["M7", 91.872, 124.200], ["M7", 91.872, 145.800], ["M7", 91.872, 167.400],
  ["M7", 91.872, 189.000], ["M7", 91.872, 210.600], ["M7", 91.872, 232.200], ["M7", 91.872, 253.800],
  ["M7", 101.088, 16.200], ["M7", 101.088, 37.800], ["M7", 101.088, 59.400], ["M7", 101.088, 81.000],
  ["M7", 101.088, 102.600], ["M7", 101.088, 124.200], ["M7", 101.088, 145.800], ["M7", 101.088, 167.400],
  ["M7", 101.088, 189.000], ["M7", 101.088, 210.600], ["M7", 101.088, 232.200], ["M7", 101.088, 253.800],
  ["M7", 110.304, 16.200], ["M7", 110.304, 37.800], ["M7", 110.304, 59.400], ["M7", 110.304, 81.000],
  ["M7", 110.304, 102.600], ["M7", 110.304, 124.200], ["M7", 110.304, 145.800], ["M7", 110.304, 167.400],
  ["M7", 110.304, 189.000], ["M7", 110.304, 210.600], ["M7", 110.304, 232.200], ["M7", 110.304, 253.800],
  ["M7", 119.520, 16.200], ["M7", 119.520, 37.800], ["M7", 119.520, 59.400], ["M7", 119.520, 81.000],
  ["M7", 119.520, 102.600], ["M7", 119.520, 124.200], ["M7", 119.520, 145.800], ["M7", 119.520, 167.400],
  ["M7", 119.520, 189.000], ["M7", 119.520, 210.600], ["M7", 119.520, 232.200], ["M7", 119.520, 253.800],
  ["M7", 128.736, 16.200], ["M7", 128.736, 37.800], ["M7", 128.736, 59.400], ["M7", 128.736, 81.000],
  ["M7", 128.736, 102.600], ["M7", 128.736, 124.200], ["M7", 128.736, 145.800], ["M7", 128.736, 167.400],
  ["M7", 128.736, 189.000], ["M7", 128.736, 210.600], ["M7", 128.736, 232.200], ["M7", 128.736, 253.800],
  ["M7", 137.952, 16.200], ["M7", 137.952, 37.800], ["M7", 137.952, 59.400], ["M7", 137.952, 81.000],
  ["M7", 137.952, 102.600], ["M7", 137.952, 124.200], ["M7", 137.952, 145.800], ["M7", 137.952, 167.400],
  ["M7", 137.952, 189.000], ["M7", 137.952, 210.600], ["M7", 137.952, 232.200], ["M7", 137.952, 253.800],
  ["M7", 147.168, 16.200], ["M7", 147.168, 37.800], ["M7", 147.168, 59.400], ["M7", 147.168, 81.000],
  ["M7", 147.168, 102.600], ["M7", 147.168, 124.200], ["M7", 147.168, 145.800], ["M7", 147.168, 167.400],
  ["M7", 147.168, 189.000], ["M7", 147.168, 210.600], ["M7", 147.168, 232.200], ["M7", 147.168, 253.800],
  ["M7", 156.384, 16.200], ["M7", 156.384, 37.800], ["M7", 156.384, 59.400], ["M7", 156.384, 81.000],
  ["M7", 156.384, 102.600], ["M7", 156.384, 124.200], ["M7", 156.384, 145.800], ["M7", 156.384, 167.400],
  ["M7", 156.384, 189.000], ["M7", 156.384, 210.600], ["M7", 156.384, 232.200], ["M7", 156.384, 253.800],
  ["M7", 165.600, 16.200], ["M7", 165.600, 37.800], ["M7", 165.600, 59.400], ["M7", 165.600, 81.000],
  ["M7", 165.600, 102.600], ["M7", 165.600, 124.200], ["M7", 165.600, 145.800], ["M7", 165.600, 167.400],
  ["M7", 165.600, 189.000], ["M7", 165.600, 210.600], ["M7", 165.600, 232.200], ["M7", 165.600, 253.800],
]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/eco/reserve/rtl/sram/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops after synthesis and are stitched after placement"

# ----------------------------------------------------------------------------
# Unread inputs and constant outputs
# ----------------------------------------------------------------------------

# Found in the final netlist of run 09 by the structure check, and each group
# traced to the specification

[[allow]]
what   = "unread_input"
names  = [
  "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]",
]
reason = "APB4 protection is not used (specification, section 3)"

[[allow]]
what   = "unread_input"
names  = [
  "mesh_rxsactive", "mesh_rxrsp_flitpend", "mesh_rxdat_flitpend",
  "mesh_rxsnp_flitpend",
]
reason = "not used (specification, section 3)"

[[allow]]
what   = "unread_input"
names  = [
  "apb_pstrb[3]", "apb_pwdata[7]", "apb_pwdata[15]",
  "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
  "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
  "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "no register has a writable field at bit 7, at bit 15 or above bit 16, so writes to those bits and the strobe of byte 3 have no effect (specification, section 9)"

[[allow]]
what   = "unread_input"
names  = [
  "link_rx_data[506]", "link_rx_data[507]", "link_rx_data[508]",
  "link_rx_data[509]", "link_rx_data[510]", "link_rx_data[511]",
]
reason = "bits 383 to 378 of a data flit's slots when it starts at slot 1, which are 0 and ignored when received; no single-slot flit reaches them (specification, section 4.1)"

[[allow]]
what   = "unread_input"
names  = [
  "mesh_rxdat_flit[4]", "mesh_rxdat_flit[5]", "mesh_rxdat_flit[6]",
  "mesh_rxdat_flit[7]", "mesh_rxdat_flit[8]", "mesh_rxdat_flit[9]",
  "mesh_rxdat_flit[10]", "mesh_rxdat_flit[62]", "mesh_rxdat_flit[63]",
  "mesh_rxdat_flit[64]", "mesh_rxdat_flit[65]", "mesh_rxdat_flit[66]",
  "mesh_rxdat_flit[67]", "mesh_rxdat_flit[68]", "mesh_rxdat_flit[69]",
  "mesh_rxdat_flit[70]", "mesh_rxdat_flit[71]", "mesh_rxdat_flit[72]",
  "mesh_rxdat_flit[73]", "mesh_rxdat_flit[74]", "mesh_rxdat_flit[75]",
  "mesh_rxdat_flit[76]", "mesh_rxdat_flit[77]", "mesh_rxdat_flit[78]",
  "mesh_rxdat_flit[79]", "mesh_rxdat_flit[80]", "mesh_rxdat_flit[81]",
  "mesh_rxdat_flit[82]", "mesh_rxdat_flit[83]", "mesh_rxdat_flit[84]",
  "mesh_rxdat_flit[85]", "mesh_rxdat_flit[86]", "mesh_rxdat_flit[87]",
  "mesh_rxdat_flit[88]", "mesh_rxdat_flit[89]", "mesh_rxdat_flit[90]",
  "mesh_rxdat_flit[91]", "mesh_rxdat_flit[92]", "mesh_rxdat_flit[93]",
]
reason = "TgtID of read data is replaced by the request's SrcID and BE is sent as all ones (specification, section 7.5)"

[[allow]]
what   = "unread_input"
names  = [
  "mesh_rxdat_flit[17]", "mesh_rxdat_flit[36]", "mesh_rxsnp_flit[10]",
]
reason = "bit 6 of a home node's SrcID or HomeNID: home nodes have IDs 0 to 63 and the node map is indexed by ID bits 5:0 (specification, section 7.1)"

[[allow]]
what   = "unread_input"
names  = [
  "mesh_rxrsp_flit[4]", "mesh_rxrsp_flit[5]", "mesh_rxrsp_flit[6]",
  "mesh_rxrsp_flit[7]", "mesh_rxrsp_flit[8]", "mesh_rxrsp_flit[9]",
  "mesh_rxrsp_flit[10]",
]
reason = "TgtID of a response from the mesh is replaced by the request's SrcID when it is restored for the link (specification, section 7.4)"

[[allow]]
what   = "constant_output"
names  = [
  "apb_prdata[15]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]",
  "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]",
]
reason = "reserved bits read as 0, and no register has a field at bit 15 or above bit 24 (specification, section 9)"

[[allow]]
what   = "constant_output"
names  = [
  "link_tx_data[0]", "link_tx_data[3]", "link_tx_data[386]",
  "link_tx_data[387]",
]
reason = "slot type bits that no type sent in that slot sets: slot 0 carries NONE, RSP or DAT and slot 3 RSP or SNP (specification, section 4.1)"

[[allow]]
what   = "constant_output"
names  = [
  "link_tx_data[359]", "link_tx_data[360]", "link_tx_data[361]",
  "link_tx_data[362]", "link_tx_data[363]", "link_tx_data[364]",
  "link_tx_data[365]", "link_tx_data[366]", "link_tx_data[367]",
  "link_tx_data[368]", "link_tx_data[369]", "link_tx_data[370]",
  "link_tx_data[371]", "link_tx_data[372]", "link_tx_data[373]",
  "link_tx_data[374]", "link_tx_data[375]", "link_tx_data[376]",
  "link_tx_data[377]", "link_tx_data[378]", "link_tx_data[379]",
  "link_tx_data[380]", "link_tx_data[381]", "link_tx_data[382]",
  "link_tx_data[383]", "link_tx_data[487]", "link_tx_data[488]",
  "link_tx_data[489]", "link_tx_data[490]", "link_tx_data[491]",
  "link_tx_data[492]", "link_tx_data[493]", "link_tx_data[494]",
  "link_tx_data[495]", "link_tx_data[496]", "link_tx_data[497]",
  "link_tx_data[498]", "link_tx_data[499]", "link_tx_data[500]",
  "link_tx_data[501]", "link_tx_data[502]", "link_tx_data[503]",
  "link_tx_data[504]", "link_tx_data[505]", "link_tx_data[506]",
  "link_tx_data[507]", "link_tx_data[508]", "link_tx_data[509]",
  "link_tx_data[510]", "link_tx_data[511]",
]
reason = "bits of slots 2 and 3 beyond a snoop flit and of the data flit's slots beyond bit 353, which are 0 when sent (specification, section 4.1)"

[[allow]]
what   = "constant_output"
names  = [
  "mesh_txrsp_flit[10]",
]
reason = "bit 6 of TgtID: every response on TXRSP goes to a home node, whose IDs are 0 to 63 (specification, section 7.1)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_apb_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, released through a two-flop reset synchronizer in their own domain"

# In the shift mode scan_mode bypasses the reset synchronizers, but
# sign-off searches that mode for nothing but the scan chains, so it has no
# crossing entry: run 09 failed an entry for it as matching nothing.

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request", "u_apb_core_port.acknowledge", "u_apb_core_port.core_ready", "u_csr.irq_level"]
reason = "the APB request, its acknowledge, the core-ready level and the interrupt level, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.held_write", "u_apb_bridge.held_address", "u_apb_bridge.held_write_data", "u_apb_bridge.held_strobe", "u_csr.access_read_data", "u_csr.access_error"]
reason = "held stable from before the request rises until the synchronized acknowledge is seen, and the read data before the acknowledge"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The abstract and the timing models go to chip integration from views/,
# so every run compares them with the ones that make views has just built
[[rebuilt]]
committed = "views/c2c_gateway_reserve.lef"
built     = "build/views/c2c_gateway_reserve/c2c_gateway_reserve.lef"

[[rebuilt]]
committed = "views/c2c_gateway_reserve_SS.lib"
built     = "build/views/c2c_gateway_reserve/c2c_gateway_reserve_SS.lib"

[[rebuilt]]
committed = "views/c2c_gateway_reserve_FF.lib"
built     = "build/views/c2c_gateway_reserve/c2c_gateway_reserve_FF.lib"
