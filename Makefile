# ============================================================================
# Makefile : flow stages, floorplan checks and tests
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   ?= build/flow
FLOW_CONFIG  ?= flow/config.mk
NUM_CORES    ?= 8
OPENROAD     ?= openroad

# FLOW_VARIANT pulse is release 1.6's layout, and handshake release 1.5's
# (sections below).
FLOW_VARIANT ?= base
VARIANT_TAG  := $(if $(filter-out base,$(FLOW_VARIANT)),_$(FLOW_VARIANT))

BUILD_DIR    := $(abspath $(FLOW_BUILD))
RESULTS      := $(BUILD_DIR)/results/ihp-sg13g2/weevil_csre/$(FLOW_VARIANT)
LOGS         := $(BUILD_DIR)/logs/ihp-sg13g2/weevil_csre/$(FLOW_VARIANT)
STAMPS       := $(BUILD_DIR)/stamps$(if $(VARIANT_TAG),/$(FLOW_VARIANT))

RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES    := $(sort $(wildcard flow/*.sdc))
SYNTH_HOOKS     := flow/register_arrays.tcl
FLOORPLAN_HOOKS := $(addprefix flow/,floorplan.tcl scan_replace.tcl tracks.tcl fastroute.tcl macros.tcl well_gap.tcl pdn.tcl rc_fitted.tcl)
PLACE_HOOKS     := $(addprefix flow/,global_place_pre.tcl port_registers.tcl regions.tcl scan_stitch.tcl pins.tcl place_checks.tcl detail_place_pre.tcl tie_cells.tcl detail_place.tcl fastroute.tcl)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(BUILD_DIR) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) RTL_FILES="$(RTL_FILES)" \
	$(if $(FLOORPLAN_UTILIZATION),FLOORPLAN_UTILIZATION=$(FLOORPLAN_UTILIZATION) FROZEN_DIE=)

.PHONY: all synth floorplan gpl place cts grt route eco finish views signoff power-sources rf-ports rc-fit rc-fit-selftest read-wires picture picture-units picture-units-selftest picture-final ci-flow test check-floorplan check-floorplan-selftest scan-shift scan-shift-selftest clean-flow views-check views-check-selftest liberty-report utilization pin-report clock-report tree-report power-table clock-offset copies copies-selftest phase-report activity-report activity-report-selftest gate-check gate-check-selftest gate-faults gate-faults-selftest

all: place

# ============================================================================
# Flow stages
# ============================================================================

# A stage runs again only when the content of its inputs changed.  The names
# and hashes of its files, the stamp of the stage before it and the tool
# versions make its stamp.  File dates play no part, since every checkout
# is laid anew.  Any SDC object that matches nothing stops the stage.

# $(1) stage, $(2) log prefix, $(3) inputs, $(4) stage before, $(5) ORFS targets, $(6) result,
# $(7) command after the targets
define stage
$(1): $(4)
	@mkdir -p $(STAMPS)
	@hash=$$$$( { sha256sum $(3); $(if $(4),cat $(STAMPS)/$(4);) $(OPENROAD) -version; yosys -V; } | sha256sum | cut -c1-64 ); \
	if [ -f $(RESULTS)/$(6) ] && [ "$$$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$$$hash" ]; then \
	  echo "$(1): inputs unchanged, $(RESULTS)/$(6) kept"; \
	else \
	  rm -f $(STAMPS)/$(1) && \
	  $(ORFS) $(5) && $(if $(7),$(7) &&) \
	  if grep -hE '\[WARNING STA-[0-9]+\].*not found' $(LOGS)/$(2)*.log; then \
	    echo "$(1): SDC names that match nothing" >&2; exit 1; \
	  fi && \
	  echo "$$$$hash" > $(STAMPS)/$(1); \
	fi
endef

$(eval $(call stage,synth,1_,$(RTL_FILES) $(SDC_FILES) $(SYNTH_HOOKS) $(FLOW_CONFIG),,do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb))
$(eval $(call stage,floorplan,2_,$(FLOORPLAN_HOOKS) $(FLOW_CONFIG),synth,do-floorplan,2_floorplan.odb))
# Placement ends with a timing repair, so that its slack is the sized
# netlist's rather than that of ABC's and the fan-out repair's weak buffers.
PLACE_REPAIRED = cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb

$(eval $(call stage,place,3_,$(PLACE_HOOKS) $(FLOW_CONFIG),floorplan,do-place do-3_6_place_repair_timing,3_place.odb,$(PLACE_REPAIRED)))

# CI stops after global placement, ahead of the design and timing repairs
# that take most of placement's time.
GPL_DB := $(RESULTS)/3_3_place_gp.odb

$(eval $(call stage,gpl,3_,$(PLACE_HOOKS) $(FLOW_CONFIG),floorplan,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp.odb))

# The clock tree is followed by the project's SRAM clock taps and timing
# repair with the SDC read again (flow/post_cts.tcl).
CTS_HOOKS   := flow/clock_tree.tcl flow/post_cts.tcl
GRT_HOOKS   := flow/fastroute.tcl
ROUTE_HOOKS := flow/fastroute.tcl

$(eval $(call stage,cts,4_,$(CTS_HOOKS) $(FLOW_CONFIG),place,do-cts,4_cts.odb))
$(eval $(call stage,grt,5_1,$(GRT_HOOKS) $(FLOW_CONFIG),cts,do-5_1_grt,5_1_grt.odb))
# The routed database is kept as 5_3_routed.odb, which the ECO reads.
ROUTE_KEPT = cp $(RESULTS)/5_route.odb $(RESULTS)/5_3_routed.odb

$(eval $(call stage,route,5_,$(ROUTE_HOOKS) $(FLOW_CONFIG),grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_3_routed.odb,$(ROUTE_KEPT)))

# The ECO repairs what the extracted layout still misses and writes
# 5_route.odb again, so that finishing starts from the repaired database.
# Each round reads the sign-off command's own extraction of its input
# database at each corner (signoff run --only parasitics), so that the
# repair sees the parasitics that sign-off times with.  The first round
# repairs the routed database (5_4_eco.odb), and each further round the
# last round's result on its own fresh extraction (5_4_eco2.odb,
# 5_4_eco3.odb and so on).  A round's repair times its new and changed nets
# on placement estimates, and their routed wires can come out slower, so a
# round's result is only known to be clean when the next round finds
# nothing to mend on its extraction.  The rounds therefore go on until one
# from the second on finds nothing to mend (it writes its input unchanged
# and a .clean marker beside it), up to ECO_ROUNDS.  The first round does
# not stop the rounds, since only the later ones split the nets over the
# fan-out limit in any mode.  When a round fails, finishing goes on from
# the last database that was written, so that sign-off still sees a
# layout, and eco.failed makes 'make signoff' fail.
ECO_FAILED := $(BUILD_DIR)/eco$(VARIANT_TAG).failed
ECO_RC     := $(BUILD_DIR)/eco_parasitics$(VARIANT_TAG)
ECO_ROUNDS ?= 5
ECO_INPUTS := flow/eco.tcl flow/well_gap.tcl flow/rc_fitted.tcl $(FLOW_CONFIG) signoff/weevil_csre.toml signoff/weevil_csre.limits.toml

# The variant's start: the routed database, or a netlist ECO's.
ifeq ($(FLOW_VARIANT),pulse)
ECO_AFTER := pulse-eco
ECO_START := 5_4_pulse
else ifeq ($(FLOW_VARIANT),handshake)
ECO_AFTER := handshake-eco
ECO_START := 5_4_handshake
else
ECO_AFTER := route
ECO_START := 5_3_routed
endif

# One ECO round, from the shell variables round, suffix, input and output.
# Nets over the fan-out limit in any mode are split from the second round
# on, or in the one round when there is only one.
eco_round = signoff run signoff/weevil_csre.toml --only parasitics --out $(ECO_RC)$$suffix \
	       -D results=$(RESULTS) -D layout=$(RESULTS)/$$input -j $(NUM_CORES) && \
	     ECO_SPEF_DIR=$(ECO_RC)$$suffix/parasitics ECO_INPUT=$$input.odb ECO_OUTPUT=$$output.odb ECO_ROUND=$$round \
	       ECO_WIDE_NETS=$$( [ $$round -ge 2 ] || [ $(ECO_ROUNDS) -eq 1 ] && echo 1 || echo 0 ) \
	       $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=$$output && \
	     [ -f $(RESULTS)/$$output.odb ]

eco: $(ECO_AFTER)
	@mkdir -p $(STAMPS)
	@hash=$$( { sha256sum $(ECO_INPUTS); echo "rounds $(ECO_ROUNDS)"; cat $(STAMPS)/$(ECO_AFTER); $(OPENROAD) -version; yosys -V; signoff --version; } | sha256sum | cut -c1-64 ); \
	if [ -f $(RESULTS)/5_route.odb ] && [ "$$(cat $(STAMPS)/eco 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco: inputs unchanged, $(RESULTS)/5_route.odb kept"; \
	  if [ -f $(ECO_FAILED) ]; then echo "eco: the last ECO failed, see $(LOGS)/5_4_eco*.log" >&2; fi; \
	else \
	  rm -f $(STAMPS)/eco $(ECO_FAILED) $(RESULTS)/5_4_eco*.odb $(RESULTS)/5_4_eco*.clean; \
	  last=$(ECO_START); round=1; \
	  while [ $$round -le $(ECO_ROUNDS) ]; do \
	    suffix=$$( [ $$round -eq 1 ] || echo $$round ); \
	    input=$$last; output=5_4_eco$$suffix; \
	    if $(eco_round); then \
	      last=$$output; \
	      if [ $$round -ge 2 ] && [ -f $(RESULTS)/$$output.clean ]; then \
	        echo "eco: round $$round found nothing to mend"; break; \
	      fi; \
	      if [ $$round -eq $(ECO_ROUNDS) ]; then \
	        echo "eco: round $$round mended and was the last; sign-off judges its result" >&2; \
	      fi; \
	    else \
	      echo "eco: round $$round failed, see $(LOGS)/$$output.log" >&2; \
	      echo "$$hash" > $(ECO_FAILED); \
	      break; \
	    fi; \
	    round=$$((round + 1)); \
	  done; \
	  echo "eco: finishing from $$last.odb"; \
	  cp $(RESULTS)/$$last.odb $(RESULTS)/5_route.odb; \
	  echo "$$hash" > $(STAMPS)/eco; \
	fi

# Finishing ends with the final slack on the flow's own extraction at each
# corner's RC (flow/final_timing.tcl, log 6_timing.log).
FINISH_HOOKS := flow/final_timing.tcl
FINAL_TIMING  = $(ORFS) run RUN_SCRIPT=$(abspath flow/final_timing.tcl) RUN_LOG_NAME_STEM=6_timing

$(eval $(call stage,finish,6_,$(FINISH_HOOKS) $(FLOW_CONFIG),eco,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,6_final.gds,$(FINAL_TIMING)))

# ============================================================================
# Release 1.5's layout
# ============================================================================

# Release 1.5 differs from release 1.4 only in the AXI slave's handshake
# register (u_axi_slave.handshake_q).  Its layout is release 1.4's, made at
# HANDSHAKE_BASE in a folder of its own, with the register added on the
# database that 1.4's timing ECO wrote (flow/handshake_eco.tcl), and the
# same change in the synthesized netlist and the scan chain record
# (scripts/netlist_eco.py).  Timing ECO rounds, finishing, sign-off and
# the views follow as for the base variant:
#
#     make signoff FLOW_VARIANT=handshake
#
# The base folder's stages keep their content stamps, so a base that is
# already built is not built again.
HANDSHAKE_BASE     ?= bc9d33b
HANDSHAKE_BASE_DIR := $(dir $(BUILD_DIR))base_$(HANDSHAKE_BASE)
HANDSHAKE_RESULTS  := $(HANDSHAKE_BASE_DIR)/flow/results/ihp-sg13g2/weevil_csre/base
HANDSHAKE_INPUTS   := flow/handshake_eco.tcl flow/netlist_eco.tcl scripts/netlist_eco.py flow/fastroute.tcl $(FLOW_CONFIG)

.PHONY: handshake-base handshake-eco

handshake-base:
	@if [ ! -f $(HANDSHAKE_BASE_DIR)/src/Makefile ]; then \
	  rm -rf $(HANDSHAKE_BASE_DIR)/src && mkdir -p $(HANDSHAKE_BASE_DIR)/src && \
	  git archive $(HANDSHAKE_BASE) | tar -x -C $(HANDSHAKE_BASE_DIR)/src; \
	fi
	$(MAKE) --no-print-directory -C $(HANDSHAKE_BASE_DIR)/src eco FLOW_BUILD=$(HANDSHAKE_BASE_DIR)/flow \
	  FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME)
	@if [ -f $(HANDSHAKE_BASE_DIR)/flow/eco.failed ]; then echo "handshake-base: the base's ECO failed" >&2; exit 1; fi

# A netlist ECO: the base's final routed database and its synthesized
# netlist and chain record, changed by flow/$(1)_eco.tcl and
# 'scripts/netlist_eco.py $(1)'.  $(1) change, $(2) base results, $(3) stamp
# of the base's ECO, $(4) inputs.
define netlist_eco
$(1)-eco: $(1)-base
	@if [ "$(FLOW_VARIANT)" != $(1) ]; then echo "$(1)-eco: run with FLOW_VARIANT=$(1)" >&2; exit 1; fi
	@mkdir -p $(STAMPS) $(RESULTS)
	@hash=$$$$( { sha256sum $(4); cat $(3); $(OPENROAD) -version; } | sha256sum | cut -c1-64 ); \
	if [ -f $(RESULTS)/5_4_$(1).odb ] && [ "$$$$(cat $(STAMPS)/$(1)-eco 2>/dev/null)" = "$$$$hash" ]; then \
	  echo "$(1)-eco: inputs unchanged, $(RESULTS)/5_4_$(1).odb kept"; \
	else \
	  rm -f $(STAMPS)/$(1)-eco $(RESULTS)/5_4_$(1).odb && \
	  cp $(2)/5_route.odb $(RESULTS)/5_3_base.odb && \
	  cp $(2)/5_route.sdc $(RESULTS)/5_route.sdc && \
	  python3 scripts/netlist_eco.py $(1) $(2)/1_2_yosys.v $(RESULTS)/1_2_yosys.v \
	    $(2)/scan_chains.txt $(RESULTS)/scan_chains.txt && \
	  NETLIST_ECO_INPUT=5_3_base.odb NETLIST_ECO_OUTPUT=5_4_$(1).odb \
	    $(ORFS) run RUN_SCRIPT=$(abspath flow/$(1)_eco.tcl) RUN_LOG_NAME_STEM=5_4_$(1) && \
	  [ -f $(RESULTS)/5_4_$(1).odb ] && \
	  echo "$$$$hash" > $(STAMPS)/$(1)-eco; \
	fi
endef

$(eval $(call netlist_eco,handshake,$(HANDSHAKE_RESULTS),$(HANDSHAKE_BASE_DIR)/flow/stamps/eco,$(HANDSHAKE_INPUTS)))

# ============================================================================
# Release 1.6's layout
# ============================================================================

# Release 1.6 differs from release 1.5 only in the bridge's request valid to
# the core, which is now low while bridge_clear is high.  Its layout is
# release 1.5's (FLOW_VARIANT=handshake, made in the same build folder),
# with the gate added on the database that 1.5's timing ECO wrote
# (flow/pulse_eco.tcl), and the same change in 1.5's synthesized netlist
# and scan chain record (scripts/netlist_eco.py).  Timing ECO rounds,
# finishing, sign-off and the views follow as for the base variant:
#
#     make signoff FLOW_VARIANT=pulse
PULSE_RESULTS := $(BUILD_DIR)/results/ihp-sg13g2/weevil_csre/handshake
PULSE_INPUTS  := flow/pulse_eco.tcl flow/netlist_eco.tcl scripts/netlist_eco.py flow/fastroute.tcl $(FLOW_CONFIG)

.PHONY: pulse-base pulse-eco

pulse-base:
	$(MAKE) --no-print-directory eco FLOW_VARIANT=handshake FLOW_BUILD=$(FLOW_BUILD) \
	  NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME)
	@if [ -f $(BUILD_DIR)/eco_handshake.failed ]; then echo "pulse-base: release 1.5's ECO failed" >&2; exit 1; fi

$(eval $(call netlist_eco,pulse,$(PULSE_RESULTS),$(BUILD_DIR)/stamps/handshake/eco,$(PULSE_INPUTS)))

# ============================================================================
# Hand-off views
# ============================================================================

# GDS, LEF, Liberty at each corner, netlist, SPEF at each corner and the SDC
# of each mode.  The SPEFs are the sign-off command's own extraction, as for
# the ECO, so that the views time as sign-off does.  Each Liberty view is
# written in an OpenROAD session of its own, and each mode's SDC in one with
# every corner (scripts/write_mode_sdc.tcl).
VIEWS_DIR  := $(BUILD_DIR)/views$(VARIANT_TAG)
VIEWS_RC   := $(BUILD_DIR)/views_parasitics$(VARIANT_TAG)
orfs_value  = $(shell $(ORFS) -s print-$(1) | sed -n 's/^$(1): //p')
view_libs   = VIEW_SLOW_LIBS="$(call orfs_value,SLOW_LIB_FILES)" VIEW_TYP_LIBS="$(call orfs_value,TYP_LIB_FILES)" \
	      VIEW_FAST_LIBS="$(call orfs_value,FAST_LIB_FILES)"

# VIEWS_SPEF_FROM names a sign-off run's folder whose extraction of the final
# database the views take; without it the views extract it themselves.
VIEWS_SPEF_FROM ?=

views: finish
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	$(if $(VIEWS_SPEF_FROM),,signoff run signoff/weevil_csre.toml --only parasitics --out $(VIEWS_RC) \
	  $(SIGNOFF_LAYOUT) -j $(NUM_CORES))
	@set -e; for corner in slow typ fast; do \
	  case $$corner in \
	    slow) libs="$(call orfs_value,SLOW_LIB_FILES)"; rc=slow_1p08V_125C ;; \
	    typ)  libs="$(call orfs_value,TYP_LIB_FILES)";  rc=typ_1p20V_25C ;; \
	    fast) libs="$(call orfs_value,FAST_LIB_FILES)"; rc=fast_1p32V_m40C ;; \
	  esac; \
	  cp $(if $(VIEWS_SPEF_FROM),$(VIEWS_SPEF_FROM),$(VIEWS_RC))/parasitics/$$rc.spef $(VIEWS_DIR)/weevil_csre_$$corner.spef; \
	  VIEW_CORNER=$$corner VIEW_OUT=$(VIEWS_DIR) VIEW_LIBS="$$libs" \
	  VIEW_LEFS="$(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	  VIEW_DB=$(RESULTS)/6_final.odb VIEW_SPEF=$(VIEWS_DIR)/weevil_csre_$$corner.spef VIEW_SDC=flow/weevil_csre_func.sdc \
	  $(OPENROAD) -no_init -no_splash -exit scripts/write_views.tcl > $(VIEWS_DIR)/$$corner.log 2>&1 \
	    || { echo "views: $$corner failed, see $(VIEWS_DIR)/$$corner.log" >&2; exit 1; }; \
	done
	@set -e; for mode in func shift capture; do \
	  VIEW_MODE=$$mode VIEW_OUT=$(VIEWS_DIR) VIEW_DB=$(RESULTS)/6_final.odb $(view_libs) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/write_mode_sdc.tcl > $(VIEWS_DIR)/$$mode.log 2>&1 \
	    || { echo "views: $$mode SDC failed, see $(VIEWS_DIR)/$$mode.log" >&2; exit 1; }; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/weevil_csre.gds
	@ls $(VIEWS_DIR)

# ============================================================================
# Hand-off view checks
# ============================================================================

# The views alone in OpenSTA, one mode and corner a session: no object of the
# SDC or the SPEF may go unmatched, and the worst setup and hold slack must be
# within 2% of the sign-off run's.  The self-test damages copies of the views.
VIEWS_REPORT ?= $(SIGNOFF_OUT)/report.json

views-check:
	$(view_libs) $${PYTHON_EXE:-python3} scripts/check_views.py $(VIEWS_DIR) $(VIEWS_REPORT) --jobs $(NUM_CORES)

views-check-selftest:
	@rm -rf $(BUILD_DIR)/selftest_views
	$(view_libs) $${PYTHON_EXE:-python3} scripts/check_views.py $(VIEWS_DIR) $(VIEWS_REPORT) \
	  --selftest $(BUILD_DIR)/selftest_views

# Setup, hold and clock-to-output of the Liberty views against full timing
# of the netlist and SPEF at chosen ports of each interface.
liberty-report:
	$(view_libs) $${PYTHON_EXE:-python3} scripts/compare_liberty.py $(VIEWS_DIR)

# ============================================================================
# Sign-off
# ============================================================================

# Everything from the sources to GDS, the sign-off command, and the
# project's own checks of what the command does not judge.  The run goes on
# past a failing step, so that every result is seen, and fails at the end.
SIGNOFF_JOBS   ?= 8
SIGNOFF_LAYOUT := -D results=$(RESULTS) -D layout=$(RESULTS)/6_final
SIGNOFF_OUT  ?= build/signoff/weevil_csre$(VARIANT_TAG)
OWN_OUT      := $(BUILD_DIR)/own$(VARIANT_TAG)

# The project's checks that need only the final database run beside the
# sign-off command, and the views take its extraction rather than making
# their own.
signoff: finish
	@mkdir -p $(OWN_OUT)
	@failed=""; \
	if [ -f $(ECO_FAILED) ]; then failed="$$failed eco"; fi; \
	( own=""; \
	  scripts/scan_shift.sh $(RESULTS)/6_final.v > $(OWN_OUT)/scan_shift.log 2>&1 || own="$$own scan_shift"; \
	  scripts/xcheck.sh > $(OWN_OUT)/xcheck.log 2>&1 || own="$$own xcheck"; \
	  $(MAKE) --no-print-directory check-floorplan CHECK_DB=$(RESULTS)/6_final.odb > $(OWN_OUT)/outline.log 2>&1 || own="$$own outline"; \
	  $(MAKE) --no-print-directory copies > $(OWN_OUT)/copies.log 2>&1 || own="$$own copies"; \
	  echo "$$own" > $(OWN_OUT)/own.failed ) & \
	own_pid=$$!; \
	signoff run signoff/weevil_csre.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(if $(RECORD),--record) $(SIGNOFF_LAYOUT) \
	  | tee $(OWN_OUT)/signoff.log || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory views VIEWS_SPEF_FROM=$(SIGNOFF_OUT) > $(OWN_OUT)/views.log 2>&1 || failed="$$failed views"; \
	$(MAKE) --no-print-directory rf-ports RF_DB=$(RESULTS)/6_final.odb RF_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef > $(OWN_OUT)/rf_ports.log 2>&1 || failed="$$failed rf_ports"; \
	$(MAKE) --no-print-directory views-check VIEWS_REPORT=$(SIGNOFF_OUT)/report.json > $(OWN_OUT)/views_check.log 2>&1 || failed="$$failed views_check"; \
	wait $$own_pid; \
	failed="$$failed $$(cat $(OWN_OUT)/own.failed 2>/dev/null || echo own_checks)"; \
	for log in scan_shift xcheck outline copies rf_ports views_check; do \
	  echo "---- $$log"; tail -n 12 $(OWN_OUT)/$$log.log; \
	done; \
	failed=$$(echo $$failed); \
	if [ -n "$$failed" ]; then echo "make signoff: failed: $$failed"; exit 1; fi; \
	echo "make signoff: every step ran; the verdict is the sign-off command's last line"

# ============================================================================
# IR-drop feed points
# ============================================================================

# signoff/weevil_csre.power.toml is generated from the routed database's
# TopMetal1 straps and committed with its generator.
power-sources: finish
	SOURCES_DB=$(RESULTS)/6_final.odb SOURCES_OUT=signoff/weevil_csre.power.toml \
	$(OPENROAD) -no_init -no_splash -exit scripts/power_sources.tcl

# ============================================================================
# Register-file port report
# ============================================================================

# Worst setup slack of each register-file port and of the lane bypass, on the
# routed database with its extracted parasitics, for the hand-off.  make
# signoff passes the sign-off run's slow-corner parasitics.
RF_DB   ?= $(RESULTS)/6_final.odb
RF_SPEF ?= $(if $(filter %6_final.odb,$(RF_DB)),$(RESULTS)/6_final.spef)

rf-ports:
	RF_DB=$(RF_DB) RF_SDC=flow/weevil_csre_func.sdc RF_SPEF=$(RF_SPEF) \
	$(OPENROAD) -no_init -no_splash -exit scripts/report_rf_ports.tcl

# ============================================================================
# Wire RC fitted to sign-off's extraction
# ============================================================================

# flow/rc_fitted.tcl is generated from a routed database and sign-off's
# extraction of it, and committed with its generator.  RC_RUN names the run
# that made the database.  RC_PREVIOUS, a table of an earlier fit, makes the
# target fail where a value moved by more than 5%.
RC_FIT_DB    ?= $(RESULTS)/6_final.odb
RC_FIT_SPEFS ?= $(SIGNOFF_OUT)/parasitics
RC_FIT_TABLE ?= $(BUILD_DIR)/rc_fit.txt
RC_FIT_TCL   ?= flow/rc_fitted.tcl

rc-fit:
	RC_DB=$(RC_FIT_DB) RC_SPEF=$(RC_FIT_SPEFS)/slow_1p08V_125C.spef \
	RC_FAST_SPEF=$(RC_FIT_SPEFS)/fast_1p32V_m40C.spef RC_OUT=$(RC_FIT_TABLE) \
	RC_TCL=$(RC_FIT_TCL) RC_RUN=$(RC_RUN) RC_PREVIOUS=$(RC_PREVIOUS) \
	$(OPENROAD) -python -exit scripts/rc_fit.py

# The comparison must fail on a table with Metal5 10% heavier and on one
# without its clock row.
rc-fit-selftest:
	@rm -rf $(BUILD_DIR)/rc_fit_selftest && mkdir -p $(BUILD_DIR)/rc_fit_selftest
	@dir=$(BUILD_DIR)/rc_fit_selftest; table=runs/rc_fit_16.txt; \
	awk '$$1 == "Metal5" && !done { $$3 = sprintf("%.4e", $$3 * 1.1); done = 1 } { print }' $$table > $$dir/heavy.txt; \
	grep -v '^clock ' $$table > $$dir/no_clock.txt; \
	passed=0; failed=0; \
	if RC_COMPARE="$$table $$table" python3 scripts/rc_fit.py > $$dir/same.log 2>&1; then \
	  echo "same table: comparison passed as it must"; passed=$$((passed + 1)); \
	else \
	  echo "same table: comparison failed"; failed=$$((failed + 1)); \
	fi; \
	for case in "heavy Metal5" "no_clock clock"; do \
	  set -- $$case; \
	  RC_COMPARE="$$table $$dir/$$1.txt" python3 scripts/rc_fit.py > $$dir/$$1.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "FAIL.*$$2" $$dir/$$1.log; then \
	    echo "bad table $$1: comparison failed as it must"; passed=$$((passed + 1)); \
	  else \
	    echo "bad table $$1: comparison did not fail (exit $$status)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# ============================================================================
# Read-port wire lengths
# ============================================================================

# Lengths of the read-select trees and read-data paths of each register-file
# read port, from the cell positions of a placed database.
WIRES_DB ?= $(RESULTS)/3_place.odb

read-wires:
	WIRES_DB=$(WIRES_DB) $(OPENROAD) -no_init -no_splash -exit scripts/report_read_wires.tcl

# ============================================================================
# Utilization and clock tree
# ============================================================================

# Core utilization of a database, and each clock's insertion delay and skew
# at its registers and at each interface's port registers, at the slow and
# fast corners on the hand-off SPEFs.
UTILIZATION_DB ?= $(RESULTS)/6_final.odb
CLOCK_DB       ?= $(RESULTS)/6_final.odb
CLOCK_SPEF_DIR ?= $(VIEWS_DIR)

utilization:
	UTILIZATION_DB=$(UTILIZATION_DB) $(OPENROAD) -no_init -no_splash -exit scripts/report_utilization.tcl

# Signal pins by edge and the SRAM boxes, for the integration notes.
PINS_DB ?= $(RESULTS)/6_final.odb
pin-report:
	PINS_DB=$(PINS_DB) $(OPENROAD) -no_init -no_splash -exit scripts/report_pins.tcl

clock-report:
	@set -e; for corner in slow fast; do \
	  case $$corner in \
	    slow) libs="$(call orfs_value,SLOW_LIB_FILES)" ;; \
	    fast) libs="$(call orfs_value,FAST_LIB_FILES)" ;; \
	  esac; \
	  CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF_DIR)/weevil_csre_$$corner.spef \
	  $(OPENROAD) -no_init -no_splash -exit scripts/report_clocks.tcl; \
	done

# The clock tree of a database at any stage from the tree on: cells by size
# and level, sinks behind gates, wire, insertion delay, skew, worst clock
# slew and the clock group's power, at each corner.  Sign-off's extraction is
# used where TREE_SPEF_DIR names a folder with one SPEF a corner, else the
# fitted layer RC on each net's Steiner tree.  TREE_TABLE writes every tree
# cell and sink for scripts/power_table.py.
TREE_DB       ?= $(RESULTS)/4_cts.odb
TREE_SPEF_DIR ?=
TREE_TABLE    ?=

tree-report:
	@set -e; for corner in slow typ fast; do \
	  case $$corner in \
	    slow) libs="$(call orfs_value,SLOW_LIB_FILES)"; rc=slow_1p08V_125C ;; \
	    typ)  libs="$(call orfs_value,TYP_LIB_FILES)"; rc=typ_1p20V_25C ;; \
	    fast) libs="$(call orfs_value,FAST_LIB_FILES)"; rc=fast_1p32V_m40C ;; \
	  esac; \
	  TREE_CORNER=$$corner TREE_LIBS="$$libs" TREE_DB=$(TREE_DB) \
	  TREE_SPEF=$(if $(TREE_SPEF_DIR),$(TREE_SPEF_DIR)/$$rc.spef) \
	  TREE_TABLE=$$( [ $$corner = slow ] && echo "$(TREE_TABLE)" ) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/report_clock_tree.tcl > $(BUILD_DIR)/tree_$$corner.log 2>&1 \
	    || { tail -n 5 $(BUILD_DIR)/tree_$$corner.log; echo "tree-report: $$corner failed" >&2; exit 1; }; \
	  grep -E '^(corner|TREE|CELLS|LEVEL|SINKS|DELAY|SLEW)|^Clock|^Total' $(BUILD_DIR)/tree_$$corner.log; \
	done

# Where the sign-off power goes: by part, tree level, gate and unit, from a
# sign-off run's power/instances.tsv and the tree table of the same database.
POWER_DIR ?= $(SIGNOFF_OUT)/power

power-table:
	@$(MAKE) --no-print-directory tree-report TREE_DB=$(TREE_DB) TREE_TABLE=$(BUILD_DIR)/tree_table.tsv > $(BUILD_DIR)/tree_report.log
	python3 scripts/power_table.py $(POWER_DIR)/instances.tsv $(BUILD_DIR)/tree_table.tsv \
	  --wire-um $$(sed -n 's/^TREE wire_um \([0-9]*\) on .*/\1/p' $(BUILD_DIR)/tree_slow.log)

# Worst slack of each check between clk_core and clk_fabric at each corner,
# which is the offset between the clock ports that the block tolerates.
OFFSET_DB       ?= $(RESULTS)/6_final.odb
OFFSET_SPEF_DIR ?= $(VIEWS_DIR)

clock-offset:
	@set -e; for corner in slow typ fast; do \
	  case $$corner in \
	    slow) libs="$(call orfs_value,SLOW_LIB_FILES)" ;; \
	    typ)  libs="$(call orfs_value,TYP_LIB_FILES)" ;; \
	    fast) libs="$(call orfs_value,FAST_LIB_FILES)" ;; \
	  esac; \
	  status=0; \
	  out=$$(OFFSET_CORNER=$$corner OFFSET_LIBS="$$libs" OFFSET_DB=$(OFFSET_DB) OFFSET_SPEF=$(OFFSET_SPEF_DIR)/weevil_csre_$$corner.spef \
	    $(OPENROAD) -no_init -no_splash -exit scripts/report_clock_offset.tcl 2>&1) || status=$$?; \
	  echo "$$out" | grep -E '^(OFFSET|ERROR)' || true; \
	  [ $$status -eq 0 ]; \
	done

