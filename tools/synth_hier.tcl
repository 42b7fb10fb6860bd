# ==========================================================================
# synth_hier.tcl  gatesyn synthesis with every module kept
# ==========================================================================

# Logic is still optimised across module borders, so the combinational
# cells match the flat synthesis and only port buffers differ
set_keep_hierarchy -all -across
source tools/synth.tcl
