# ============================================================================
# scan_replace.tcl : flops to their scan twins
# ============================================================================

# This runs before the power grid, since on IHP scan_replace crashes once
# pdngen has run.  flow/scan_stitch.tcl links the chains after global
# placement.
scan_replace
