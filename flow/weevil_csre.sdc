# ============================================================================
# weevil_csre.sdc : clocks, modes and port budgets
# ============================================================================

# The mode files set sdc_mode to func, shift or capture.  Without it the
# flow's own mode applies, with functional clocks, test_mode low and scan_en
# free, so that the shift paths get hold repair in the same run.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# ============================================================================
# Clocks
# ============================================================================

set tester_mode [expr {$sdc_mode in {shift capture}}]

if {$tester_mode} {
  create_clock -name clk_core   -period 40.0 [get_ports clk_core]
  create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
} else {
  create_clock -name clk_core -period 6.944 [get_ports clk_core]
  # clk_fabric is divided by two from clk_core's source outside the block, with
  # rising edges aligned.  OpenSTA therefore finds no path between the ports and
  # warns with STA-1062 on every update, which is expected.  The clock starts at
  # its port with zero source latency and times as a 13.888 ns create_clock with
  # edges at 0 and 6.944 ns.  The generated form stays because the crossing
  # check puts a generated clock in its master's domain.
  create_generated_clock -name clk_fabric -source [get_ports clk_core] -divide_by 2 [get_ports clk_fabric]
}

set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -setup 0.42 [get_clocks clk_fabric]
set_clock_uncertainty -setup 0.42 -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
set_clock_uncertainty -setup 0.42 -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_fabric}]

# ============================================================================
# Modes
# ============================================================================

if {$sdc_mode eq "func"} {
  # No scan shifting in the functional mode
  set_case_analysis 0 [get_ports scan_en]
  # Test controls off in the functional mode
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # The tester shifts the chains in shift mode, with the clock gates open
  set_case_analysis 1 [get_ports scan_en]
  # Resets bypass their synchronizers in shift mode
  set_case_analysis 1 [get_ports test_mode]
} elseif {$sdc_mode eq "capture"} {
  # The chains capture in capture mode, with the clock gates on their enables
  set_case_analysis 0 [get_ports scan_en]
  # Resets bypass their synchronizers in capture mode too
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Test controls off in the flow's mode, scan_en left free for hold repair
  set_case_analysis 0 [get_ports test_mode]
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================

# The block's timing views are written without the driver, because the
# chip's own driver is timed again at the top and would count twice.
if {![info exists sdc_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports -filter "direction == output" {res_* ts_* axi_*}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# ---- west: IQ samples --------------------------------------------------------
set_input_delay  {*}$core_outside -max 2.8 [get_ports iq_*]
set_input_delay  {*}$core_outside -min 0.0 [get_ports iq_*]

# ---- east: results and timestamp ---------------------------------------------
set_input_delay  {*}$core_outside -max 3.5 [get_ports res_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 3.5 [get_ports {res_valid res_data* res_last ts_strobe}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {res_valid res_data* res_last ts_strobe}]

# ---- north: AXI4-Lite --------------------------------------------------------
set_input_delay  {*}$fabric_outside -max 6.2 [get_ports -filter "direction == input" axi_*]
set_input_delay  {*}$fabric_outside -min 0.0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$fabric_outside -max 6.2 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports -filter "direction == output" axi_*]

# ---- south: SRAM BIST --------------------------------------------------------
# The BIST ports take the IQ budget, since their driver is a neighbour on the
# core clock, like the radio.
set_input_delay  {*}$core_outside -max 2.8 [get_ports -filter "direction == input" bist_*]
set_input_delay  {*}$core_outside -min 0.0 [get_ports -filter "direction == input" bist_*]
set_output_delay {*}$core_outside -max 2.8 [get_ports bist_dout*]
set_output_delay {*}$core_outside -min 0.0 [get_ports bist_dout*]

# ---- south: scan and test controls -------------------------------------------
# The tester drives and strobes these ports within a quarter of the period:
# 10 ns at the 40 ns tester clock of shift and capture, and 1.7 ns of the
# core clock in the other modes, which a south-edge pin reaches.  Chain 7
# runs on the fabric clock.
set tester_core   [expr {0.25 * [get_property [get_clocks clk_core] period]}]
set tester_fabric [expr {$tester_mode ? $tester_core : 2 * $tester_core}]
set core_chains   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_outside   -max $tester_core   [concat $core_chains [get_ports {scan_en test_mode}]]
set_input_delay  {*}$core_outside   -min 0.0            [concat $core_chains [get_ports {scan_en test_mode}]]
set_input_delay  {*}$fabric_outside -max $tester_fabric [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric_outside -min 0.0            [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside   -max $tester_core   $core_outputs
set_output_delay {*}$core_outside   -min 0.0            $core_outputs
set_output_delay {*}$fabric_outside -max $tester_fabric [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0.0            [get_ports {scan_out[7]}]

if {$sdc_mode eq "flow"} {
  # In the flow's mode scan_en switches only between shift and capture, with
  # idle tester cycles around it, so its tree to every scan flop gets four cycles
  set_multicycle_path -setup -end 4 -from [get_ports scan_en]
  # Its hold check stays on the launching edge, counted in the capturing
  # clock's cycles as for setup
  set_multicycle_path -hold -end 3 -from [get_ports scan_en]
}

# ---- north: asynchronous resets -----------------------------------------------
# Each reset enters through two-flop synchronizers.  Its assertion is
# asynchronous, so the port has no input delay and no hold relation to either
# clock, and its wire to the synchronizers is bounded to half a core period.
# In shift and capture test_mode hands the port to every register, and the
# bound is half the tester's period.  The flow's own mode clocks the ports as well, since
# check_setup counts a path bounded by set_max_delay alone as unconstrained.
set reset_bound [expr {$tester_mode ? 20.0 : 3.4}]
if {$sdc_mode eq "flow"} {
  set_input_delay 0.0 -clock clk_core   [get_ports rst_core_n]
  set_input_delay 0.0 -clock clk_fabric [get_ports rst_fabric_n]
}

# Asynchronous core reset bounded on its wire to the synchronizers
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_core_n]
# Asynchronous core reset with no hold relation to either clock
set_false_path -hold -from [get_ports rst_core_n]
# Asynchronous fabric reset bounded on its wire to the synchronizers
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_fabric_n]
# Asynchronous fabric reset with no hold relation to either clock
set_false_path -hold -from [get_ports rst_fabric_n]
