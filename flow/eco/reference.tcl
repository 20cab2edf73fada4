# ============================================================================
# reference.tcl     Generic netlist with the RTL's signal names
# ============================================================================

# The flow's synthesis steps up to technology mapping, so that registers get
# the same names as in the mapped netlist. Named signals of the RTL that
# survive optimisation keep their names, because nothing is purged after
# the registers are renamed. The signals that an ECO looks for are kept
# through the early purge, which would otherwise drop some of their names.
proc env_or_empty {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

set platform $::env(FLOW_HOME)/platforms/asap7
yosys read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
yosys read_liberty -lib $platform/lib/NLDM/fakeregfile_128x64.lib

yosys read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top c2c_gateway \
  --blackboxed-module fakeregfile_128x64 {*}$::env(REFERENCE_FILES)
yosys setattr -unset init
yosys hierarchy -check -top c2c_gateway
yosys memory_collect
yosys memory_map
foreach signal [split [string trim [env_or_empty REFERENCE_KEEP]]] {
  yosys setattr -set keep 1 $signal
}
yosys opt_clean -purge

set synth_args "-noabc -nofsm -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"
yosys synth -flatten -run :fine {*}$synth_args
yosys synth -top c2c_gateway -run fine: {*}$synth_args
yosys chformal -remove
yosys delete t:\$print
yosys rename -wire

yosys write_json $::env(REFERENCE_OUT)
