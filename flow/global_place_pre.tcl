# ============================================================================
# global_place_pre.tcl : regions ahead of the first global placement
# ============================================================================

source $::env(FLOW_HOOKS)/port_registers.tcl
source $::env(FLOW_HOOKS)/regions.tcl