# ============================================================================
# Register copies
# ============================================================================

# Every register copied for fan-out keeps a flip-flop of its own through
# synthesis, and drives no more loads than scripts/register_copies.txt
# allows, counted through buffers and inverters.  The self-test merges two
# copies as Yosys would and must see the check fail.
COPIES_NETLIST ?= $(RESULTS)/1_2_yosys.v
COPIES_LIST    := scripts/register_copies.txt

copies:
	python3 scripts/register_fanout.py $(COPIES_NETLIST) $(COPIES_LIST) --work $(BUILD_DIR)/copies

copies-selftest:
	python3 scripts/register_fanout.py --selftest $(COPIES_NETLIST) $(COPIES_LIST) --work $(BUILD_DIR)/copies_selftest

# ============================================================================
# Checks
# ============================================================================

# The netlist ECO variants keep release 1.4's floorplan.
CHECK_DB           ?= $(RESULTS)/3_place.odb
CHECK_FLOORPLAN_DB ?= $(if $(filter handshake pulse,$(FLOW_VARIANT)),$(HANDSHAKE_RESULTS),$(RESULTS))/2_1_floorplan.odb
CHECK_SETTINGS     ?= $(FLOW_CONFIG)
CHECK_STAGE        ?= placed
SELFTEST_DIR       := $(BUILD_DIR)/selftest

