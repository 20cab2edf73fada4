# ============================================================================
# c2c_gateway.sdc   Clocks, port budgets and exceptions by mode
# ============================================================================

# Times in ps, loads in fF

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
  error "c2c_gateway.sdc: unknown mode '$sdc_mode', expected func or shift"
}

set core_period [dict get {func 943 shift 10000} $sdc_mode]
set apb_period  10000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 28  [get_clocks clk_core]
set_clock_uncertainty -hold  10  [get_clocks clk_core]

create_clock -name clk_apb -period $apb_period [get_ports clk_apb]
set_clock_uncertainty -setup 300 [get_clocks clk_apb]
set_clock_uncertainty -hold  10  [get_clocks clk_apb]

# ----------------------------------------------------------------------------
# Scan control
# ----------------------------------------------------------------------------

set scan_level [dict get {func 0 shift 1} $sdc_mode]

# Scan enable is held low in functional mode and high while shifting
set_case_analysis $scan_level [get_ports scan_en]

# Scan mode selects the reset and clock-gate test paths in shift only
set_case_analysis $scan_level [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has a typical view only, so it carries 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set apb_reference  [at_mean_arrival clk_apb]

set link_inputs  [get_ports -filter "direction == input"  link_*]
set link_outputs [get_ports -filter "direction == output" link_*]
set mesh_inputs  [get_ports -filter "direction == input"  mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set apb_inputs   [get_ports -filter "direction == input"  apb_*]
set apb_outputs  [get_ports -filter "direction == output" apb_*]

# Chains 0 to 7 shift in clk_core and chain 8 in clk_apb
set scan_inputs      [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_scan_input   [get_ports {scan_in[8]}]
set apb_scan_output  [get_ports {scan_out[8]}]

if {$sdc_mode eq "func"} {
  set link_budget 470
  set mesh_budget 380
} else {
  set link_budget 5000
  set mesh_budget 5000
}
set apb_budget  5000
set scan_budget 5000

set_input_delay  {*}$core_reference -max $link_budget $link_inputs
set_input_delay  {*}$core_reference -min 0            $link_inputs
set_output_delay {*}$core_reference -max $link_budget $link_outputs
set_output_delay {*}$core_reference -min 0            $link_outputs

set_input_delay  {*}$core_reference -max $mesh_budget $mesh_inputs
set_input_delay  {*}$core_reference -min 0            $mesh_inputs
set_output_delay {*}$core_reference -max $mesh_budget $mesh_outputs
set_output_delay {*}$core_reference -min 0            $mesh_outputs

set_input_delay  {*}$apb_reference  -max $apb_budget  $apb_inputs
set_input_delay  {*}$apb_reference  -min 0            $apb_inputs
set_output_delay {*}$apb_reference  -max $apb_budget  $apb_outputs
set_output_delay {*}$apb_reference  -min 0            $apb_outputs

set_input_delay  {*}$core_reference -max $scan_budget $scan_inputs
set_input_delay  {*}$core_reference -min 0            $scan_inputs
set_output_delay {*}$core_reference -max $scan_budget $scan_outputs
set_output_delay {*}$core_reference -min 0            $scan_outputs

set_input_delay  {*}$apb_reference  -max $scan_budget $apb_scan_input
set_input_delay  {*}$apb_reference  -min 0            $apb_scan_input
set_output_delay {*}$apb_reference  -max $scan_budget $apb_scan_output
set_output_delay {*}$apb_reference  -min 0            $apb_scan_output

# ----------------------------------------------------------------------------
# Scan ports in functional mode
# ----------------------------------------------------------------------------

# The chain ends carry data only while shifting, where their 5 ns budget is
# timed against the 10 ns clock. In functional mode they are given six core
# cycles instead, which keeps the chains' first and last flops timed.
if {$sdc_mode eq "func"} {
  # scan_in reaches only SI pins, which no flop takes while scan_en is low
  set_multicycle_path -setup 6 -from [get_ports scan_in*]
  set_multicycle_path -hold  5 -from [get_ports scan_in*]

  # scan_out repeats the last flop of each chain for the tester, which reads
  # it in shift mode only
  set_multicycle_path -setup 6 -to [get_ports scan_out*]
  set_multicycle_path -hold  5 -to [get_ports scan_out*]
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# The resets get a zero input delay only so that their synchronizers' first
# stages are timed at all. The bounds below replace it on every path.
set_input_delay {*}$core_reference 0 [get_ports rst_core_n]
set_input_delay {*}$apb_reference  0 [get_ports rst_apb_n]

# rst_core_n reaches only the first stage of its reset synchronizer, which
# retimes both edges, so it is bounded by one core period instead of a
# budget, and its hold check is dropped. In shift mode scan_mode takes it
# past the synchronizer to every core flop, within the same bound.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
set_false_path -hold -from [get_ports rst_core_n]

# rst_apb_n is handled the same way by the APB reset synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports rst_apb_n] $apb_period
set_false_path -hold -from [get_ports rst_apb_n]

# ----------------------------------------------------------------------------
# Crossings between clk_apb and clk_core
# ----------------------------------------------------------------------------

# The APB bridge holds address and write data stable while its request
# passes a two-flop synchronizer into clk_core. The bound of one core period
# makes the held data settle before the synchronized request uses it.
set_max_delay -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core] $core_period

# Hold is meaningless across the asynchronous boundary into clk_core.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]

# The acknowledge, the core-ready level and the interrupt cross back into
# clk_apb through synchronizers, and the read data is held until the
# acknowledge is seen. One core period bounds the skew between the read data
# and its acknowledge.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb] $core_period

# Hold is meaningless across the asynchronous boundary into clk_apb.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
