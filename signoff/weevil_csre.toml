# ============================================================================
# weevil_csre.toml : sign-off configuration of the flat block
# ============================================================================

include = ["signoff/weevil_csre.limits.toml", "signoff/weevil_csre.power.toml"]
design  = "design.json"

# Both clocks come from one source with aligned edges in every mode: divided
# in the chip, and from the tester at 40 ns in shift and capture.
related_clocks = [["clk_core", "clk_fabric"]]

# The database to judge: the final one, or the routed one ahead of the ECO,
# whose parasitics the ECO reads (make eco).  results is the flow variant's
# folder, which holds the synthesized netlist.
[vars]
results = "build/flow/results/ihp-sg13g2/weevil_csre/base"
layout  = "build/flow/results/ihp-sg13g2/weevil_csre/base/6_final"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$layout.odb"
gds   = "$layout.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---- power -------------------------------------------------------------------
# The workload run gives the activity.  Drop is judged at the slow corner's
# power, fed where the chip's straps cross the block's (weevil_csre.power.toml).
[power]
mode   = "func"
corner = "slow_1p08V_125C"

# ---- modes -------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/weevil_csre_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/weevil_csre_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/weevil_csre_capture.sdc"]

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
modes     = ["func", "shift", "capture"]
input_ns  = [0.0, 2.8]
output_ns = [0.0, 2.8]

# Scan ports in the functional mode carry nothing but must stay timed: a
# quarter of the core period.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 1.736]
output_ns = [0.0, 1.736]

# In shift and capture both clocks run at 40 ns from the tester, which takes
# a quarter of the period on each side of the chains.
[[timing.port]]
name      = ["scan_*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Functional ports keep their functional budgets in shift and capture, where
# they only load and unload the port registers.
[[timing.port]]
name      = ["iq_*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 2.8]

[[timing.port]]
name      = ["axi_*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 6.2]
output_ns = [0.0, 6.2]

[[timing.port]]
name      = ["res_*", "ts_*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

# ---- clock-domain crossings ------------------------------------------------------

# Each reset port is asserted at once and released by a two-stage
# synchronizer in each domain that it reaches: the core reset by u_rst_core on
# the core clock, with its second stage built once per branch of its reset
# tree, and by u_rst_core_in_fabric on the fabric clock; the fabric reset by
# u_rst_fabric on the fabric clock and by u_rst_fabric_in_core on the core
# clock.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fabric_n"]
to     = ["u_rst_core.arm_q", "u_rst_core.release_q", "u_rst_core_in_fabric.arm_q", "u_rst_core_in_fabric.release_q",
          "u_rst_fabric.arm_q", "u_rst_fabric.release_q", "u_rst_fabric_in_core.arm_q", "u_rst_fabric_in_core.release_q"]
reason = "reset ports, asserted asynchronously and released by two-stage synchronizers in each domain that they reach"

# In capture test_mode hands each reset port to every register of its
# domain, and the tester holds both resets high through the capture pulses.
[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["rst_core_n", "rst_fabric_n"]
reason = "resets bypass their synchronizers in capture and are held static by the tester while it pulses the clocks"

# The synchronous clears (the core clock's bridge clear from u_rst_core and
# u_rst_fabric_in_core, the fabric clock's configuration and AXI slave clear
# from u_rst_fabric) sample each synchronizer's own release register in its
# own clock domain, so they take no signal across a domain and need no entry.

# ---- structure ---------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot"]
reason = "registers are 32-bit words at word addresses, so the byte offset is unused, and the slave grants every protection type"
