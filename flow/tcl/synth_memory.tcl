# ============================================================================
# synth_memory.tcl  Flop arrays mapped before synthesis
# ============================================================================

# Arrays are mapped to one register per element here, before the memory
# passes of synth merge their ports and widen them. The flops then keep the
# element names of the RTL (parts[E][B], not parts[0][5*E+B]), and no
# register is moved through a ROM.
memory_collect
memory_map