check-floorplan:
	CHECK_DB=$(CHECK_DB) CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) CHECK_SETTINGS=$(CHECK_SETTINGS) CHECK_STAGE=$(CHECK_STAGE) \
	$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on a database with one macro flipped, on one with two
# bits of res_data swapped, on one with a res_data register moved from its
# pin and on settings that route signals on TopMetal1.
check-floorplan-selftest:
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	CHECK_DB=$(CHECK_DB) DAMAGED_DB=$(SELFTEST_DIR)/flipped.odb SWAPPED_DB=$(SELFTEST_DIR)/swapped.odb \
	MOVED_DB=$(SELFTEST_DIR)/moved.odb \
	SETTINGS=$(FLOW_CONFIG) DAMAGED_SETTINGS=$(SELFTEST_DIR)/config.mk \
	$(OPENROAD) -no_init -no_splash -exit tests/cases/floorplan_bad/damage.tcl
	@passed=0; failed=0; \
	for case in "$(SELFTEST_DIR)/flipped.odb $(FLOW_CONFIG) orientation" "$(SELFTEST_DIR)/swapped.odb $(FLOW_CONFIG) buses" \
	            "$(SELFTEST_DIR)/moved.odb $(FLOW_CONFIG) registers" \
	            "$(CHECK_DB) $(SELFTEST_DIR)/config.mk MAX_ROUTING_LAYER"; do \
	  set -- $$case; \
	  CHECK_DB=$$1 CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) CHECK_SETTINGS=$$2 CHECK_STAGE=$(CHECK_STAGE) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(SELFTEST_DIR)/$$3.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "FAIL.*$$3" $(SELFTEST_DIR)/$$3.log; then \
	    echo "bad input $$3: check failed as it must"; passed=$$((passed + 1)); \
	  else \
	    echo "bad input $$3: check did not fail (exit $$status)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-flow: gpl
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(GPL_DB) CHECK_STAGE=global
	$(MAKE) --no-print-directory check-floorplan-selftest CHECK_DB=$(GPL_DB) CHECK_STAGE=global
	$(MAKE) --no-print-directory copies

