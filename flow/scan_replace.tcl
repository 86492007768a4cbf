# ============================================================================
# scan_replace.tcl : flops to their scan twins
# ============================================================================

# Runs before the power grid: on IHP, scan_replace crashes once pdngen has run.
# flow/scan_stitch.tcl links the chains after global placement.
scan_replace
