# ============================================================================
# config.mk         Synthesis settings for OpenROAD-flow-scripts
# ============================================================================

# The project Makefile passes PROJECT_ROOT, RTL_FILES and DONT_USE_CELLS.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME            = c2c_gateway
export DESIGN_NICKNAME        = c2c_gateway
export PLATFORM               = asap7

export VERILOG_FILES          = $(RTL_FILES)
export SDC_FILE               = $(PROJECT_ROOT)/flow/constraints/c2c_gateway.sdc

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------

# Synthesis maps at the slow corner. LVT comes first, so flops, ties and
# clock buffers are LVT.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT

export ADDITIONAL_LEFS        = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS        = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY        = fakeregfile.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stock full-adder map and the generic ABC pass give slow carry chains
# at this clock, so both are left out and ABC maps for delay alone. FSM
# extraction is skipped because it ran for over ten minutes without result,
# and because it keeps the RTL's state registers and their names.
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc -nofsm
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HIERARCHICAL     = 0

# The side stores and queues are flop arrays by design, up to 17,000 bits.
export SYNTH_MEMORY_MAX_BITS  = 65536
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/tcl/synth_memory.tcl

# Packages imported in module headers need the slang front end.
export SYNTH_HDL_FRONTEND     = slang