# Shift through all eight scan chains of the final netlist, and the same
# simulation seen to fail on damaged copies.
scan-shift:
	./scripts/scan_shift.sh $(RESULTS)/6_final.v

scan-shift-selftest:
	./scripts/scan_shift.sh --selftest $(RESULTS)/6_final.v

# ============================================================================
# Layout picture
# ============================================================================

# runs/placed.png is drawn from the placed database's boxes by KLayout.
picture: place
	@mkdir -p $(BUILD_DIR)/picture
	PICTURE_DB=$(RESULTS)/3_place.odb PICTURE_BOXES=$(BUILD_DIR)/picture/boxes.txt \
	$(OPENROAD) -no_init -no_splash -exit scripts/layout_boxes.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(BUILD_DIR)/picture/boxes.txt runs/placed.png

# runs/units_<run>.png colours the cells of UNITS_DB by unit, and the
# script prints each unit's count, box, centroid and spread.  UNITS_RUN
# names the run in the file and the title.
UNITS_DB  ?= $(RESULTS)/3_place.odb
UNITS_DIR := $(BUILD_DIR)/units

picture-units:
	@test -n "$(UNITS_RUN)" || { echo "picture-units: UNITS_RUN is not set" >&2; exit 1; }
	@mkdir -p $(UNITS_DIR)
	PICTURE_DB=$(UNITS_DB) PICTURE_BOXES=$(UNITS_DIR)/boxes.txt \
	$(OPENROAD) -no_init -no_splash -exit scripts/layout_boxes.tcl
	$${PYTHON_EXE:-python3} scripts/layout_units.py $(UNITS_DIR)/boxes.txt runs/units_$(UNITS_RUN).png \
	  "Run $(UNITS_RUN), $(notdir $(UNITS_DB)), cells by unit"

