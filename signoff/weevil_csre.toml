# ============================================================================
# weevil_csre.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/weevil_csre.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/weevil_csre/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/weevil_csre/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/weevil_csre/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---- modes -------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/weevil_csre_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/weevil_csre_shift.sdc"]

# ---- scan added by the flow ----------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis"

# ---- port budgets the specification leaves to the block -------------------------

# BIST runs from a tester beside the south edge on the core clock, so it gets
# the same budget as the adjacent IQ front end.
[[timing.port]]
name      = ["bist_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 2.8]
output_ns = [0.0, 2.8]

# Scan ports in the functional mode carry nothing but must stay timed: a
# quarter of the core period.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 1.736]
output_ns = [0.0, 1.736]

# In shift both clocks run at 40 ns from the tester, which takes a quarter of
# the period on each side of the chains.
[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Functional ports keep their functional budgets in shift, where they only
# load and unload the port registers.
[[timing.port]]
name      = ["iq_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.8]

[[timing.port]]
name      = ["axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 6.2]
output_ns = [0.0, 6.2]

[[timing.port]]
name      = ["res_*", "ts_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
