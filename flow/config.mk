# ============================================================================
# config.mk : ORFS settings for weevil_csre on IHP SG13G2
# ============================================================================

# ---- design -----------------------------------------------------------------
export DESIGN_NAME        = weevil_csre
export DESIGN_NICKNAME    = weevil_csre
export PLATFORM           = ihp-sg13g2

RTL_FILES                ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES      = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = flow/weevil_csre.sdc

# Hooks read this after SDC_FILE has left the environment.
export FLOW_SDC_FILE      = $(abspath $(SDC_FILE))
export FLOW_HOOKS         = $(abspath flow)

# Wire RC fitted to sign-off's extraction, so that every repair from the
# floorplan on sees sign-off's loads (runs/rc_fit_16.rst).
export LAYER_PARASITICS_FILE = $(FLOW_HOOKS)/rc_fitted.tcl

# ---- memories ---------------------------------------------------------------
SRAM_DIR                  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS                = RM_IHPSG13_1P_256x48_c2_bm_bist \
                            RM_IHPSG13_1P_256x64_c2_bm_bist \
                            RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS       = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# ---- corners ----------------------------------------------------------------
# Synthesis maps at the slow corner, where setup is judged.
export CORNERS            = slow fast
export LIB_FILES          = $(SLOW_LIB_FILES)

# ---- synthesis --------------------------------------------------------------
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export SYNTH_HIERARCHICAL     = 1
export ABC_CLOCK_PERIOD_IN_PS = 6944

# The phasor table is a 512 x 15 ROM in logic, above the flow's memory limit.
export SYNTH_MEMORY_MAX_BITS  = 8192

# Register arrays become flops as soon as they are read, so that every flop
# keeps the name of its array element.
export SYNTH_CANONICALIZE_TCL = $(FLOW_HOOKS)/register_arrays.tcl

# ---- floorplan --------------------------------------------------------------
# Die and core come from flow/floorplan.tcl, not from CORE_UTILIZATION.
export FLOORPLAN_UTILIZATION ?= 52
export FLOORPLAN_ASPECT       = 1.6
export DIE_MARGIN             = 20
export MACRO_CHANNEL          = 40
export NARROW_CHANNEL         = 100
export NORTH_GAP              = 80
export SOUTH_GAP              = 80
export TONE_CHANNEL           = 400
export WIDEST_MACRO_ROW       = 1649

# Die frozen with the RTL, 4,158 sites by 330 rows of core inside the margins
export FROZEN_DIE             = 2036.16 1292.76

export PRE_FLOORPLAN_TCL      = $(FLOW_HOOKS)/floorplan.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_HOOKS)/scan_replace.tcl
export MAKE_TRACKS            = $(FLOW_HOOKS)/tracks.tcl
export FASTROUTE_TCL          = $(FLOW_HOOKS)/fastroute.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_HOOKS)/macros.tcl
export PDN_TCL                = $(FLOW_HOOKS)/pdn.tcl

# ---- pins -------------------------------------------------------------------
# Pins sit on the lowest layer that runs across their edge, Metal2 on the north
# and south edges and Metal3 on the east and west.  Metal4 carries the SRAM
# supply pins, and Metal5 the supply ring and the straps over the SRAMs.
export IO_PLACER_V            = Metal2
export IO_PLACER_H            = Metal3
export PRE_IO_PLACEMENT_TCL   = $(FLOW_HOOKS)/pins.tcl

# ---- routing layers ---------------------------------------------------------
# Metal1 serves pin access inside the rows, and global routing starts at Metal2.
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5

# ---- placement --------------------------------------------------------------
export PLACE_DENSITY                     = 0.62

# Timing-driven placement lengthened the wire by 10% at global route and took
# five times as long (run 19).
export GPL_TIMING_DRIVEN                 = 0
export GPL_ROUTABILITY_DRIVEN            = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL      = $(FLOW_HOOKS)/global_place_pre.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL     = $(FLOW_HOOKS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL             = $(FLOW_HOOKS)/place_checks.tcl
export PRE_DETAIL_PLACE_TCL              = $(FLOW_HOOKS)/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL             = $(FLOW_HOOKS)/detail_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_HOOKS)/detail_place.tcl
export SCAN_CHAINS                       = 8
export SCAN_FABRIC_CHAINS                = 1

# ---- clock tree -------------------------------------------------------------
# flow/clock_tree.tcl gives the tree builder its buffers and clusters.
export PRE_CTS_TCL            = $(FLOW_HOOKS)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_HOOKS)/post_cts.tcl
export SRAM_CLOCK_ADVANCE     = 0.6

# ---- timing repair ----------------------------------------------------------
# Setup reads about 0.6 ns worse at global route than after the tree, and
# repair there is slow, so the tree's repair keeps a margin.  A hold margin
# of 0.03 ns leaves nothing at sign-off.
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.10
export TNS_END_PERCENT        = 100

# The fitted wire capacitance misses single nets by a median 10 to 18% per
# layer (runs/rc_fit_16.rst), and rerouted nets grow further, so the design
# repair keeps 20% of every slew and capacitance limit in hand.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# ---- routing and finishing ------------------------------------------------------
# Decap cells fill the gaps first and filler cells the rest.  They go in after
# detailed route, next to routed Metal1, and run 37's final layout refilled
# this way passed sign-off's drc (M1.b included), lvs, routing, placement and
# grid checks (runs/decap_37.rst).
export FILL_CELLS             = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ---- run --------------------------------------------------------------------
export NUM_CORES             ?= 8
export OR_SEED                = 42