# The picture must fail on boxes without the timestamp pipe, the smallest
# unit and the easiest to lose.
picture-units-selftest:
	@mkdir -p $(UNITS_DIR)
	PICTURE_DB=$(UNITS_DB) PICTURE_BOXES=$(UNITS_DIR)/boxes.txt \
	$(OPENROAD) -no_init -no_splash -exit scripts/layout_boxes.tcl
	grep -v ' u_ts_pipe/' $(UNITS_DIR)/boxes.txt > $(UNITS_DIR)/damaged.txt
	@if $${PYTHON_EXE:-python3} scripts/layout_units.py $(UNITS_DIR)/damaged.txt $(UNITS_DIR)/damaged.png \
	     selftest > $(UNITS_DIR)/selftest.log 2>&1; then \
	  echo "boxes without u_ts_pipe: the picture did not fail"; exit 1; \
	elif grep -q 'no cell matches the prefixes u_ts_pipe/' $(UNITS_DIR)/selftest.log; then \
	  echo "boxes without u_ts_pipe: the picture failed as it must"; \
	else \
	  cat $(UNITS_DIR)/selftest.log; exit 1; \
	fi

# The final GDS, its signal routing in the kit's layer colours.
picture-final: finish
	$${PYTHON_EXE:-python3} scripts/gds_picture.py $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  $(RESULTS)/6_final.gds runs/final.png

