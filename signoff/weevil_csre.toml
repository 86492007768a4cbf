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
