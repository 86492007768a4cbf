# ============================================================================
# place_checks.tcl : constraints complete after stitching
# ============================================================================

# Every endpoint, the new scan paths included, must be clocked and
# constrained before the placer and the resizer act on the timing.
if {![check_setup -verbose]} {
  utl::error FLW 941 "check_setup found unclocked, unconstrained or looping paths"
}