# ============================================================================
# Tests
# ============================================================================

test:
	./scripts/run_tests.sh

# ============================================================================
# Phase report
# ============================================================================

# Cycles of every path and phase of the workload run on the RTL, with the
# share of cycles in which each lane issues and each port moves a word.
# tb/phase_monitor.sv is bound into proc_core by a top of its own, so the
# self-checking bench and its netlist runs stay as they are.  The report
# fails unless the bench passes at two lanes.
PHASE_DIR    := $(BUILD_DIR)/phase_report
PHASE_SRAMS  := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_,\
	core_behavioral_bm_bist.v 256x48_c2_bm_bist.v 256x64_c2_bm_bist.v 256x32_c2_bm_bist.v)
PHASE_FILES  := tb/clock_gate_cell.sv $(RTL_FILES) tb/weevil_tb.sv tb/phase_monitor.sv tb/phase_report_tb.sv

phase-report:
	@rm -rf $(PHASE_DIR) && mkdir -p $(PHASE_DIR)
	@verilator --binary --timing -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
	  -DFUNCTIONAL --top-module phase_report_tb --Mdir $(PHASE_DIR)/obj -o phase_report \
	  $(PHASE_SRAMS) $(PHASE_FILES) > $(PHASE_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(PHASE_DIR)/build.log; echo "phase-report: build failed, see $(PHASE_DIR)/build.log" >&2; exit 1; }
	@status=0; \
	timeout 300 $(PHASE_DIR)/obj/phase_report +test=workload > $(PHASE_DIR)/run.log 2>&1 || status=$$?; \
	grep -E '^(FIGURE|BENCH)' $(PHASE_DIR)/run.log; \
	if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(PHASE_DIR)/run.log || ! grep -q '^BENCH PASS$$' $(PHASE_DIR)/run.log \
	   || ! grep -q '^FIGURE lanes 2$$' $(PHASE_DIR)/run.log || ! grep -q '^PHASES all paths' $(PHASE_DIR)/run.log; then \
	  echo "phase-report: the workload run failed or gave no table (exit $$status), see $(PHASE_DIR)/run.log" >&2; exit 1; \
	fi; \
	sed -n '/^PHASES lanes/,/^- /p' $(PHASE_DIR)/run.log | grep -v '^- '

# ============================================================================
# Activity report
# ============================================================================

# Share of cycles in which each register group of the design takes a new
# value in the workload run on the RTL, with the duty of every clock gate,
# for choosing the groups worth gating.  A top of its own traces the design
# under the unchanged bench.  The report fails unless the bench passes and
# the trace holds every cycle the bench counted.
ACTIVITY_DIR   := $(BUILD_DIR)/activity_report
ACTIVITY_FILES := tb/clock_gate_cell.sv $(RTL_FILES) tb/weevil_tb.sv tb/activity_report_tb.sv
ACTIVITY_SCOPE := activity_report_tb.u_bench.dut
ACTIVITY_TRACE := $(ACTIVITY_DIR)/workload.vcd

# Every gate's duty is the share of its domain's edges at which its gated
# clock pulses, so that a gate held open inside its cell shows as well, and
# must stay within its line of scripts/gate_duty.txt.  A gate that no line
# matches fails the report.
ACTIVITY_BOUNDS ?= scripts/gate_duty.txt

# Every signal of the design is traced as VCD, about 280 MB for the run, and
# the script keeps only the registers, clocks and gate enables it finds.
# Verilator 5.046 stops with an internal error in V3Localize when it traces
# under this bench, so the trace build runs without its optimizations (-O0).
activity-report:
	@rm -rf $(ACTIVITY_DIR) && mkdir -p $(ACTIVITY_DIR)
	@printf '`verilator_config\ntracing_off -scope "*"\ntracing_on -scope "$(ACTIVITY_SCOPE).*"\n' \
	  > $(ACTIVITY_DIR)/trace.vlt
	@verilator --binary --timing -O0 --trace --trace-max-array 4096 --trace-max-width 4096 -j $(NUM_CORES) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL \
	  --top-module activity_report_tb --Mdir $(ACTIVITY_DIR)/obj -o activity_report \
	  $(ACTIVITY_DIR)/trace.vlt $(PHASE_SRAMS) $(ACTIVITY_FILES) > $(ACTIVITY_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(ACTIVITY_DIR)/build.log; echo "activity-report: build failed, see $(ACTIVITY_DIR)/build.log" >&2; exit 1; }
	@status=0; \
	timeout 600 $(ACTIVITY_DIR)/obj/activity_report +test=workload +trace=$(ACTIVITY_TRACE) \
	  > $(ACTIVITY_DIR)/run.log 2>&1 || status=$$?; \
	grep -E '^(FIGURE|BENCH|ACTIVITY)' $(ACTIVITY_DIR)/run.log; \
	if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(ACTIVITY_DIR)/run.log || ! grep -q '^BENCH PASS$$' $(ACTIVITY_DIR)/run.log; then \
	  echo "activity-report: the workload run failed (exit $$status), see $(ACTIVITY_DIR)/run.log" >&2; exit 1; \
	fi
	@python3 scripts/register_activity.py --trace $(ACTIVITY_TRACE) --run-log $(ACTIVITY_DIR)/run.log \
	  --scope $(ACTIVITY_SCOPE) --bounds $(ACTIVITY_BOUNDS) --output $(ACTIVITY_DIR)/activity_report.txt $(RTL_FILES)

# The self-test feeds the report a missing trace, the last run's trace cut
# short, its run log turned to a bench failure, a bound under the result
# stream gate's duty and bounds without that gate, and must see all fail.
ACTIVITY_CHECK = python3 scripts/register_activity.py --scope $(ACTIVITY_SCOPE) --bounds $(ACTIVITY_BOUNDS) $(RTL_FILES)

activity-report-selftest:
	@test -s $(ACTIVITY_TRACE) || { echo "activity-report-selftest: no trace, run make activity-report first" >&2; exit 1; }
	@head -n 2000000 $(ACTIVITY_TRACE) > $(ACTIVITY_DIR)/selftest_cut.vcd
	@sed 's/^BENCH PASS$$/BENCH FAIL 1 failed checks in run workload/' $(ACTIVITY_DIR)/run.log > $(ACTIVITY_DIR)/selftest_run.log
	@if $(ACTIVITY_CHECK) --trace $(ACTIVITY_DIR)/missing.vcd --run-log $(ACTIVITY_DIR)/run.log \
	    --output $(ACTIVITY_DIR)/selftest.txt > /dev/null; then \
	  echo "activity-report-selftest: FAIL, a missing trace passed" >&2; exit 1; fi
	@if $(ACTIVITY_CHECK) --trace $(ACTIVITY_DIR)/selftest_cut.vcd --run-log $(ACTIVITY_DIR)/run.log \
	    --output $(ACTIVITY_DIR)/selftest.txt > /dev/null; then \
	  echo "activity-report-selftest: FAIL, a cut trace passed" >&2; exit 1; fi
	@if $(ACTIVITY_CHECK) --trace $(ACTIVITY_TRACE) --run-log $(ACTIVITY_DIR)/selftest_run.log \
	    --output $(ACTIVITY_DIR)/selftest.txt > /dev/null; then \
	  echo "activity-report-selftest: FAIL, a failed bench run passed" >&2; exit 1; fi
	@{ echo 'u_proc.u_result_stream.u_gate_data  1.0  self-test bound'; cat $(ACTIVITY_BOUNDS); } \
	  > $(ACTIVITY_DIR)/selftest_tight.txt
	@if $(ACTIVITY_CHECK) --trace $(ACTIVITY_TRACE) --run-log $(ACTIVITY_DIR)/run.log \
	    --bounds $(ACTIVITY_DIR)/selftest_tight.txt --output $(ACTIVITY_DIR)/selftest.txt > $(ACTIVITY_DIR)/selftest_tight.log 2>&1 \
	    || ! grep -q '^DUTY FAIL u_proc.u_result_stream.u_gate_data pulses at' $(ACTIVITY_DIR)/selftest_tight.log; then \
	  echo "activity-report-selftest: FAIL, a bound under a gate's duty passed" >&2; exit 1; fi
	@grep -v '^u_proc.u_result_stream' $(ACTIVITY_BOUNDS) > $(ACTIVITY_DIR)/selftest_partial.txt
	@if $(ACTIVITY_CHECK) --trace $(ACTIVITY_TRACE) --run-log $(ACTIVITY_DIR)/run.log \
	    --bounds $(ACTIVITY_DIR)/selftest_partial.txt --output $(ACTIVITY_DIR)/selftest.txt > $(ACTIVITY_DIR)/selftest_partial.log 2>&1 \
	    || ! grep -q '^DUTY FAIL u_proc.u_result_stream.u_gate_data has no line' $(ACTIVITY_DIR)/selftest_partial.log; then \
	  echo "activity-report-selftest: FAIL, a gate without a bound passed" >&2; exit 1; fi
	@grep -h '^DUTY FAIL u_proc.u_result_stream' $(ACTIVITY_DIR)/selftest_tight.log $(ACTIVITY_DIR)/selftest_partial.log
	@rm -f $(ACTIVITY_DIR)/selftest_cut.vcd
	@echo "activity-report-selftest: PASS, the report failed on all five bad inputs"

# ============================================================================
# Gate check
# ============================================================================

# Every bench run on this RTL with release 1.2's RTL beside it in lockstep,
# on the same input ports, compares every register common to both after
# every edge of its clock domain and every common output at every step.
# The reference is taken from the repository's history and its modules are
# renamed, so that both designs build into one simulation.  Only registers,
# clocks and ports are traced (scripts/gate_check.py prepare writes the
# list), which keeps a trace to a fraction of the full one.  The bench holds
# the resets low from time zero, so the builds take that first fall as an
# edge (--x-initial-edge), as the flops see it in silicon: otherwise a
# register behind a gate that is closed during reset never takes its reset
# value in simulation.  The check showed that release 1.3's clock gating
# kept release 1.2's function; it passes with GATE_FILES taken from commit
# a2cf667.  Release 1.4 changes the reset clears and STATUS on purpose, so
# make signoff no longer runs it.
GATE_REFERENCE  ?= cd9bdea
GATE_FILES      ?= $(RTL_FILES)
GATE_DIR        ?= $(BUILD_DIR)/gate_check
GATE_JOBS       ?= 6
GATE_MIN_COMMON ?= 90
GATE_TIMEOUT    ?= 900
GATE_RUNS       ?= $(shell python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("design.json"))["bench"]["plusargs"]))')
VERILATOR_BENCH  = verilator --binary --timing -O0 --x-initial-edge -j $(GATE_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	-Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL

gate-check:
	@rm -rf $(GATE_DIR) && mkdir -p $(GATE_DIR)/release
	@git archive -o $(GATE_DIR)/release.tar $(GATE_REFERENCE) rtl design.json \
	  && tar -xf $(GATE_DIR)/release.tar -C $(GATE_DIR)/release \
	  || { echo "gate-check: no RTL of $(GATE_REFERENCE) in the repository" >&2; exit 1; }
	@reference=$$(cd $(GATE_DIR)/release && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  && python3 scripts/gate_check.py prepare --out $(GATE_DIR) --current $(GATE_FILES) \
	    --reference $$(for file in $$reference; do echo $(GATE_DIR)/release/$$file; done)
	@$(VERILATOR_BENCH) --trace --trace-max-array 4096 --trace-max-width 4096 \
	  --top-module gate_check_tb --Mdir $(GATE_DIR)/obj -o gate_check \
	  $(GATE_DIR)/trace.vlt $(PHASE_SRAMS) tb/clock_gate_cell.sv $(GATE_FILES) $$(cat $(GATE_DIR)/reference_files.txt) \
	  tb/weevil_tb.sv $(GATE_DIR)/gate_check_tb.sv > $(GATE_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(GATE_DIR)/build.log; echo "gate-check: build failed, see $(GATE_DIR)/build.log" >&2; exit 1; }
	@reference=$$(cd $(GATE_DIR)/release && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  && python3 scripts/gate_check.py run --sim $(GATE_DIR)/obj/gate_check --work $(GATE_DIR)/runs \
	    --runs $(GATE_RUNS) --jobs $(GATE_JOBS) --timeout $(GATE_TIMEOUT) --min-common $(GATE_MIN_COMMON) \
	    --current $(GATE_FILES) --reference $$(for file in $$reference; do echo $(GATE_DIR)/release/$$file; done) \
	    > $(GATE_DIR)/gate_check.txt; \
	  status=$$?; cat $(GATE_DIR)/gate_check.txt; exit $$status

# A copy of this RTL with the channel table's entry written one bit off
# must fail in the workload run, first at that register.
GATE_SELFTEST := $(BUILD_DIR)/gate_check_selftest

gate-check-selftest:
	@rm -rf $(GATE_SELFTEST) && mkdir -p $(GATE_SELFTEST)/rtl
	@cp $(RTL_FILES) $(GATE_SELFTEST)/rtl/
	@sed -i 's/entry_q <= wchan;/entry_q <= wchan ^ 7'"'"'d1;/' $(GATE_SELFTEST)/rtl/chan_table.sv
	@! cmp -s rtl/chan_table.sv $(GATE_SELFTEST)/rtl/chan_table.sv \
	  || { echo "gate-check-selftest: the edit did not apply" >&2; exit 1; }
	@if $(MAKE) --no-print-directory gate-check GATE_DIR=$(GATE_SELFTEST)/check GATE_RUNS=workload \
	     GATE_FILES="$(addprefix $(GATE_SELFTEST)/,$(RTL_FILES))" > $(GATE_SELFTEST)/check.log 2>&1; then \
	  echo "gate-check-selftest: FAIL, the changed copy passed" >&2; exit 1; \
	elif grep -q 'FIRST MISMATCH u_chan_table.gen_entry\[[0-9]*\].entry_q' $(GATE_SELFTEST)/check.log; then \
	  grep -E 'FIRST MISMATCH|differing register edges|the bench did not pass' $(GATE_SELFTEST)/check.log; \
	  echo "gate-check-selftest: PASS, the changed copy failed at the changed register"; \
	else \
	  tail -n 20 $(GATE_SELFTEST)/check.log; echo "gate-check-selftest: FAIL, not failed at the changed register" >&2; exit 1; \
	fi

# ============================================================================
# Gate faults
# ============================================================================

# Each gate group of scripts/gate_faults.txt is held closed and then held
# open by a fault model of the kit's gate cell (tb/clock_gate_fault_cell.sv,
# selected by +gate_closed and +gate_open).  Held closed, and held open for a
# load gate, some run must fail, or hang until the bench's watchdog or the
# wall-clock limit ends it.  Held open, an idle gate must take the workload
# run's duty over its bound in scripts/gate_duty.txt.  Every gate must be in
# exactly one group.  One build serves every run, traced only on demand.
GATE_FAULT_DIR     ?= $(BUILD_DIR)/gate_faults
GATE_FAULT_LIST    ?= scripts/gate_faults.txt
GATE_FAULT_BOUNDS  ?= scripts/gate_duty.txt
GATE_FAULT_TIMEOUT ?= 300
GATE_FAULT_ONLY    ?=
GATE_FAULT_SIM     := $(BUILD_DIR)/gate_faults_sim/gate_faults
GATE_FAULT_FILES   := tb/clock_gate_fault_cell.sv $(RTL_FILES) tb/weevil_tb.sv tb/gate_faults_tb.sv

$(GATE_FAULT_SIM): $(GATE_FAULT_FILES)
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	@printf '`verilator_config\ntracing_off -scope "*"\ntracing_on -scope "gate_faults_tb.u_bench.dut.*"\n' \
	  > $(dir $@)trace.vlt
	@$(VERILATOR_BENCH) --trace --trace-max-array 4096 --trace-max-width 4096 \
	  --top-module gate_faults_tb --Mdir $(dir $@)obj -o $(abspath $@) \
	  $(dir $@)trace.vlt $(PHASE_SRAMS) $(GATE_FAULT_FILES) > $(dir $@)build.log 2>&1 \
	  || { tail -n 20 $(dir $@)build.log; echo "gate-faults: build failed, see $(dir $@)build.log" >&2; exit 1; }

gate-faults: $(GATE_FAULT_SIM)
	@rm -rf $(GATE_FAULT_DIR) && mkdir -p $(GATE_FAULT_DIR)
	python3 scripts/gate_faults.py --sim $(GATE_FAULT_SIM) --groups $(GATE_FAULT_LIST) --runs $(GATE_RUNS) \
	  --work $(GATE_FAULT_DIR) --jobs $(GATE_JOBS) --timeout $(GATE_FAULT_TIMEOUT) \
	  $(if $(GATE_FAULT_ONLY),--only $(GATE_FAULT_ONLY)) \
	  --bounds $(GATE_FAULT_BOUNDS) --activity scripts/register_activity.py $(RTL_FILES)

# Three lists: the register-file store gate called idle must be caught by
# its duty, the same with a bound of 100% must survive and fail the check,
# and a group whose pattern matches no gate must fail it.
GATE_FAULT_SELFTEST := $(BUILD_DIR)/gate_faults_selftest
GATE_FAULT_CASE      = $(MAKE) --no-print-directory gate-faults GATE_FAULT_ONLY=regfile_store \
	GATE_FAULT_DIR=$(GATE_FAULT_SELFTEST)/$(1) GATE_FAULT_LIST=$(GATE_FAULT_SELFTEST)/$(2) \
	GATE_FAULT_BOUNDS=$(GATE_FAULT_SELFTEST)/$(3) > $(GATE_FAULT_SELFTEST)/$(1).log 2>&1

gate-faults-selftest: $(GATE_FAULT_SIM)
	@rm -rf $(GATE_FAULT_SELFTEST) && mkdir -p $(GATE_FAULT_SELFTEST)
	@sed 's/^\(regfile_store  *[^ ]*  *\)load/\1idle/' $(GATE_FAULT_LIST) > $(GATE_FAULT_SELFTEST)/idle.txt
	@sed 's/^\(chan_entries  *\)u_chan_table/\1u_chan_tabel/' $(GATE_FAULT_LIST) > $(GATE_FAULT_SELFTEST)/unmatched.txt
	@{ echo 'u_proc.u_regfile.u_gate_store  100  self-test bound'; cat $(GATE_FAULT_BOUNDS); } \
	  > $(GATE_FAULT_SELFTEST)/loose.txt
	@cp $(GATE_FAULT_BOUNDS) $(GATE_FAULT_SELFTEST)/bounds.txt
	@failed=0; \
	if $(call GATE_FAULT_CASE,idle,idle.txt,bounds.txt) \
	   && grep -q 'regfile_store .* open .*duty in workload: DUTY FAIL u_proc.u_regfile.u_gate_store' \
	        $(GATE_FAULT_SELFTEST)/idle.log; then \
	  echo "idle store gate held open: caught by its duty"; \
	else echo "idle store gate held open: not caught by its duty"; failed=1; fi; \
	if ! $(call GATE_FAULT_CASE,loose,idle.txt,loose.txt) \
	   && grep -q '^SURVIVOR regfile_store held open' $(GATE_FAULT_SELFTEST)/loose.log; then \
	  echo "idle store gate with a 100% bound: survives and fails the check"; \
	else echo "idle store gate with a 100% bound: the check did not fail on it"; failed=1; fi; \
	if ! $(call GATE_FAULT_CASE,unmatched,unmatched.txt,bounds.txt) \
	   && grep -q 'chan_entries .* matches 0 gates' $(GATE_FAULT_SELFTEST)/unmatched.log; then \
	  echo "pattern matching no gate: the check failed"; \
	else echo "pattern matching no gate: the check did not fail"; failed=1; fi; \
	if [ $$failed -ne 0 ]; then echo "gate-faults-selftest: FAIL, see $(GATE_FAULT_SELFTEST)" >&2; exit 1; fi; \
	echo "gate-faults-selftest: PASS"

clean-flow:
	rm -rf $(BUILD_DIR)
