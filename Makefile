# ============================================================================
# Makefile
# Synthesis, layout and sign-off of krosnova_cnm
# ============================================================================

TOP     := krosnova_cnm
BUILD   ?= build/$(TOP)
THREADS ?= 4

include tools/tools.mk
include tools/eco1.mk
include tools/eco2.mk

.DELETE_ON_ERROR:
.PHONY: all versions views synth floorplan place cts route finish final handoff equiv equiv_final early check_floorplan check_floorplan_case bench signoff ci clean FORCE

all: place

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LIB  := $(PLATFORM)/lib/NLDM
KIT_LEF  := $(PLATFORM)/lef

FLAVOURS       := RVT LVT SLVT
CELL_GROUPS    := AO INVBUF OA SEQ SIMPLE
CELL_LIBS_SLOW := $(foreach flavour,$(FLAVOURS),$(foreach group,$(CELL_GROUPS),$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*)))

TECH_LEF  := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
             $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

# DFFHQx4 has no scan twin, and the flip-flops come from the first flavour
# alone, so those of LVT and SLVT are barred.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL

PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

RUNTIME_LIB_DIR := $(BUILD)/lib
REGFILES        := fakeregfile_128x64 fakeregfile_64x64
REGFILE_LIBS    := $(REGFILES:%=$(RUNTIME_LIB_DIR)/%.lib)
MACRO_LIBS_SLOW := $(REGFILE_LIBS) views/tvsensor_ss.lib
MACRO_LEFS      := $(REGFILES:%=$(KIT_LEF)/%.lef) views/tvsensor.lef

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

DESIGN         ?= design.json
RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)
FUNC_SDC       := constraints/func.sdc
SHIFT_SDC      := constraints/shift.sdc
SDC_HELPER_DIR := /opt/signoff

SIGNOFF        := signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_RUN     = $(SIGNOFF) run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(THREADS)

# Stops a recipe with a message when a list is empty
require = test -n '$(strip $($(1)))' || { echo '$(2)'; exit 1; }

# ----------------------------------------------------------------------------
# Run-time views
# ----------------------------------------------------------------------------

views: $(REGFILE_LIBS)

$(RUNTIME_LIB_DIR)/%.lib: $(KIT_LIB)/%.lib scripts/liberty_without_power.tcl
	tclsh scripts/liberty_without_power.tcl $< $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR := $(BUILD)/synth
NETLIST   := $(SYNTH_DIR)/$(TOP).v

# Units whose cells are counted apart
UNITS := cnm_lane cnm_drain cnm_sweep_ctrl cnm_rate_engine cnm_prob_store cnm_pfc \
         cnm_marker cnm_apb cnm_config_sync cnm_sensor_if

synth: $(NETLIST)

$(SYNTH_DIR)/inputs.stamp: $(REGFILE_LIBS) FORCE
	@$(call require,RTL_FILES,synth: $(DESIGN) lists no RTL files)
	@test $(words $(CELL_LIBS_SLOW)) -eq 15 || { echo 'synth: the kit has not the 15 slow Liberty files under $(KIT_LIB)'; exit 1; }
	@scripts/stamp.sh $@ $(DESIGN) $(RTL_FILES) $(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW) \
		$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(FUNC_SDC) tools/synth.tcl tools/tools.mk -- '$(DONT_USE)' '$(UNITS)' \
		$(if $(SYNTH_EFFORT),'$(SYNTH_EFFORT)')

$(NETLIST): $(SYNTH_DIR)/inputs.stamp
	@echo "synth: $(SYNTH_DIR)"
	@rm -rf $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/units
	@$(call synthesize,$(SYNTH_DIR),$(SYNTH_DIR)/synth.log) || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(call synthesize,$(SYNTH_DIR)/units,$(SYNTH_DIR)/units.log,$(UNITS)) || { tail -n 40 $(SYNTH_DIR)/units.log; exit 1; }
	@cat $(SYNTH_DIR)/units/units.txt $(SYNTH_DIR)/flavours.txt
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

PNR_DIR := $(BUILD)/pnr
LOG_DIR := $(BUILD)/logs

# Layout settings are NAME=VALUE words put into the environment of every
# layout step, such as SCAN_OUT_GATE=AND2x2_ASAP7_75t_R. They join the
# stamps only when given, so the stamps of a build without them stay as
# they were.
LAYOUT_SETTINGS ?=

# Files that the settings name, stamped with every stage only when given
LAYOUT_INPUTS ?=

# Each step runs flow/SCRIPT.tcl on the database of the step before and
# writes $(PNR_DIR)/DATABASE.odb and .def.
# $(call layout_step,SCRIPT,DATABASE,INPUT)
define layout_step
$(PNR_DIR)/$(2).stamp: $(3) FORCE
	@scripts/stamp.sh $$@ $(3) flow/setup.tcl flow/$(1).tcl $(FUNC_SDC) $(SHIFT_SDC) $(MACRO_LIBS_SLOW) $(MACRO_LEFS) $$(LAYOUT_INPUTS) \
		$$(if $$(LAYOUT_SETTINGS),-- '$$(LAYOUT_SETTINGS)')

$(PNR_DIR)/$(2).odb: $(PNR_DIR)/$(2).stamp
	@echo "$(1): $$@"
	@mkdir -p $(LOG_DIR)
	@rm -f $$@ $(PNR_DIR)/$(2).def
	@$$(LAYOUT_SETTINGS) $$(call layout,flow/$(1).tcl,$(LOG_DIR)/$(2).log) || { tail -n 40 $(LOG_DIR)/$(2).log; exit 1; }
	@test -s $$@ -a -s $(PNR_DIR)/$(2).def || { echo "$(1): flow/$(1).tcl wrote no $$@ and .def"; exit 1; }
endef

$(eval $(call layout_step,floorplan,1_floorplan,$(NETLIST)))
$(eval $(call layout_step,pdn,2_pdn,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call layout_step,pins,3_pins,$(PNR_DIR)/2_pdn.odb))
$(eval $(call layout_step,scan_swap,4_scan_swap,$(PNR_DIR)/3_pins.odb))
$(eval $(call layout_step,place,5_global_place,$(PNR_DIR)/4_scan_swap.odb))
$(eval $(call layout_step,scan_stitch,6_scan_stitch,$(PNR_DIR)/5_global_place.odb))
$(eval $(call layout_step,detail_place,7_detail_place,$(PNR_DIR)/6_scan_stitch.odb))
$(eval $(call layout_step,cts,8_cts,$(PNR_DIR)/7_detail_place.odb))
$(eval $(call layout_step,global_route,9_global_route,$(PNR_DIR)/8_cts.odb))
$(eval $(call layout_step,detail_route,10_detail_route,$(PNR_DIR)/9_global_route.odb))
$(eval $(call layout_step,finish,11_finish,$(PNR_DIR)/10_detail_route.odb))
$(eval $(call layout_step,eco,12_eco,$(PNR_DIR)/11_finish.odb))

# Release 1.7 adds enable buffers at its scan output gates on the routed
# database, and that stage is its final one.
$(eval $(call layout_step,scan_out_enable,13_scan_out_enable,$(PNR_DIR)/12_eco.odb))

# The ECO stage mends the last violations on the routed database, so its
# database is the final one.
FINAL_STAGE := 12_eco
FINAL_DB    := $(PNR_DIR)/$(FINAL_STAGE).odb

floorplan: $(PNR_DIR)/3_pins.odb
place:     $(PNR_DIR)/7_detail_place.odb
cts:       $(PNR_DIR)/8_cts.odb
route:     $(PNR_DIR)/10_detail_route.odb
finish:    $(PNR_DIR)/11_finish.odb
final:     $(FINAL_DB)

PLACED_DB  := $(PNR_DIR)/7_detail_place.odb
PLACED_DEF := $(PNR_DIR)/7_detail_place.def

check_floorplan: $(PLACED_DB)
	@mkdir -p $(LOG_DIR)
	@PLACED=$(PLACED_DB) UTILIZATION_TARGET=$(UTILIZATION_TARGET) $(LAYOUT_SETTINGS) $(call layout,flow/check_floorplan.tcl,$(LOG_DIR)/check_floorplan.log) || { tail -n 40 $(LOG_DIR)/check_floorplan.log; exit 1; }
	@tail -n 5 $(LOG_DIR)/check_floorplan.log

# The check must fail on a placed design with one macro moved off its edge,
# and on the design itself with the outline aspect's pending row left out.
check_floorplan_case: $(PLACED_DB)
	@mkdir -p $(LOG_DIR) $(CASE_DIR)
	@$(call layout,tests/cases/moved_macro.tcl,$(LOG_DIR)/moved_macro.log) || { tail -n 40 $(LOG_DIR)/moved_macro.log; exit 1; }
	@if PLACED=$(BUILD)/cases/moved_macro.def $(call layout,flow/check_floorplan.tcl,$(LOG_DIR)/check_moved_macro.log); then \
		echo "check_floorplan_case: the check passed a moved macro"; exit 1; \
	elif ! grep '^FAIL' $(LOG_DIR)/check_moved_macro.log; then \
		echo "check_floorplan_case: the check stopped without a finding"; tail -n 20 $(LOG_DIR)/check_moved_macro.log; exit 1; \
	fi
	@grep -v '^outline_aspect ' signoff/pending >$(CASE_DIR)/pending_without_aspect || true
	@if PENDING_FILE=$(CASE_DIR)/pending_without_aspect PLACED=$(PLACED_DB) UTILIZATION_TARGET=$(UTILIZATION_TARGET) $(LAYOUT_SETTINGS) \
		$(call layout,flow/check_floorplan.tcl,$(LOG_DIR)/check_unlisted_aspect.log); then \
		echo "check_floorplan_case: the check passed the die's aspect without its pending row"; exit 1; \
	elif ! grep '^FAIL.*outline aspect' $(LOG_DIR)/check_unlisted_aspect.log; then \
		echo "check_floorplan_case: the check stopped without a finding on the aspect"; tail -n 20 $(LOG_DIR)/check_unlisted_aspect.log; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The release 1.1 targets below run these with their own layout, folders
# and constraints.
HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_LOG_DIR   := $(LOG_DIR)
HANDOFF_FUNC_SDC  := $(FUNC_SDC)
HANDOFF_SHIFT_SDC := $(SHIFT_SDC)
HANDOFF_CORNERS   := SS TT FF
HANDOFF_MODES     := func shift

# Modes with a timing model. The functional files keep their release 1.0
# names, and another mode's carry its name (model_shift.sdc,
# krosnova_cnm_shift_ss.lib), as flow/handoff_setup.tcl writes them.
MODEL_MODES  := func
model_suffix  = $(if $(filter func,$(1)),,_$(1))
model_prefix  = $(if $(filter func,$(1)),,$(1)_)
MODEL_FILES   = $(foreach mode,$(MODEL_MODES),model$(call model_suffix,$(mode)).sdc \
                $(foreach corner,ss tt ff,$(TOP)$(call model_suffix,$(mode))_$(corner).lib))

HANDOFF_FILES = $(TOP).gds $(TOP).v $(TOP).lef $(TOP).pins $(MODEL_FILES) \
                $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss tt ff,$(TOP)_$(mode)_$(corner).sdc)) \
                $(foreach corner,ss tt ff,$(TOP)_$(corner).spef) \
                tvsensor.lef tvsensor_ss.lib tvsensor_tt.lib tvsensor_ff.lib tvsensor_model.sv tvsensor_pkg.sv

# Run-time copies of the sequential libraries whose clock gates pass the
# clock with SE held at 1, for the timing of shift mode
GATE_LIB_DIR := $(RUNTIME_LIB_DIR)/gates
GATE_LIBS    := $(foreach flavour,$(FLAVOURS),$(foreach corner,$(HANDOFF_CORNERS),$(GATE_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

$(GATE_LIB_DIR)/%.lib: $(KIT_LIB)/%.lib scripts/liberty_clock_gate_arcs.tcl
	tclsh scripts/liberty_clock_gate_arcs.tcl $< $@

# The hand-off's parasitics and constraints, and their checks, run in the
# open timer, because its extraction and its timing of reference pins are
# those of sign-off.
TIMER := openroad

# $(call timing_session,SCRIPT,LOG)
timing_session = BUILD='$(BUILD)' \
	SDC='$(HANDOFF_FUNC_SDC)' \
	SHIFT_SDC='$(HANDOFF_SHIFT_SDC)' \
	GATE_LIB_DIR='$(GATE_LIB_DIR)' \
	THREADS='$(THREADS)' \
	$(TIMER) -no_init -no_splash -threads $(THREADS) -exit $(1) >'$(2)' 2>&1

define newline


endef

# $(call handoff_step,TOOL_MACRO,SCRIPT,NAME,SETTINGS)
define handoff_step
@echo "handoff: $(2) $(3)"
@$(4) HANDOFF_DIR='$(HANDOFF_DIR)' MODEL_MODES='$(MODEL_MODES)' FINAL_STAGE=$(FINAL_STAGE) \
	$(call $(1),flow/$(2).tcl,$(HANDOFF_LOG_DIR)/$(2)_$(3).log) || { tail -n 20 $(HANDOFF_LOG_DIR)/$(2)_$(3).log; exit 1; }
endef

# Parasitics at each corner, the constraints of each mode, then the timing
# model of each mode and corner, the abstract and the pin order of the
# final layout, with its GDS, netlist and the sensor's views.
handoff: $(FINAL_DB) $(GATE_LIBS) $(REGFILE_LIBS)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOG_DIR)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_step,timing_session,handoff_parasitics,$(corner),CORNER=$(corner))$(newline))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_step,timing_session,handoff_sdc,$(mode)_$(corner),MODE=$(mode) CORNER=$(corner))$(newline)))
	$(foreach mode,$(MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_step,layout,handoff,$(call model_prefix,$(mode))$(corner),MODE=$(mode) CORNER=$(corner))$(newline)))
	@cp $(PNR_DIR)/$(FINAL_STAGE).gds $(HANDOFF_DIR)/$(TOP).gds
	@cp $(PNR_DIR)/$(FINAL_STAGE).v $(HANDOFF_DIR)/$(TOP).v
	@cp views/tvsensor.lef views/tvsensor_ss.lib views/tvsensor_tt.lib views/tvsensor_ff.lib views/tvsensor_model.sv views/tvsensor_pkg.sv $(HANDOFF_DIR)/
	@missing=; for file in $(HANDOFF_FILES); do test -s $(HANDOFF_DIR)/$$file || missing="$$missing $$file"; done; \
	if test -n "$$missing"; then echo "handoff: missing$$missing"; exit 1; fi
	@ls $(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

EQUIV_DIR       := $(BUILD)/equiv
EQUIV_FINAL_DIR := $(BUILD)/equiv_final

# Release 1.0 drives scan_out from the chains in every mode, so its proof
# leaves the port out. A configuration that gates it sets both to keep it.
EQUIV_DROP_PORTS ?= scan_out*
EQUIV_REFERENCE  ?= equivalence_reference

equiv: $(EQUIV_DIR)/passed
equiv_final: $(EQUIV_FINAL_DIR)/passed

# $(call equivalence_stage,JOB_DIR,DATABASE)
define equivalence_stage
$(1)/inputs.stamp: $(2) $(NETLIST) FORCE
	@scripts/stamp.sh $$@ $(2) $(NETLIST) $(DESIGN) $(RTL_FILES) $(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW) \
		tools/equivalence.yaml tools/tools.mk tools/eco1.mk scripts/export_netlist.tcl -- '$(EQUIV_DROP_PORTS)' '$(EQUIV_REFERENCE)'

$(1)/passed: $(1)/inputs.stamp
	@echo "equiv: $(1)"
	@rm -rf $$@ $(1)/in
	@mkdir -p $(1)/in
	@$$(call export_netlist,$(2),$(1)/in/placed.v,$(EQUIV_DROP_PORTS),$(1)/export.log) || { tail -n 20 $(1)/export.log; exit 1; }
	@$$(call $(EQUIV_REFERENCE),$(1),$(1)/reference.log,$(RTL_FILES)) || { tail -n 20 $(1)/reference.log; exit 1; }
	@$$(call equivalence_job,$(1),$(SYNTH_DIR)/stages)
	@$$(call equivalence,$(1),$(1)/equivalence.log) || { tail -n 20 $(1)/equivalence.log; exit 1; }
	@tail -n 2 $(1)/equivalence.log
	@touch $$@
endef

$(eval $(call equivalence_stage,$(EQUIV_DIR),$(PLACED_DB)))
$(eval $(call equivalence_stage,$(EQUIV_FINAL_DIR),$(FINAL_DB)))

# ----------------------------------------------------------------------------
# Scan shift and four-state reset checks
# ----------------------------------------------------------------------------

.PHONY: scan_check scan_check_case xcheck xcheck_case

CHECK_DIR      := $(BUILD)/checks
FINAL_NETLIST  := $(PNR_DIR)/$(FINAL_STAGE).v
PLACED_NETLIST := $(CHECK_DIR)/placed.v
SCAN_NETLIST   ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_NETLIST))
SCAN_REPORT    ?= $(PNR_DIR)/reports/scan_chains.rpt
XCHECK_NETLIST ?= $(SCAN_NETLIST)

# The kit models its RVT cells alone. The LVT and SLVT cells have the same
# functions, so run-time copies of the models take their names.
CELL_MODEL_DIR := $(PLATFORM)/verilog/stdcell
CELL_MODELS    := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v))
ICG_MODEL      := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_*.v)
MACRO_MODELS   := views/fakeregfile_128x64.v views/fakeregfile_64x64.v views/tvsensor_pkg.sv views/tvsensor_model.sv
GATE_MODELS    := $(CELL_MODELS) $(CHECK_DIR)/models/cells_L.v $(CHECK_DIR)/models/cells_SL.v $(MACRO_MODELS)

$(CHECK_DIR)/models/cells_%.v: $(CELL_MODELS)
	@test $(words $(CELL_MODELS)) -eq 5 -a -n '$(ICG_MODEL)' || { echo 'checks: the kit has not the 5 RVT cell models under $(CELL_MODEL_DIR)'; exit 1; }
	@mkdir -p $(@D)
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CELL_MODELS) >$@
	@echo "checks: $@"

$(PLACED_NETLIST): $(PLACED_DB)
	@mkdir -p $(@D)
	@$(call export_netlist,$(PLACED_DB),$@,,$(CHECK_DIR)/export.log) || { tail -n 20 $(CHECK_DIR)/export.log; exit 1; }

$(PNR_DIR)/reports/scan_chains.rpt: $(PNR_DIR)/6_scan_stitch.odb ;

# A run passes only on its simulator's exit status and its own PASS line.
# $(call gate_run,RUN_DIR,TOP,TAG,FILES...)
gate_run = mkdir -p $(1) && printf '%s\n' $(4) >$(1)/files.f && \
	{ $(call simulate_gates,$(1)/files.f,$(2),1,$(1)/sim.log); status=$$?; \
	  grep '$(3):' $(1)/sim.log || tail -n 20 $(1)/sim.log; test $$status -eq 0 && grep -q '^$(3): PASS' $(1)/sim.log; }

# $(call rtl_run,RUN_DIR,TOP,TAG,FILES...)
rtl_run = mkdir -p $(1) && printf '%s\n' $(4) >$(1)/files.f && \
	{ $(call simulate,$(1)/files.f,$(2),1,$(1)/sim.log); status=$$?; \
	  grep '$(3):' $(1)/sim.log || tail -n 20 $(1)/sim.log; test $$status -eq 0 && grep -q '^$(3): PASS' $(1)/sim.log; }

SCAN_FILES = $(GATE_MODELS) tests/scan/scan_shift_tb.sv +chain_report=$(SCAN_REPORT)

scan_check: $(SCAN_NETLIST) $(SCAN_REPORT) $(GATE_MODELS)
	@echo "scan_check: $(SCAN_NETLIST)"
	@$(call gate_run,$(CHECK_DIR)/scan,scan_shift_tb,scan_check,$(SCAN_NETLIST) $(SCAN_FILES))

# The check must fail on a copy with chain 5 cut, and on one in which
# chains 1 and 2 are crossed.
scan_check_case: $(SCAN_NETLIST) $(SCAN_REPORT) $(GATE_MODELS)
	@mkdir -p $(CHECK_DIR)/cases
	@tclsh tests/cases/cut_scan_chain.tcl cut 5 $(SCAN_NETLIST) $(CHECK_DIR)/cases/cut_chain.v
	@if $(call gate_run,$(CHECK_DIR)/cases/cut_chain,scan_shift_tb,scan_check,$(CHECK_DIR)/cases/cut_chain.v $(SCAN_FILES)); then \
		echo "scan_check_case: the check passed a cut chain"; exit 1; \
	elif ! grep -q 'chain 5 fails' $(CHECK_DIR)/cases/cut_chain/sim.log; then \
		echo "scan_check_case: the check stopped without naming chain 5"; tail -n 20 $(CHECK_DIR)/cases/cut_chain/sim.log; exit 1; \
	fi
	@tclsh tests/cases/cut_scan_chain.tcl cross 1 2 $(SCAN_NETLIST) $(CHECK_DIR)/cases/crossed_chains.v
	@if $(call gate_run,$(CHECK_DIR)/cases/crossed_chains,scan_shift_tb,scan_check,$(CHECK_DIR)/cases/crossed_chains.v $(SCAN_FILES)); then \
		echo "scan_check_case: the check passed crossed chains"; exit 1; \
	elif ! grep -q 'chain 1 fails' $(CHECK_DIR)/cases/crossed_chains/sim.log || ! grep -q 'chain 2 fails' $(CHECK_DIR)/cases/crossed_chains/sim.log; then \
		echo "scan_check_case: the check stopped without naming chains 1 and 2"; tail -n 20 $(CHECK_DIR)/cases/crossed_chains/sim.log; exit 1; \
	fi

XCHECK_FILES = $(ICG_MODEL) $(MACRO_MODELS) tests/xcheck/reset_xcheck_tb.sv

# The netlist run is kept because the RTL can hide an unknown behind an
# unknown clock edge or an if statement.
xcheck: $(XCHECK_NETLIST) $(GATE_MODELS)
	@$(call require,RTL_FILES,xcheck: design.json lists no RTL files)
	@echo "xcheck: RTL"
	@$(call rtl_run,$(CHECK_DIR)/xcheck_rtl,reset_xcheck_tb,xcheck,$(RTL_FILES) $(XCHECK_FILES))
	@echo "xcheck: $(XCHECK_NETLIST)"
	@$(call gate_run,$(CHECK_DIR)/xcheck_gates,reset_xcheck_tb,xcheck,$(GATE_MODELS) $(XCHECK_NETLIST) tests/xcheck/reset_xcheck_tb.sv)

# The check must fail on RTL whose sensor code gates ignore the sensor
# reset.
XCHECK_CASE_DIR := $(CHECK_DIR)/cases/clock_gate_without_reset
SENSOR_IF_RTL    = $(filter %/cnm_sensor_if.sv,$(RTL_FILES))

xcheck_case:
	@$(call require,SENSOR_IF_RTL,xcheck_case: $(DESIGN) lists no cnm_sensor_if.sv)
	@mkdir -p $(XCHECK_CASE_DIR)
	@sed -f tests/cases/clock_gate_without_reset.sed $(SENSOR_IF_RTL) >$(XCHECK_CASE_DIR)/cnm_sensor_if.sv
	@! cmp -s $(SENSOR_IF_RTL) $(XCHECK_CASE_DIR)/cnm_sensor_if.sv || { echo "xcheck_case: the edit changed nothing in $(SENSOR_IF_RTL)"; exit 1; }
	@if $(call rtl_run,$(XCHECK_CASE_DIR),reset_xcheck_tb,xcheck,$(patsubst $(SENSOR_IF_RTL),$(XCHECK_CASE_DIR)/cnm_sensor_if.sv,$(RTL_FILES)) $(XCHECK_FILES)); then \
		echo "xcheck_case: the check passed a clock gate without reset"; exit 1; \
	elif ! grep -q 'temp_alarm is' $(XCHECK_CASE_DIR)/sim.log; then \
		echo "xcheck_case: the check stopped without finding temp_alarm unknown"; tail -n 20 $(XCHECK_CASE_DIR)/sim.log; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Measured targets
# ----------------------------------------------------------------------------

# These checks read what the layout and the sign-off run left and build
# nothing, so a missing input fails them.

.PHONY: measure check_utilization check_vt_share check_sensor_ring check_sensor_ir
.PHONY: measure_cases check_utilization_case check_vt_share_case check_sensor_ring_case check_sensor_ir_case

MEASURE_DIR   := $(BUILD)/measure
CASE_DIR      := $(BUILD)/cases
FLOORPLAN_DEF ?= $(PNR_DIR)/1_floorplan.def
FINAL_DEF     ?= $(PNR_DIR)/$(FINAL_STAGE).def
SIGNOFF_OUT   ?= $(BUILD)/signoff/full

measure:
	@$(MAKE) --no-print-directory --keep-going check_utilization check_vt_share check_sensor_ring check_sensor_ir

# Runs a check with SETTINGS in its environment and prints its table, or
# the end of its log when it wrote none.
# $(call measure_layout,NAME,SCRIPT,SETTINGS)
define measure_layout
@mkdir -p $(MEASURE_DIR)
@rm -f $(MEASURE_DIR)/$(1).rpt
@$(3) REPORT=$(MEASURE_DIR)/$(1).rpt PHYSICAL_CELLS='$(PHYSICAL_CELLS)' $(call layout,$(2),$(MEASURE_DIR)/$(1).log); \
	status=$$?; \
	if test -s $(MEASURE_DIR)/$(1).rpt; then cat $(MEASURE_DIR)/$(1).rpt; else tail -n 20 $(MEASURE_DIR)/$(1).log; fi; \
	test $$status -eq 0 -a -s $(MEASURE_DIR)/$(1).rpt
endef

# Start utilization is held to the figure derived for each configuration
# from its own synthesis, within one point.
UTILIZATION_TARGET ?= 50.0

check_utilization:
	$(call measure_layout,utilization,scripts/check_utilization.tcl,UTILIZATION_TARGET=$(UTILIZATION_TARGET) FLOORPLAN=$(FLOORPLAN_DEF) PLACED=$(PLACED_DEF))

check_vt_share:
	$(call measure_layout,vt_share,scripts/check_vt_share.tcl,LAYOUT=$(FINAL_DEF))

check_sensor_ring:
	$(call measure_layout,sensor_ring,scripts/check_sensor_ring.tcl,LAYOUT=$(FINAL_DEF))

check_sensor_ir:
	@mkdir -p $(MEASURE_DIR)
	@python3 scripts/check_sensor_ir.py $(SIGNOFF_OUT) --report $(MEASURE_DIR)/sensor_ir.rpt

# Each check must fail on a bad copy of its input, with a FAIL row in its
# table rather than a crash or a missing file.
measure_cases:
	@$(MAKE) --no-print-directory --keep-going check_utilization_case check_vt_share_case check_sensor_ring_case check_sensor_ir_case

# $(call make_case,GENERATOR,SETTINGS)
define make_case
@mkdir -p $(CASE_DIR)
@$(2) $(call layout,tests/cases/$(1).tcl,$(CASE_DIR)/$(1).log) || { tail -n 20 $(CASE_DIR)/$(1).log; exit 1; }
endef

# $(call expect_failure,NAME,SCRIPT,SETTINGS)
define expect_failure
@rm -f $(CASE_DIR)/$(1).rpt
@if $(3) REPORT=$(CASE_DIR)/$(1).rpt PHYSICAL_CELLS='$(PHYSICAL_CELLS)' $(call layout,$(2),$(CASE_DIR)/check_$(1).log); then \
	echo "check_$(1)_case: the check passed a bad input"; exit 1; \
elif ! grep 'FAIL$$' $(CASE_DIR)/$(1).rpt; then \
	echo "check_$(1)_case: the check stopped without a finding"; tail -n 20 $(CASE_DIR)/check_$(1).log; exit 1; \
fi
endef

check_utilization_case:
	$(call make_case,dense_floorplan,FLOORPLAN=$(FLOORPLAN_DEF))
	$(call expect_failure,utilization,scripts/check_utilization.tcl,UTILIZATION_TARGET=$(UTILIZATION_TARGET) FLOORPLAN=$(CASE_DIR)/dense_floorplan.def PLACED=$(PLACED_DEF))

check_vt_share_case:
	$(call make_case,slvt_swap,LAYOUT=$(FINAL_DEF))
	$(call expect_failure,vt_share,scripts/check_vt_share.tcl,LAYOUT=$(CASE_DIR)/slvt_swap.def)

check_sensor_ring_case:
	$(call make_case,sensor_ring_intrusion,LAYOUT=$(FINAL_DEF))
	$(call expect_failure,sensor_ring,scripts/check_sensor_ring.tcl,LAYOUT=$(CASE_DIR)/sensor_ring_intrusion.def)

check_sensor_ir_case:
	@rm -rf $(CASE_DIR)/sensor_ir_drop
	@python3 tests/cases/sensor_ir_drop.py $(SIGNOFF_OUT) $(CASE_DIR)/sensor_ir_drop
	@if python3 scripts/check_sensor_ir.py $(CASE_DIR)/sensor_ir_drop --report $(CASE_DIR)/sensor_ir.rpt >$(CASE_DIR)/check_sensor_ir.log; then \
		echo "check_sensor_ir_case: the check passed a 2% drop"; exit 1; \
	elif ! grep 'FAIL$$' $(CASE_DIR)/sensor_ir.rpt; then \
		echo "check_sensor_ir_case: the check stopped without a finding"; cat $(CASE_DIR)/check_sensor_ir.log; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Timing exceptions
# ----------------------------------------------------------------------------

.PHONY: report_exceptions report_exceptions_case

# Endpoints and register groups that each exception of both modes covers on
# the final layout. Like the measurements it builds nothing.
EXCEPTIONS_DIR := $(BUILD)/exceptions

# $(call report_exceptions,MODES,OUTPUT_DIR,LOG)
report_exceptions = LAYOUT=$(FINAL_DB) MODES='$(1)' EXCEPTIONS_DIR=$(2) $(call layout,scripts/report_exceptions.tcl,$(3))

report_exceptions:
	@mkdir -p $(EXCEPTIONS_DIR)
	@rm -f $(EXCEPTIONS_DIR)/exceptions.rpt
	@$(call report_exceptions,func=$(FUNC_SDC) shift=$(SHIFT_SDC),$(EXCEPTIONS_DIR),$(EXCEPTIONS_DIR)/report_exceptions.log); \
	status=$$?; \
	if test -s $(EXCEPTIONS_DIR)/exceptions.rpt; then cat $(EXCEPTIONS_DIR)/exceptions.rpt; else tail -n 20 $(EXCEPTIONS_DIR)/report_exceptions.log; fi; \
	test $$status -eq 0 -a -s $(EXCEPTIONS_DIR)/exceptions.rpt

# The report must fail on a copy of func.sdc whose clk to pclk bound is
# given between whole clocks, and on one whose bound exceeds the clk period.
report_exceptions_case:
	@mkdir -p $(CASE_DIR)/exceptions
	@rm -f $(CASE_DIR)/exceptions/exceptions.rpt
	@sed -f tests/cases/broad_crossing.sed $(FUNC_SDC) >$(CASE_DIR)/broad_crossing.sdc
	@! cmp -s $(FUNC_SDC) $(CASE_DIR)/broad_crossing.sdc || { echo "report_exceptions_case: the edit changed nothing in $(FUNC_SDC)"; exit 1; }
	@if $(call report_exceptions,func=$(CASE_DIR)/broad_crossing.sdc,$(CASE_DIR)/exceptions,$(CASE_DIR)/report_exceptions.log); then \
		echo "report_exceptions_case: the report passed a bound between whole clocks"; exit 1; \
	elif ! grep 'FAIL.*between whole clocks' $(CASE_DIR)/exceptions/exceptions.rpt; then \
		echo "report_exceptions_case: the report stopped without a finding"; tail -n 20 $(CASE_DIR)/report_exceptions.log; exit 1; \
	fi
	@rm -f $(CASE_DIR)/exceptions/exceptions.rpt
	@sed -f tests/cases/long_crossing_bound.sed $(FUNC_SDC) >$(CASE_DIR)/long_crossing_bound.sdc
	@! cmp -s $(FUNC_SDC) $(CASE_DIR)/long_crossing_bound.sdc || { echo "report_exceptions_case: the edit changed nothing in $(FUNC_SDC)"; exit 1; }
	@if $(call report_exceptions,func=$(CASE_DIR)/long_crossing_bound.sdc,$(CASE_DIR)/exceptions,$(CASE_DIR)/report_exceptions.log); then \
		echo "report_exceptions_case: the report passed a bound longer than the clk period"; exit 1; \
	elif ! grep 'FAIL.*longer than the' $(CASE_DIR)/exceptions/exceptions.rpt; then \
		echo "report_exceptions_case: the report stopped without a finding"; tail -n 20 $(CASE_DIR)/report_exceptions.log; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Setup classes
# ----------------------------------------------------------------------------

.PHONY: report_setup_classes

# Setup slack at SS by endpoint class on a placed or routed layout, by
# default the placed one with ideal clocks. With CLASS_SPEF the clocks are
# propagated and the parasitics read. Like the measurements it builds
# nothing.
CLASS_LAYOUT ?= $(PLACED_DB)
CLASS_SPEF   ?=
CLASS_REPORT ?= $(PNR_DIR)/reports/setup_classes.rpt

report_setup_classes:
	@mkdir -p $(dir $(CLASS_REPORT))
	@LAYOUT=$(CLASS_LAYOUT) SPEF=$(CLASS_SPEF) REPORT=$(CLASS_REPORT) \
		$(call layout,scripts/report_setup_classes.tcl,$(basename $(CLASS_REPORT)).log) || { tail -n 20 $(basename $(CLASS_REPORT)).log; exit 1; }
	@head -n 30 $(CLASS_REPORT)

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

.PHONY: report_paths

# Hold at FF in both modes and setup at SS, on the final layout with the
# parasitics of the sign-off run in SIGNOFF_OUT, one mode and corner a
# session as sign-off times them. Like the measurements it builds nothing.
# OpenROAD's own timer runs it, because the layout tool picks another
# reference register for the port budgets and reads 0.05 ps off.
PATHS_DIR  ?= $(BUILD)/paths
PATH_RUNS  := hold:func:FF hold:shift:FF setup:func:SS
PATH_TIMER  = $(TIMER) -no_init -no_splash -threads $(THREADS) -exit

report_paths:
	@mkdir -p $(PATHS_DIR)
	@status=0; \
	for run in $(PATH_RUNS); do \
		check=$${run%%:*}; rest=$${run#*:}; mode=$${rest%%:*}; corner=$${rest#*:}; \
		log=$(PATHS_DIR)/$${check}_$${mode}_$$corner.log; \
		if BUILD='$(BUILD)' THREADS='$(THREADS)' SDC='$(FUNC_SDC)' LAYOUT='$(FINAL_DEF)' \
			SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef REPORT_DIR='$(PATHS_DIR)' \
			CHECK=$$check MODE=$$mode CORNER=$$corner \
			$(PATH_TIMER) scripts/report_paths.tcl >$$log 2>&1; then \
			cat $(PATHS_DIR)/$${check}_$${mode}_$$corner.rpt; \
		else \
			echo "report_paths: $$check $$mode $$corner failed, see $$log"; grep '^Error' $$log || tail -n 5 $$log; status=1; \
		fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off checks
# ----------------------------------------------------------------------------

# These read the hand-off folder and, for the constraints, the sign-off run,
# and build neither.

.PHONY: check_handoff check_handoff_sdc check_handoff_sdc_case check_handoff_models check_handoff_models_case
.PHONY: check_abstract check_abstract_case check_frozen_abstract check_frozen_abstract_case

check_handoff:
	@$(MAKE) --no-print-directory --keep-going check_handoff_sdc check_handoff_models check_abstract

# $(call port_slack,MODE,CORNER,CONSTRAINTS,NAME)
define port_slack
@mkdir -p $(MEASURE_DIR)
@echo "port_slack: $(1) $(2)"
@CONSTRAINTS=$(3) CORNER=$(2) SPEF=$(HANDOFF_DIR)/$(TOP)_$(call lower,$(2)).spef REPORT=$(MEASURE_DIR)/$(4).tsv \
	HANDOFF_DIR=$(HANDOFF_DIR) FINAL_STAGE=$(FINAL_STAGE) \
	$(call timing_session,flow/port_slack.tcl,$(MEASURE_DIR)/$(4).log) || { tail -n 20 $(MEASURE_DIR)/$(4).log; exit 1; }
endef

lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# $(call compare_port_slack,MODE,CORNER,NAME,REPORT)
compare_port_slack = python3 scripts/compare_port_slack.py --mode $(1) --signoff $(SIGNOFF_OUT)/timing/$(1)/$(2)/sta.tsv \
	--handoff $(MEASURE_DIR)/$(3).tsv --report $(4)

# Timing the routed block with each hand-off constraint file must give the
# sign-off's worst slack of every port group at its corner within 1 ps.
# Every pair is run, and the target fails if any failed.
check_handoff_sdc:
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call port_slack,$(mode),$(corner),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(call lower,$(corner)).sdc,port_slack_$(mode)_$(corner))$(newline)))
	@status=0; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),echo "$(mode) $(corner)"; \
	$(call compare_port_slack,$(mode),$(corner),port_slack_$(mode)_$(corner),$(MEASURE_DIR)/handoff_sdc_$(mode)_$(corner).rpt) || status=1; )) \
	exit $$status

# The check must fail on a copy of the functional constraints at SS whose
# east output budget is 2 ps longer.
check_handoff_sdc_case:
	@mkdir -p $(CASE_DIR)
	@sed -f tests/cases/shifted_port_delay.sed $(HANDOFF_DIR)/$(TOP)_func_ss.sdc >$(CASE_DIR)/shifted_port_delay.sdc
	@! cmp -s $(HANDOFF_DIR)/$(TOP)_func_ss.sdc $(CASE_DIR)/shifted_port_delay.sdc || { echo "check_handoff_sdc_case: the edit changed nothing"; exit 1; }
	$(call port_slack,func,SS,$(CASE_DIR)/shifted_port_delay.sdc,port_slack_shifted)
	@if $(call compare_port_slack,func,SS,port_slack_shifted,$(CASE_DIR)/handoff_sdc.rpt) >/dev/null; then \
		echo "check_handoff_sdc_case: the check passed a shifted port delay"; exit 1; \
	elif ! grep '^east .* FAIL$$' $(CASE_DIR)/handoff_sdc.rpt; then \
		echo "check_handoff_sdc_case: the check stopped without a finding at the east outputs"; cat $(CASE_DIR)/handoff_sdc.rpt; exit 1; \
	fi

MODEL_DIR := $(MEASURE_DIR)/models

# $(call model_view,HANDOFF_FOLDER,CORNER,VIEW,REPORT_PREFIX,MODE)
define model_view
@echo "check_handoff_models: $(5) $(2) $(3)"
@MODE=$(5) CORNER=$(2) VIEW=$(3) HANDOFF_DIR=$(1) REPORT=$(4)_$(3).tsv FINAL_STAGE=$(FINAL_STAGE) \
	$(call timing_session,flow/model_check.tcl,$(4)_$(3).log) || { tail -n 20 $(4)_$(3).log; exit 1; }
endef

# Each model against flat timing of the routed block under the same mode's
# model constraints, by port group and clock insertion. Every mode is
# compared, and the target fails if any failed.
check_handoff_models:
	@mkdir -p $(MODEL_DIR)
	$(foreach mode,$(MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach view,flat model,$(call model_view,$(HANDOFF_DIR),$(corner),$(view),$(MODEL_DIR)/$(call model_prefix,$(mode))$(corner),$(mode))$(newline))))
	@status=0; \
	$(foreach mode,$(MODEL_MODES),python3 scripts/compare_models.py --mode $(mode) \
		$(foreach corner,$(HANDOFF_CORNERS),--view $(corner) $(MODEL_DIR)/$(call model_prefix,$(mode))$(corner)_flat.tsv $(MODEL_DIR)/$(call model_prefix,$(mode))$(corner)_model.tsv) \
		--report $(MEASURE_DIR)/handoff_models$(call model_suffix,$(mode)).rpt || status=1; ) \
	exit $$status

# The check must fail on a model written with a driving cell on the clock
# ports, whose delay enters every arc, in each mode that has a model.
model_case_dir = $(CASE_DIR)/model_clock_driver$(call model_suffix,$(1))
model_sdc      = model$(call model_suffix,$(1)).sdc

# A session of another mode than func writes no abstract, so the case's
# top reads the hand-off's.
# $(call model_clock_driver,MODE)
define model_clock_driver
@test -s $(MODEL_DIR)/$(call model_prefix,$(1))SS_flat.tsv || { echo "check_handoff_models_case: run check_handoff_models first"; exit 1; }
@rm -rf $(call model_case_dir,$(1))
@mkdir -p $(call model_case_dir,$(1))
@sed -f tests/cases/model_clock_driver.sed $(HANDOFF_DIR)/$(call model_sdc,$(1)) >$(call model_case_dir,$(1))/$(call model_sdc,$(1))
@! cmp -s $(HANDOFF_DIR)/$(call model_sdc,$(1)) $(call model_case_dir,$(1))/$(call model_sdc,$(1)) || { echo "check_handoff_models_case: the edit changed nothing"; exit 1; }
@ln -s $(realpath $(HANDOFF_DIR)/$(TOP)_ss.spef) $(call model_case_dir,$(1))/$(TOP)_ss.spef
$(if $(filter-out func,$(1)),@ln -s $(realpath $(HANDOFF_DIR)/$(TOP).lef) $(call model_case_dir,$(1))/$(TOP).lef)
@MODE=$(1) HANDOFF_DIR=$(call model_case_dir,$(1)) CORNER=SS FINAL_STAGE=$(FINAL_STAGE) \
	$(call layout,flow/handoff.tcl,$(call model_case_dir,$(1))/handoff.log) || { tail -n 20 $(call model_case_dir,$(1))/handoff.log; exit 1; }
$(call model_view,$(call model_case_dir,$(1)),SS,model,$(call model_case_dir,$(1))/SS,$(1))
@if python3 scripts/compare_models.py --mode $(1) --view SS $(MODEL_DIR)/$(call model_prefix,$(1))SS_flat.tsv $(call model_case_dir,$(1))/SS_model.tsv \
	--report $(call model_case_dir,$(1))/models.rpt >/dev/null; then \
	echo "check_handoff_models_case: the check passed a $(1) model with the clock driver"; exit 1; \
elif ! grep 'clk insertion .* FAIL$$' $(call model_case_dir,$(1))/models.rpt; then \
	echo "check_handoff_models_case: the check stopped without a finding at the clock"; tail -n 20 $(call model_case_dir,$(1))/models.rpt; exit 1; \
fi
endef

check_handoff_models_case:
	$(foreach mode,$(MODEL_MODES),$(call model_clock_driver,$(mode))$(newline))

ABSTRACT_CHECK = python3 scripts/check_abstract.py --pins $(HANDOFF_DIR)/$(TOP).pins --def $(FINAL_DEF) --tech-lef $(TECH_LEF)

# The abstract against the floorplan and the pin order
check_abstract:
	@$(ABSTRACT_CHECK) $(HANDOFF_DIR)/$(TOP).lef --report $(MEASURE_DIR)/abstract.rpt

# The check must fail on a copy of the abstract with one pin on M3.
check_abstract_case:
	@mkdir -p $(CASE_DIR)
	@sed -f tests/cases/abstract_pin_layer.sed $(HANDOFF_DIR)/$(TOP).lef >$(CASE_DIR)/abstract_pin_layer.lef
	@! cmp -s $(HANDOFF_DIR)/$(TOP).lef $(CASE_DIR)/abstract_pin_layer.lef || { echo "check_abstract_case: the edit changed nothing"; exit 1; }
	@if $(ABSTRACT_CHECK) $(CASE_DIR)/abstract_pin_layer.lef --report $(CASE_DIR)/abstract.rpt >/dev/null; then \
		echo "check_abstract_case: the check passed a pin on M3"; exit 1; \
	elif ! grep 'FAIL$$' $(CASE_DIR)/abstract.rpt; then \
		echo "check_abstract_case: the check stopped without a finding"; cat $(CASE_DIR)/abstract.rpt; exit 1; \
	fi

# The abstract and the pin order against those of release 1.0, which a
# later release on the same layout must keep exactly. Run in 1.0's own
# folder, it compares the files with themselves and fails.
FROZEN_HANDOFF_DIR := $(BUILD)/handoff
FROZEN_CHECK        = python3 scripts/check_frozen_abstract.py \
	--frozen-lef $(FROZEN_HANDOFF_DIR)/$(TOP).lef --frozen-pins $(FROZEN_HANDOFF_DIR)/$(TOP).pins

check_frozen_abstract:
	@$(FROZEN_CHECK) --lef $(HANDOFF_DIR)/$(TOP).lef --pins $(HANDOFF_DIR)/$(TOP).pins --report $(MEASURE_DIR)/frozen_abstract.rpt

# The check must fail on a copy of the abstract and the pin order with one
# pin moved along its edge.
check_frozen_abstract_case:
	@mkdir -p $(CASE_DIR)
	@rm -f $(CASE_DIR)/frozen_abstract.rpt
	@python3 tests/cases/moved_pin.py $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).pins $(CASE_DIR)/moved_pin.lef $(CASE_DIR)/moved_pin.pins
	@if $(FROZEN_CHECK) --lef $(CASE_DIR)/moved_pin.lef --pins $(CASE_DIR)/moved_pin.pins --report $(CASE_DIR)/frozen_abstract.rpt >/dev/null; then \
		echo "check_frozen_abstract_case: the check passed a moved pin"; exit 1; \
	elif ! grep 'FAIL$$' $(CASE_DIR)/frozen_abstract.rpt; then \
		echo "check_frozen_abstract_case: the check stopped without a finding"; cat $(CASE_DIR)/frozen_abstract.rpt; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Release 1.1 functional ECO
# ----------------------------------------------------------------------------

# The ECO changes a copy of the sources by the patches in eco/eco1 and
# changes the 1.0 layout by a script, so the 1.0 sources and layout stay as
# they are.
ECO1_DIR        := $(BUILD)/eco1
ECO1_SRC        := $(ECO1_DIR)/src
ECO1_PATCHES    := $(sort $(wildcard eco/eco1/*.patch))
ECO1_DESIGN     := $(ECO1_DIR)/design.json
ECO1_FUNC_SDC   := $(ECO1_SRC)/constraints/func.sdc
ECO1_SYNTH_DIR  := $(ECO1_DIR)/synth
ECO1_NETLIST    := $(ECO1_SYNTH_DIR)/$(TOP).v
ECO1_CONFIG     := signoff/$(TOP)_eco1.toml
ECO1_SIGNOFF    = $(SIGNOFF) run $(ECO1_CONFIG) -D build=$(BUILD) -j $(THREADS)
ECO1_RTL_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')
SOURCE_FILES    := design.json $(wildcard rtl/*.sv tb/*.sv model/*.sv constraints/*.sdc)

.PHONY: eco1_sources eco1_synth eco1_bench

eco1_sources: $(ECO1_DESIGN)
eco1_synth: $(ECO1_NETLIST)

$(ECO1_DIR)/sources.stamp: FORCE
	@scripts/stamp.sh $@ $(SOURCE_FILES) $(ECO1_PATCHES) scripts/relocate_design.py

$(ECO1_DESIGN): $(ECO1_DIR)/sources.stamp
	@$(call require,ECO1_PATCHES,eco1: eco/eco1 holds no patch)
	@echo "eco1: $(ECO1_SRC)"
	@rm -rf $(ECO1_SRC) $@
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb model constraints design.json $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
		patch -p1 --quiet --forward --no-backup-if-mismatch -d $(ECO1_SRC) <$$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/relocate_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) $@

# Synthesis of the patched sources, which the ECO's netlist is proved equal
# to
$(ECO1_SYNTH_DIR)/inputs.stamp: $(ECO1_DESIGN) $(REGFILE_LIBS) FORCE
	@scripts/stamp.sh $@ $(ECO1_DESIGN) $(ECO1_RTL_FILES) $(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW) \
		$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(ECO1_FUNC_SDC) tools/synth.tcl tools/tools.mk -- '$(DONT_USE)'

# The synthesis macro reads RTL_FILES and FUNC_SDC, so both are set for this
# recipe alone.
$(ECO1_NETLIST): private RTL_FILES = $(ECO1_RTL_FILES)
$(ECO1_NETLIST): private FUNC_SDC = $(ECO1_FUNC_SDC)
$(ECO1_NETLIST): $(ECO1_SYNTH_DIR)/inputs.stamp
	@echo "eco1 synth: $(ECO1_SYNTH_DIR)"
	@rm -rf $@ $(ECO1_SYNTH_DIR)/stages
	@$(call synthesize,$(ECO1_SYNTH_DIR),$(ECO1_SYNTH_DIR)/synth.log) || { tail -n 40 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }

# ECO layout, built from the 1.0 final database. The start is named apart
# from FINAL_DB, which the checks below set to the ECO database.
ECO1_START_DB      := $(PNR_DIR)/12_eco.odb
ECO1_STAGE         := 13_eco1
ECO1_DB            := $(PNR_DIR)/$(ECO1_STAGE).odb
ECO1_DEF           := $(PNR_DIR)/$(ECO1_STAGE).def
ECO1_FINAL_NETLIST := $(PNR_DIR)/$(ECO1_STAGE).v

# The layout change starts from the 1.0 database. A script finds the
# boundary of the changed cone there and writes a wrapper that fits the
# cone's ports to the nets it found, the cone alone is synthesized from the
# patched RTL, and the stage splices it in and gates the scan outputs.
ECO1_CONE_DIR  := $(ECO1_DIR)/cone
ECO1_BOUNDARY  := $(ECO1_CONE_DIR)/boundary.tcl
ECO1_WRAPPER   := $(ECO1_CONE_DIR)/eco1_alarm_cone.sv
ECO1_CONE      := $(ECO1_CONE_DIR)/eco1_alarm_cone.v
ECO1_CONE_RTL  := $(ECO1_SRC)/rtl/cnm_alarm_hold.sv
ECO1_SHIFT_SDC := $(ECO1_SRC)/constraints/shift.sdc

.PHONY: eco1_layout

eco1_layout: $(ECO1_DB)

$(ECO1_CONE_DIR)/find.stamp: $(ECO1_START_DB) FORCE
	@scripts/stamp.sh $@ $(ECO1_START_DB) $(SCAN_REPORT) flow/setup.tcl flow/eco1_find.tcl

$(ECO1_BOUNDARY): $(ECO1_CONE_DIR)/find.stamp
	@echo "eco1 find: $(ECO1_CONE_DIR)"
	@mkdir -p $(LOG_DIR)
	@rm -f $@ $(ECO1_WRAPPER)
	@ECO1_CONE_DIR=$(ECO1_CONE_DIR) $(call layout,flow/eco1_find.tcl,$(LOG_DIR)/$(ECO1_STAGE)_find.log) || { tail -n 20 $(LOG_DIR)/$(ECO1_STAGE)_find.log; exit 1; }
	@test -s $@ -a -s $(ECO1_WRAPPER) || { echo "eco1 find: flow/eco1_find.tcl wrote no $@ and wrapper"; exit 1; }

$(ECO1_WRAPPER): $(ECO1_BOUNDARY) ;

$(ECO1_CONE_DIR)/cone.stamp: $(ECO1_DESIGN) $(ECO1_BOUNDARY) FORCE
	@scripts/stamp.sh $@ $(ECO1_CONE_RTL) $(ECO1_WRAPPER) $(CELL_LIBS_SLOW) $(TECH_LEF) $(CELL_LEFS) \
		tools/synth_cone.tcl tools/eco1.mk -- '$(DONT_USE)'

$(ECO1_CONE): $(ECO1_CONE_DIR)/cone.stamp
	@echo "eco1 cone: $@"
	@rm -f $@
	@$(call synthesize_cone,$(ECO1_CONE_DIR),eco1_alarm_cone,$(ECO1_CONE_RTL) $(ECO1_WRAPPER),$(ECO1_CONE_DIR)/synth.log) || { tail -n 20 $(ECO1_CONE_DIR)/synth.log; exit 1; }
	@test -s $@ || { echo "eco1 cone: synthesis wrote no $@"; exit 1; }

# The stage times the patched functional constraints. They are private to
# the stage, so that the 1.0 stages that it depends on keep their own.
$(PNR_DIR)/$(ECO1_STAGE).stamp: $(ECO1_START_DB) $(ECO1_CONE) FORCE
	@scripts/stamp.sh $@ $(ECO1_START_DB) $(ECO1_BOUNDARY) $(ECO1_CONE) flow/setup.tcl flow/eco1.tcl \
		$(ECO1_FUNC_SDC) $(ECO1_SHIFT_SDC) $(MACRO_LIBS_SLOW) $(MACRO_LEFS)

$(ECO1_DB): private FUNC_SDC = $(ECO1_FUNC_SDC)
$(ECO1_DB): private SHIFT_SDC = $(ECO1_SHIFT_SDC)
$(ECO1_DB): $(PNR_DIR)/$(ECO1_STAGE).stamp
	@echo "eco1: $@"
	@mkdir -p $(LOG_DIR)
	@rm -f $@ $(PNR_DIR)/$(ECO1_STAGE).def
	@ECO1_BOUNDARY=$(ECO1_BOUNDARY) ECO1_CONE=$(ECO1_CONE) $(call layout,flow/eco1.tcl,$(LOG_DIR)/$(ECO1_STAGE).log) || { tail -n 40 $(LOG_DIR)/$(ECO1_STAGE).log; exit 1; }
	@for file in $(ECO1_STAGE).def $(ECO1_STAGE).v $(ECO1_STAGE).gds $(ECO1_STAGE).spef; do \
		test -s $(PNR_DIR)/$$file || { echo "eco1: flow/eco1.tcl wrote no $(PNR_DIR)/$$file"; exit 1; }; \
	done


# Equivalence of the ECO netlist with the patched RTL. scan_out stays in
# both, so the proof also shows it low in functional mode. The hints are
# those of the patched synthesis: with 1.0's, 147 points were left
# undecided at the time limit.
ECO1_EQUIV_DIR := $(ECO1_DIR)/equiv

.PHONY: eco1_equiv eco1_xcheck

eco1_equiv: $(ECO1_EQUIV_DIR)/passed

$(ECO1_EQUIV_DIR)/inputs.stamp: $(ECO1_DB) $(ECO1_DESIGN) $(ECO1_NETLIST) FORCE
	@scripts/stamp.sh $@ $(ECO1_DB) $(ECO1_DESIGN) $(ECO1_RTL_FILES) $(ECO1_NETLIST) $(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW) \
		tools/equivalence.yaml tools/tools.mk tools/eco1.mk scripts/export_netlist.tcl

$(ECO1_EQUIV_DIR)/passed: $(ECO1_EQUIV_DIR)/inputs.stamp
	@echo "eco1 equiv: $(ECO1_EQUIV_DIR)"
	@rm -rf $@ $(ECO1_EQUIV_DIR)/in
	@mkdir -p $(ECO1_EQUIV_DIR)/in
	@$(call export_netlist,$(ECO1_DB),$(ECO1_EQUIV_DIR)/in/placed.v,,$(ECO1_EQUIV_DIR)/export.log) || { tail -n 20 $(ECO1_EQUIV_DIR)/export.log; exit 1; }
	@$(call equivalence_reference_all_ports,$(ECO1_EQUIV_DIR),$(ECO1_EQUIV_DIR)/reference.log,$(ECO1_RTL_FILES)) || { tail -n 20 $(ECO1_EQUIV_DIR)/reference.log; exit 1; }
	@$(call equivalence_job,$(ECO1_EQUIV_DIR),$(ECO1_SYNTH_DIR)/stages)
	@$(call equivalence,$(ECO1_EQUIV_DIR),$(ECO1_EQUIV_DIR)/equivalence.log) || { tail -n 20 $(ECO1_EQUIV_DIR)/equivalence.log; exit 1; }
	@tail -n 2 $(ECO1_EQUIV_DIR)/equivalence.log
	@touch $@

# The four-state reset check on the patched RTL and the ECO netlist
ECO1_CHECK_DIR := $(ECO1_DIR)/checks

eco1_xcheck: $(ECO1_DESIGN) $(ECO1_DB) $(GATE_MODELS)
	@echo "eco1 xcheck: RTL"
	@$(call rtl_run,$(ECO1_CHECK_DIR)/xcheck_rtl,reset_xcheck_tb,xcheck,$(ECO1_RTL_FILES) $(XCHECK_FILES))
	@echo "eco1 xcheck: $(ECO1_FINAL_NETLIST)"
	@$(call gate_run,$(ECO1_CHECK_DIR)/xcheck_gates,reset_xcheck_tb,xcheck,$(GATE_MODELS) $(ECO1_FINAL_NETLIST) tests/xcheck/reset_xcheck_tb.sv)

eco1_bench: $(ECO1_DESIGN)
	$(ECO1_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco1_bench

eco1_ci_bench: $(ECO1_DESIGN)
	$(ECO1_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/eco1_ci_bench

# ----------------------------------------------------------------------------
# Sign-off of release 1.1
# ----------------------------------------------------------------------------

ECO1_SIGNOFF_OUT ?= $(BUILD)/signoff/eco1
ECO1_MEASURE_DIR := $(ECO1_DIR)/measure

.PHONY: eco1_signoff eco1_checks eco1_measure eco1_layout_checks eco1_report_checks eco1_scan_enable scan_enable_delay \
	eco1_check_floorplan check_floorplan_gate_case

# The sign-off run, then the project's own checks on the ECO layout. Every
# step runs, and the target fails if any of them failed.
eco1_signoff: $(ECO1_DB) $(ECO1_NETLIST) eco1_handoff eco1_equiv handoff
	@status=0; \
	$(ECO1_SIGNOFF) $(SIGNOFF_ARGS) --out $(ECO1_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory --keep-going -j1 eco1_checks || status=1; \
	exit $$status

eco1_checks: eco1_measure eco1_layout_checks eco1_check_floorplan check_floorplan_gate_case eco1_xcheck eco1_scan_enable check_eco1_handoff check_eco1_handoff_cases eco1_report_checks

# Delay from scan_en to every scan output at SS, which neither mode times
# because scan_en is static. It goes into the integration notes.
eco1_scan_enable:
	@mkdir -p $(ECO1_MEASURE_DIR)
	@rm -f $(ECO1_MEASURE_DIR)/scan_enable.rpt
	@FINAL_STAGE=$(ECO1_STAGE) CORNER=SS SPEF=$(ECO1_SIGNOFF_OUT)/parasitics/SS.spef REPORT=$(ECO1_MEASURE_DIR)/scan_enable.rpt \
		$(call timing_session,flow/scan_enable_delay.tcl,$(ECO1_MEASURE_DIR)/scan_enable.log) || { tail -n 20 $(ECO1_MEASURE_DIR)/scan_enable.log; exit 1; }
	@cat $(ECO1_MEASURE_DIR)/scan_enable.rpt

# The same on a configuration's own final layout, for the grade
scan_enable_delay:
	@mkdir -p $(MEASURE_DIR)
	@rm -f $(MEASURE_DIR)/scan_enable.rpt
	@CORNER=SS SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef REPORT=$(MEASURE_DIR)/scan_enable.rpt \
		$(call timing_session,flow/scan_enable_delay.tcl,$(MEASURE_DIR)/scan_enable.log) || { tail -n 20 $(MEASURE_DIR)/scan_enable.log; exit 1; }
	@cat $(MEASURE_DIR)/scan_enable.rpt

# Each sub-make below names only the ECO's files, and its targets build
# nothing of 1.0 with them.
eco1_measure:
	@$(MAKE) --no-print-directory --keep-going check_vt_share check_sensor_ring check_sensor_ir \
		FINAL_DEF=$(ECO1_DEF) SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) MEASURE_DIR=$(ECO1_MEASURE_DIR)

eco1_layout_checks: $(ECO1_DB)
	@$(MAKE) --no-print-directory --keep-going check_clock scan_check \
		FINAL_DB=$(ECO1_DB) FINAL_DEF=$(ECO1_DEF) SCAN_NETLIST=$(ECO1_FINAL_NETLIST) \
		MEASURE_DIR=$(ECO1_MEASURE_DIR) CHECK_DIR=$(ECO1_CHECK_DIR)

# The floorplan and scan targets on the ECO layout, whose chains end
# through the scan output gates
eco1_check_floorplan: $(ECO1_DB)
	@mkdir -p $(LOG_DIR)
	@PLACED=$(ECO1_DB) SCAN_OUT_GATE=AND2x2_ASAP7_75t_R $(call layout,flow/check_floorplan.tcl,$(LOG_DIR)/eco1_check_floorplan.log) || { tail -n 40 $(LOG_DIR)/eco1_check_floorplan.log; exit 1; }
	@tail -n 5 $(LOG_DIR)/eco1_check_floorplan.log

# The check must fail on a gated layout, by default the ECO layout, with
# the gate of scan_out[5] enabled by a tie-high cell.
GATE_CASE_DB ?= $(ECO1_DB)

check_floorplan_gate_case: $(GATE_CASE_DB)
	@mkdir -p $(LOG_DIR)
	@LAYOUT=$(GATE_CASE_DB) $(call layout,tests/cases/ungated_scan_out.tcl,$(LOG_DIR)/ungated_scan_out.log) || { tail -n 40 $(LOG_DIR)/ungated_scan_out.log; exit 1; }
	@if PLACED=$(BUILD)/cases/ungated_scan_out.def $(call layout,flow/check_floorplan.tcl,$(LOG_DIR)/check_ungated_scan_out.log); then \
		echo "check_floorplan_gate_case: the check passed a scan output gate without scan_en"; exit 1; \
	elif ! grep '^FAIL.*chain 5' $(LOG_DIR)/check_ungated_scan_out.log; then \
		echo "check_floorplan_gate_case: the check stopped without a finding on chain 5"; tail -n 20 $(LOG_DIR)/check_ungated_scan_out.log; exit 1; \
	fi

# These two read the layout and the run and have no prerequisites, so the
# patched constraints can be passed to them.
eco1_report_checks:
	@$(MAKE) --no-print-directory --keep-going report_exceptions report_paths \
		FINAL_DB=$(ECO1_DB) FINAL_DEF=$(ECO1_DEF) FUNC_SDC=$(ECO1_FUNC_SDC) SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) \
		EXCEPTIONS_DIR=$(ECO1_DIR)/exceptions PATHS_DIR=$(ECO1_DIR)/paths

# ----------------------------------------------------------------------------
# Release 1.1 hand-off
# ----------------------------------------------------------------------------

# The hand-off targets above, run on the ECO's layout, constraints and
# sign-off run into folders of their own, with timing models of shift mode
# besides the functional ones.
ECO1_HANDOFF_DIR := $(ECO1_DIR)/handoff
ECO1_HANDOFF      = FINAL_STAGE=$(ECO1_STAGE) \
	HANDOFF_DIR=$(ECO1_HANDOFF_DIR) \
	HANDOFF_LOG_DIR=$(ECO1_DIR)/logs \
	HANDOFF_FUNC_SDC=$(ECO1_FUNC_SDC) \
	HANDOFF_SHIFT_SDC=$(ECO1_SHIFT_SDC) \
	MODEL_MODES='func shift' \
	SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) \
	MEASURE_DIR=$(ECO1_DIR)/measure \
	CASE_DIR=$(ECO1_DIR)/cases

.PHONY: eco1_handoff check_eco1_handoff check_eco1_handoff_cases

eco1_handoff: $(ECO1_DESIGN) $(ECO1_DB)
	@$(MAKE) --no-print-directory $(ECO1_HANDOFF) handoff

# Besides the checks of 1.0, the abstract and the pin order must equal
# those of 1.0.
check_eco1_handoff:
	@$(MAKE) --no-print-directory --keep-going $(ECO1_HANDOFF) \
		check_handoff_sdc check_handoff_models check_abstract check_frozen_abstract

check_eco1_handoff_cases:
	@$(MAKE) --no-print-directory --keep-going $(ECO1_HANDOFF) \
		check_handoff_sdc_case check_handoff_models_case check_abstract_case check_frozen_abstract_case

# ----------------------------------------------------------------------------
# Release 1.3 metal-only ECO
# ----------------------------------------------------------------------------

# Release 1.3 changes a copy of release 1.1's patched sources by the patches
# in eco/eco2, and 1.1's routed layout by a rewire alone.
ECO2_DIR        := $(BUILD)/eco2
ECO2_SRC        := $(ECO2_DIR)/src
ECO2_PATCHES    := $(sort $(wildcard eco/eco2/*.patch))
ECO2_DESIGN     := $(ECO2_DIR)/design.json
ECO2_FUNC_SDC   := $(ECO2_SRC)/constraints/func.sdc
ECO2_SHIFT_SDC  := $(ECO2_SRC)/constraints/shift.sdc
ECO2_RTL_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')

.PHONY: eco2_sources

eco2_sources: $(ECO2_DESIGN)

$(ECO2_DIR)/sources.stamp: $(ECO1_DESIGN) FORCE
	@scripts/stamp.sh $@ $(SOURCE_FILES) $(ECO1_PATCHES) $(ECO2_PATCHES) scripts/relocate_design.py

$(ECO2_DESIGN): $(ECO2_DIR)/sources.stamp
	@$(call require,ECO2_PATCHES,eco2: eco/eco2 holds no patch)
	@echo "eco2: $(ECO2_SRC)"
	@rm -rf $(ECO2_SRC) $@
	@mkdir -p $(ECO2_SRC)
	@cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1_SRC)/constraints $(ECO1_SRC)/design.json $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
		patch -p1 --quiet --forward --no-backup-if-mismatch -d $(ECO2_SRC) <$$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/relocate_design.py $(ECO2_SRC)/design.json $(ECO2_SRC) $@

# Synthesis of the patched sources, which the ECO's netlist is proved equal
# to
ECO2_SYNTH_DIR  := $(ECO2_DIR)/synth
ECO2_NETLIST    := $(ECO2_SYNTH_DIR)/$(TOP).v

.PHONY: eco2_synth

eco2_synth: $(ECO2_NETLIST)

$(ECO2_SYNTH_DIR)/inputs.stamp: $(ECO2_DESIGN) $(REGFILE_LIBS) FORCE
	@scripts/stamp.sh $@ $(ECO2_DESIGN) $(ECO2_RTL_FILES) $(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW) \
		$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(ECO2_FUNC_SDC) tools/synth.tcl tools/tools.mk -- '$(DONT_USE)'

$(ECO2_NETLIST): private RTL_FILES = $(ECO2_RTL_FILES)
$(ECO2_NETLIST): private FUNC_SDC = $(ECO2_FUNC_SDC)
$(ECO2_NETLIST): $(ECO2_SYNTH_DIR)/inputs.stamp
	@echo "eco2 synth: $(ECO2_SYNTH_DIR)"
	@rm -rf $@ $(ECO2_SYNTH_DIR)/stages
	@$(call synthesize,$(ECO2_SYNTH_DIR),$(ECO2_SYNTH_DIR)/synth.log) || { tail -n 40 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }

# ECO layout, built from the 1.1 final database by moving the snapshot
# bit's functional loads to the flag's net
ECO2_START_DB      := $(ECO1_DB)
ECO2_STAGE         := 14_eco2
ECO2_DB            := $(PNR_DIR)/$(ECO2_STAGE).odb
ECO2_DEF           := $(PNR_DIR)/$(ECO2_STAGE).def
ECO2_GDS           := $(PNR_DIR)/$(ECO2_STAGE).gds
ECO2_FINAL_NETLIST := $(PNR_DIR)/$(ECO2_STAGE).v

.PHONY: eco2_layout

eco2_layout: $(ECO2_DB)

$(PNR_DIR)/$(ECO2_STAGE).stamp: $(ECO2_START_DB) $(ECO2_DESIGN) FORCE
	@scripts/stamp.sh $@ $(ECO2_START_DB) $(PNR_DIR)/$(ECO1_STAGE).spef flow/setup.tcl flow/eco2.tcl \
		$(ECO2_FUNC_SDC) $(ECO2_SHIFT_SDC) $(MACRO_LIBS_SLOW) $(MACRO_LEFS)

$(ECO2_DB): private FUNC_SDC = $(ECO2_FUNC_SDC)
$(ECO2_DB): private SHIFT_SDC = $(ECO2_SHIFT_SDC)
$(ECO2_DB): $(PNR_DIR)/$(ECO2_STAGE).stamp
	@echo "eco2: $@"
	@mkdir -p $(LOG_DIR)
	@rm -f $@ $(ECO2_DEF)
	@$(call layout,flow/eco2.tcl,$(LOG_DIR)/$(ECO2_STAGE).log) || { tail -n 40 $(LOG_DIR)/$(ECO2_STAGE).log; exit 1; }
	@for file in $(ECO2_STAGE).def $(ECO2_STAGE).v $(ECO2_STAGE).gds $(ECO2_STAGE).spef; do \
		test -s $(PNR_DIR)/$$file || { echo "eco2: flow/eco2.tcl wrote no $(PNR_DIR)/$$file"; exit 1; }; \
	done

# Equivalence of the ECO netlist with the patched RTL, as for release 1.1
# but without hints, which left points undecided at the time limit
ECO2_EQUIV_DIR := $(ECO2_DIR)/equiv

.PHONY: eco2_equiv eco2_xcheck eco2_bench eco2_ci_bench

eco2_equiv: $(ECO2_EQUIV_DIR)/passed

$(ECO2_EQUIV_DIR)/inputs.stamp: $(ECO2_DB) $(ECO2_DESIGN) FORCE
	@scripts/stamp.sh $@ $(ECO2_DB) $(ECO2_DESIGN) $(ECO2_RTL_FILES) $(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW) \
		tools/equivalence.yaml tools/tools.mk tools/eco1.mk tools/eco2.mk scripts/export_netlist.tcl

$(ECO2_EQUIV_DIR)/passed: $(ECO2_EQUIV_DIR)/inputs.stamp
	@echo "eco2 equiv: $(ECO2_EQUIV_DIR)"
	@rm -rf $@ $(ECO2_EQUIV_DIR)/in
	@mkdir -p $(ECO2_EQUIV_DIR)/in
	@$(call export_netlist,$(ECO2_DB),$(ECO2_EQUIV_DIR)/in/placed.v,,$(ECO2_EQUIV_DIR)/export.log) || { tail -n 20 $(ECO2_EQUIV_DIR)/export.log; exit 1; }
	@$(call equivalence_reference_all_ports,$(ECO2_EQUIV_DIR),$(ECO2_EQUIV_DIR)/reference.log,$(ECO2_RTL_FILES)) || { tail -n 20 $(ECO2_EQUIV_DIR)/reference.log; exit 1; }
	@$(call equivalence_job_unguided,$(ECO2_EQUIV_DIR))
	@$(call equivalence,$(ECO2_EQUIV_DIR),$(ECO2_EQUIV_DIR)/equivalence.log) || { tail -n 20 $(ECO2_EQUIV_DIR)/equivalence.log; exit 1; }
	@tail -n 2 $(ECO2_EQUIV_DIR)/equivalence.log
	@touch $@

# The four-state reset check on the patched RTL and the ECO netlist
ECO2_CHECK_DIR := $(ECO2_DIR)/checks

eco2_xcheck: $(ECO2_DESIGN) $(ECO2_DB) $(GATE_MODELS)
	@echo "eco2 xcheck: RTL"
	@$(call rtl_run,$(ECO2_CHECK_DIR)/xcheck_rtl,reset_xcheck_tb,xcheck,$(ECO2_RTL_FILES) $(XCHECK_FILES))
	@echo "eco2 xcheck: $(ECO2_FINAL_NETLIST)"
	@$(call gate_run,$(ECO2_CHECK_DIR)/xcheck_gates,reset_xcheck_tb,xcheck,$(GATE_MODELS) $(ECO2_FINAL_NETLIST) tests/xcheck/reset_xcheck_tb.sv)

ECO2_CONFIG  := signoff/$(TOP)_eco2.toml
ECO2_SIGNOFF  = $(SIGNOFF) run $(ECO2_CONFIG) -D build=$(BUILD) -j $(THREADS)

eco2_bench: $(ECO2_DESIGN)
	$(ECO2_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco2_bench

eco2_ci_bench: $(ECO2_DESIGN)
	$(ECO2_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/eco2_ci_bench

# ----------------------------------------------------------------------------
# Release 1.3 bench run at S0
# ----------------------------------------------------------------------------

# The run ready_lag releases presetn at offsets around S0, so that the
# snapshot that an APB reset repeats can be in flight as the core becomes
# ready. The sign-off's bench and gate-level checks take the design file's
# twelve runs, so this run is an extra bench there, which counts for
# coverage and mutants only. It is run here on 1.3's RTL and on its
# synthesized and final netlists, and it must fail on release 1.1's RTL.
READY_LAG_DIR    := $(ECO2_DIR)/ready_lag
READY_LAG_PERIOD := 0.941
READY_LAG_BENCH   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["bench"]["files"]))')

# On a netlist the cell and macro models come with the gate models.
READY_LAG_GATE_BENCH = $(filter-out $(MACRO_MODELS) $(ICG_MODEL) $$FLOW_HOME/%,$(READY_LAG_BENCH))

.PHONY: ready_lag ready_lag_case

# $(call ready_lag_verdict,RUN_DIR)
define ready_lag_verdict
if ! grep -q '^BENCH PASS$$' $(1)/sim.log || grep -q '^BENCH FAIL\|^MISMATCH \|^STIMULUS ' $(1)/sim.log; then \
	echo "ready_lag: $(1) did not pass"; tail -n 20 $(1)/sim.log; exit 1; \
fi
endef

# $(call ready_lag_run,RUN_DIR,SIMULATE_MACRO,FILES)
define ready_lag_run
@rm -rf $(1)
@mkdir -p $(1)
@printf '%s\n' $(3) >$(1)/files.f
@echo "ready_lag: $(1)"
@$(call $(2),$(1)/files.f,krosnova_cnm_tb,+test=ready_lag +period_ns=$(READY_LAG_PERIOD),$(1)/sim.log) \
	|| { echo "ready_lag: the simulator ended with status $$?"; tail -n 20 $(1)/sim.log; exit 1; }
@$(call ready_lag_verdict,$(1))
@grep ' clk edges, .* events checked$$' $(1)/sim.log
endef

ready_lag: $(ECO2_DESIGN) $(ECO2_NETLIST) $(ECO2_DB) $(GATE_MODELS)
	$(call ready_lag_run,$(READY_LAG_DIR)/rtl,simulate_run,$(ECO2_RTL_FILES) $(READY_LAG_BENCH))
	$(call ready_lag_run,$(READY_LAG_DIR)/synth,simulate_gates_run,$(GATE_MODELS) $(ECO2_NETLIST) $(READY_LAG_GATE_BENCH))
	$(call ready_lag_run,$(READY_LAG_DIR)/final,simulate_gates_run,$(GATE_MODELS) $(ECO2_FINAL_NETLIST) $(READY_LAG_GATE_BENCH))

# Release 1.3's bench on release 1.1's RTL must fail on CORE_READY alone.
READY_LAG_CASE_DIR := $(ECO2_DIR)/cases/ready_lag_release_1.1

ready_lag_case: $(ECO2_DESIGN)
	@rm -rf $(READY_LAG_CASE_DIR)
	@mkdir -p $(READY_LAG_CASE_DIR)
	@python3 scripts/trace_files.py $(ECO2_DESIGN) files \
		| sed 's|^$(ECO2_SRC)/rtl/|$(ECO1_SRC)/rtl/|' >$(READY_LAG_CASE_DIR)/files.f
	@grep -q '^$(ECO2_SRC)/tb/' $(READY_LAG_CASE_DIR)/files.f && grep -q '^$(ECO1_SRC)/rtl/' $(READY_LAG_CASE_DIR)/files.f \
		&& ! grep -q '^$(ECO2_SRC)/rtl/' $(READY_LAG_CASE_DIR)/files.f \
		|| { echo "ready_lag_case: the file list is not release 1.3's bench on release 1.1's RTL"; exit 1; }
	@! cmp -s $(ECO1_SRC)/rtl/cnm_config_sync.sv $(ECO2_SRC)/rtl/cnm_config_sync.sv \
		|| { echo "ready_lag_case: releases 1.1 and 1.3 have the same CORE_READY logic"; exit 1; }
	@$(call simulate_traced,$(READY_LAG_CASE_DIR)/files.f,krosnova_cnm_tb,krosnova_cnm_output_trace,+test=ready_lag +period_ns=$(READY_LAG_PERIOD) +trace_file=$(READY_LAG_CASE_DIR)/ready_lag.trace,$(READY_LAG_CASE_DIR)/sim.log) \
		|| { echo "ready_lag_case: the simulator ended with status $$?"; tail -n 20 $(READY_LAG_CASE_DIR)/sim.log; exit 1; }
	@if grep -q '^BENCH PASS$$' $(READY_LAG_CASE_DIR)/sim.log; then \
		echo "ready_lag_case: the bench passed release 1.1's CORE_READY"; exit 1; \
	elif ! grep -q '^BENCH FAIL$$' $(READY_LAG_CASE_DIR)/sim.log || grep -q '^watchdog: ' $(READY_LAG_CASE_DIR)/sim.log \
		|| ! grep -q ' clk edges, .* events checked$$' $(READY_LAG_CASE_DIR)/sim.log; then \
		echo "ready_lag_case: the run did not finish with its verdict"; tail -n 20 $(READY_LAG_CASE_DIR)/sim.log; exit 1; \
	elif grep '^MISMATCH \|^STIMULUS ' $(READY_LAG_CASE_DIR)/sim.log | grep -v ': APB read 004 data [0-9a-f]*: STATUS bit 0 is 0, expected 1; core ready changed [0-9.]* ns before; \[4\.2\]$$'; then \
		echo "ready_lag_case: the bench failed for another reason than CORE_READY's lag"; exit 1; \
	fi
	@grep -m 1 'STATUS bit 0 is 0, expected 1' $(READY_LAG_CASE_DIR)/sim.log
	@echo "ready_lag_case: release 1.1 reads CORE_READY 0 past its lag after S0, as it must"

# ----------------------------------------------------------------------------
# Sign-off of release 1.3
# ----------------------------------------------------------------------------

ECO2_SIGNOFF_OUT ?= $(BUILD)/signoff/eco2
ECO2_MEASURE_DIR := $(ECO2_DIR)/measure

.PHONY: eco2_signoff eco2_checks eco2_measure eco2_layout_checks eco2_report_checks eco2_scan_enable eco2_check_floorplan

# The sign-off run, then the project's own checks on the ECO layout. Every
# step runs, and the target fails if any of them failed.
eco2_signoff: $(ECO2_DB) $(ECO2_NETLIST) eco2_handoff eco1_handoff
	@status=0; \
	$(ECO2_SIGNOFF) $(SIGNOFF_ARGS) --out $(ECO2_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory --keep-going -j1 eco2_checks || status=1; \
	exit $$status

# Release 1.3's traces were compared with the grade of release 1.4, which
# this tree no longer builds, so that comparison runs at a checkout of
# release 1.4 alone.
eco2_checks: eco2_equiv eco2_measure eco2_layout_checks eco2_check_floorplan eco2_xcheck eco2_scan_enable check_eco2_handoff \
	check_eco2_handoff_cases eco2_report_checks compare_masks compare_masks_case ready_lag ready_lag_case

eco2_scan_enable:
	@mkdir -p $(ECO2_MEASURE_DIR)
	@rm -f $(ECO2_MEASURE_DIR)/scan_enable.rpt
	@FINAL_STAGE=$(ECO2_STAGE) CORNER=SS SPEF=$(ECO2_SIGNOFF_OUT)/parasitics/SS.spef REPORT=$(ECO2_MEASURE_DIR)/scan_enable.rpt \
		$(call timing_session,flow/scan_enable_delay.tcl,$(ECO2_MEASURE_DIR)/scan_enable.log) || { tail -n 20 $(ECO2_MEASURE_DIR)/scan_enable.log; exit 1; }
	@cat $(ECO2_MEASURE_DIR)/scan_enable.rpt

eco2_measure:
	@$(MAKE) --no-print-directory --keep-going check_vt_share check_sensor_ring check_sensor_ir \
		FINAL_DEF=$(ECO2_DEF) SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) MEASURE_DIR=$(ECO2_MEASURE_DIR)

eco2_layout_checks: $(ECO2_DB)
	@$(MAKE) --no-print-directory --keep-going check_clock scan_check \
		FINAL_DB=$(ECO2_DB) FINAL_DEF=$(ECO2_DEF) SCAN_NETLIST=$(ECO2_FINAL_NETLIST) \
		MEASURE_DIR=$(ECO2_MEASURE_DIR) CHECK_DIR=$(ECO2_CHECK_DIR)

eco2_check_floorplan: $(ECO2_DB)
	@mkdir -p $(LOG_DIR)
	@PLACED=$(ECO2_DB) SCAN_OUT_GATE=AND2x2_ASAP7_75t_R $(call layout,flow/check_floorplan.tcl,$(LOG_DIR)/eco2_check_floorplan.log) || { tail -n 40 $(LOG_DIR)/eco2_check_floorplan.log; exit 1; }
	@tail -n 5 $(LOG_DIR)/eco2_check_floorplan.log

eco2_report_checks:
	@$(MAKE) --no-print-directory --keep-going report_exceptions report_paths \
		FINAL_DB=$(ECO2_DB) FINAL_DEF=$(ECO2_DEF) FUNC_SDC=$(ECO2_FUNC_SDC) SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) \
		EXCEPTIONS_DIR=$(ECO2_DIR)/exceptions PATHS_DIR=$(ECO2_DIR)/paths

# Setup and hold of every mode and corner against release 1.1's sign-off
# run, with the worst paths through each rerouted net in both layouts,
# timed with each release's hand-off constraints and sign-off parasitics
ECO2_CHANGES := $(PNR_DIR)/reports/$(ECO2_STAGE)_changes.rpt
ECO2_NETS     = $(shell sed -n '/^Nets rerouted/,/^$$/s/^  //p' $(ECO2_CHANGES))

# Each session loads the whole layout, so the twelve run side by side at
# one thread each.
ECO2_PATH_RUNS = $(foreach stage,$(ECO1_STAGE) $(ECO2_STAGE),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(stage)_$(mode)_$(corner))))
ECO2_PATH_FILES = $(foreach run,$(ECO2_PATH_RUNS),$(ECO2_MEASURE_DIR)/paths_$(run).tsv)

path_stage   = $(word 1,$(subst _, ,$(1)))_$(word 2,$(subst _, ,$(1)))
path_mode    = $(word 3,$(subst _, ,$(1)))
path_corner  = $(word 4,$(subst _, ,$(1)))
path_handoff = $(if $(filter $(ECO1_STAGE),$(call path_stage,$(1))),$(ECO1_HANDOFF_DIR),$(ECO2_HANDOFF_DIR))
path_signoff = $(if $(filter $(ECO1_STAGE),$(call path_stage,$(1))),$(ECO1_SIGNOFF_OUT),$(ECO2_SIGNOFF_OUT))

.PHONY: eco2_timing_table eco2_path_files

$(ECO2_MEASURE_DIR)/paths_%.tsv: FORCE
	@mkdir -p $(ECO2_MEASURE_DIR)
	@rm -f $@
	@FINAL_STAGE=$(call path_stage,$*) MODE=$(call path_mode,$*) CORNER=$(call path_corner,$*) NETS='$(ECO2_NETS)' \
		CONSTRAINTS=$(call path_handoff,$*)/$(TOP)_$(call path_mode,$*)_$(call lower,$(call path_corner,$*)).sdc \
		SPEF=$(call path_signoff,$*)/parasitics/$(call path_corner,$*).spef REPORT=$@ \
		$(call timing_session,flow/eco2_paths.tcl,$(ECO2_MEASURE_DIR)/paths_$*.log) || { tail -n 20 $(ECO2_MEASURE_DIR)/paths_$*.log; exit 1; }

eco2_path_files: $(ECO2_PATH_FILES)

eco2_timing_table:
	@test -n '$(ECO2_NETS)' || { echo "eco2_timing_table: no rerouted net in $(ECO2_CHANGES)"; exit 1; }
	@$(MAKE) --no-print-directory -j6 eco2_path_files THREADS=1
	@python3 scripts/compare_slack.py --before $(ECO1_SIGNOFF_OUT)/report.json --after $(ECO2_SIGNOFF_OUT)/report.json \
		--paths $(ECO2_PATH_FILES) --report $(ECO2_MEASURE_DIR)/timing_table.rpt

# 1.3's masks against 1.1's, layer by layer: only metal and via layers may
# differ. The case moves one standard cell in 1.1's layout and must fail.
PYTHON_EXE     ?= python3
MASK_CHECK      = $(PYTHON_EXE) scripts/compare_masks.py --technology $(PLATFORM)/KLayout/asap7.lyt
MASK_REFERENCE ?= $(PNR_DIR)/$(ECO1_STAGE).gds
MASK_CHANGED   ?= $(ECO2_GDS)
MASK_CASE_DIR  := $(ECO2_DIR)/cases

.PHONY: compare_masks compare_masks_case

compare_masks: $(ECO2_DB)
	@mkdir -p $(ECO2_MEASURE_DIR)
	@$(MASK_CHECK) $(MASK_REFERENCE) $(MASK_CHANGED) $(TOP) --report $(ECO2_MEASURE_DIR)/masks.rpt

compare_masks_case: $(ECO1_DB)
	@mkdir -p $(MASK_CASE_DIR)
	@rm -f $(MASK_CASE_DIR)/moved_cell.gds $(MASK_CASE_DIR)/masks.rpt
	@$(PYTHON_EXE) tests/cases/moved_cell_gds.py $(MASK_REFERENCE) $(MASK_CASE_DIR)/moved_cell.gds $(TOP)
	@if $(MASK_CHECK) $(MASK_REFERENCE) $(MASK_CASE_DIR)/moved_cell.gds $(TOP) --report $(MASK_CASE_DIR)/masks.rpt >/dev/null; then \
		echo "compare_masks_case: the comparison passed a moved cell"; exit 1; \
	elif ! grep -s '^FAIL  base layers differ' $(MASK_CASE_DIR)/masks.rpt; then \
		echo "compare_masks_case: the comparison stopped without a finding"; cat $(MASK_CASE_DIR)/masks.rpt; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Release 1.3 hand-off
# ----------------------------------------------------------------------------

# As for release 1.1, with the abstract and the pin order held to 1.1's
ECO2_HANDOFF_DIR := $(ECO2_DIR)/handoff
ECO2_HANDOFF      = FINAL_STAGE=$(ECO2_STAGE) \
	HANDOFF_DIR=$(ECO2_HANDOFF_DIR) \
	HANDOFF_LOG_DIR=$(ECO2_DIR)/logs \
	HANDOFF_FUNC_SDC=$(ECO2_FUNC_SDC) \
	HANDOFF_SHIFT_SDC=$(ECO2_SHIFT_SDC) \
	MODEL_MODES='func shift' \
	SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) \
	MEASURE_DIR=$(ECO2_MEASURE_DIR) \
	CASE_DIR=$(ECO2_DIR)/cases \
	FROZEN_HANDOFF_DIR=$(ECO1_HANDOFF_DIR)

.PHONY: eco2_handoff check_eco2_handoff check_eco2_handoff_cases eco2_models_against_eco1

eco2_handoff: $(ECO2_DESIGN) $(ECO2_DB)
	@$(MAKE) --no-print-directory $(ECO2_HANDOFF) handoff

check_eco2_handoff:
	@$(MAKE) --no-print-directory --keep-going $(ECO2_HANDOFF) \
		check_handoff_sdc check_handoff_models check_abstract check_frozen_abstract

check_eco2_handoff_cases:
	@$(MAKE) --no-print-directory --keep-going $(ECO2_HANDOFF) \
		check_handoff_sdc_case check_handoff_models_case check_abstract_case check_frozen_abstract_case

# Each model of 1.3 against the same model of 1.1, by port group and clock
# insertion, with the tolerances of the model check. Both releases' model
# checks must have run. The case compares 1.1's model at SS with 1.3's
# model written with a clock driver, from the model check's case, and must
# fail at the clock.
.PHONY: eco2_models_against_eco1_case

eco2_models_against_eco1_case:
	@test -s $(ECO2_DIR)/cases/model_clock_driver/SS_model.tsv || { echo "eco2_models_against_eco1_case: run check_eco2_handoff_cases first"; exit 1; }
	@if python3 scripts/compare_models.py --two-models --mode func --view SS $(ECO1_DIR)/measure/models/SS_model.tsv \
		$(ECO2_DIR)/cases/model_clock_driver/SS_model.tsv --report $(ECO2_DIR)/cases/models_against_eco1.rpt >/dev/null; then \
		echo "eco2_models_against_eco1_case: the comparison passed a model with the clock driver"; exit 1; \
	elif ! grep 'clk insertion .* FAIL$$' $(ECO2_DIR)/cases/models_against_eco1.rpt; then \
		echo "eco2_models_against_eco1_case: the comparison failed without a finding at the clock"; exit 1; \
	fi

eco2_models_against_eco1:
	@status=0; \
	$(foreach mode,func shift,python3 scripts/compare_models.py --two-models --mode $(mode) \
		$(foreach corner,$(HANDOFF_CORNERS),--view $(corner) $(ECO1_DIR)/measure/models/$(call model_prefix,$(mode))$(corner)_model.tsv $(ECO2_MEASURE_DIR)/models/$(call model_prefix,$(mode))$(corner)_model.tsv) \
		--report $(ECO2_MEASURE_DIR)/models_against_eco1$(call model_suffix,$(mode)).rpt || status=1; ) \
	exit $$status

# ----------------------------------------------------------------------------
# 1,250 MHz grade
# ----------------------------------------------------------------------------

# The crossing patches mend cnm_config_sync in releases 1.5 to 1.8, and
# status.patch is the CORE_READY change of release 1.3 in its clean form.
CROSSING_PATCHES := $(sort $(wildcard crossing/*.patch))
STATUS_PATCH     := grade1250/status.patch

# The grade is release 1.1 with the rate lane retimed for clk at 800 ps. Its
# sources are the patched copy of release 1.1 with the whole modules of
# grade1250/rtl put in place and the patches of grade1250 and crossing
# applied, and its
# design description is 1.1's with the clk period and the changed modules'
# files alone replaced. Its flow is the one above, run by a make of its own
# on its own build folder.
GRADE_BUILD    := build/$(TOP)_1250
GRADE_SRC      := $(GRADE_BUILD)/src
GRADE_DESIGN   := $(GRADE_BUILD)/design.json
GRADE_CONFIG   := signoff/$(TOP)_1250.toml
GRADE_MODULES  := $(sort $(wildcard grade1250/rtl/*.sv))
GRADE_PATCHES  := $(sort $(wildcard grade1250/*.patch)) $(CROSSING_PATCHES)
GRADE_PERIOD   := 0.8
# Results repeat only at one thread count, so the grade's is pinned, as
# release 1.0's is by make signoff THREADS=4.
GRADE_THREADS  := 4

# The grade is a drop-in, so its pins are copied from release 1.0's layout.
GRADE_PIN_SOURCE := $(PNR_DIR)/3_pins.def

# Start utilization of the grade in the slot, held to the specification's
# 50% within one point as release 1.0 (plan 12.5)
GRADE_UTILIZATION := 50.0

GRADE_SIGNOFF = $(SIGNOFF) run $(GRADE_CONFIG) -D build=$(GRADE_BUILD) -j $(GRADE_THREADS)

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) THREADS=$(GRADE_THREADS) SYNTH_EFFORT=$(GRADE_SYNTH_EFFORT) \
	DESIGN=$(GRADE_DESIGN) FUNC_SDC=$(GRADE_SRC)/constraints/func.sdc SHIFT_SDC=$(GRADE_SRC)/constraints/shift.sdc \
	SIGNOFF_CONFIG=$(GRADE_CONFIG) MODEL_MODES='func shift' UTILIZATION_TARGET=$(GRADE_UTILIZATION) \
	EQUIV_DROP_PORTS= EQUIV_REFERENCE=equivalence_reference_all_ports LEVEL_PROOFS='equiv equiv_final' \
	LAYOUT_SETTINGS='SCAN_OUT_GATE=AND2x2_ASAP7_75t_R PIN_SOURCE=$(GRADE_PIN_SOURCE) ECO_REPAIR_DESIGN=1' \
	LAYOUT_INPUTS=$(GRADE_PIN_SOURCE) GATE_CASE_DB=$(GRADE_BUILD)/pnr/7_detail_place.odb \
	LEVEL_CHECKS='check_floorplan_gate_case scan_enable_delay' FROZEN_HANDOFF_DIR=$(BUILD)/handoff

.PHONY: grade_sources grade_signoff grade_frozen_checks grade_ci

grade_sources: $(GRADE_DESIGN)

$(GRADE_BUILD)/sources.stamp: $(ECO1_DESIGN) FORCE
	@scripts/stamp.sh $@ $(ECO1_DESIGN) $(ECO1_RTL_FILES) $(wildcard $(ECO1_SRC)/constraints/*.sdc) \
		$(GRADE_MODULES) $(GRADE_PATCHES) scripts/grade_design.py -- '$(GRADE_PERIOD)'

$(GRADE_DESIGN): $(GRADE_BUILD)/sources.stamp
	@echo "grade: $(GRADE_SRC)"
	@rm -rf $(GRADE_SRC) $@
	@mkdir -p $(GRADE_SRC)
	@cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/constraints $(GRADE_SRC)/
	@$(if $(GRADE_MODULES),cp $(GRADE_MODULES) $(GRADE_SRC)/rtl/)
	@for patch in $(GRADE_PATCHES); do \
		patch -p1 --quiet --forward --no-backup-if-mismatch -d $(GRADE_SRC) <$$patch || { echo "grade: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/grade_design.py $(ECO1_DESIGN) $(ECO1_SRC) $(GRADE_SRC) $(GRADE_PERIOD) $@

# Any other grade_TARGET runs TARGET of the flow on the grade.
grade_%: $(GRADE_DESIGN) $(PNR_DIR)/3_pins.odb FORCE
	@$(GRADE_MAKE) $*

grade_signoff: $(GRADE_DESIGN) $(PNR_DIR)/3_pins.odb
	@$(GRADE_MAKE) level_signoff

# ----------------------------------------------------------------------------
# Releases 1.5 and 1.7
# ----------------------------------------------------------------------------

# Release 1.7 is a new layout of release 1.3's function with the crossing
# patches, at 941 ps in the slot and with the pins of release 1.0. Its
# sources are the patched copy of release 1.1 with 1.3's bench, status.patch
# and the crossing patches, and its flow is the one above, run by a make of
# its own on its own build folder, as the grade's is. Release 1.5 is the
# same without withdrawn_release.patch, rebuilt from a checkout of 32ccede.
R15_BUILD   := build/$(TOP)_r15
R15_SRC     := $(R15_BUILD)/src
R15_DESIGN  := $(R15_BUILD)/design.json
R15_CONFIG  := signoff/$(TOP)_r15.toml
R15_PATCHES := eco/eco2/tb.patch $(STATUS_PATCH) $(CROSSING_PATCHES)
R15_THREADS := 4
R15_STAGE   := 13_scan_out_enable

R15_MAKE = $(MAKE) --no-print-directory BUILD=$(R15_BUILD) THREADS=$(R15_THREADS) \
	DESIGN=$(R15_DESIGN) FUNC_SDC=$(R15_SRC)/constraints/func.sdc SHIFT_SDC=$(R15_SRC)/constraints/shift.sdc \
	SIGNOFF_CONFIG=$(R15_CONFIG) MODEL_MODES='func shift' FINAL_STAGE=$(R15_STAGE) \
	EQUIV_DROP_PORTS= EQUIV_REFERENCE=equivalence_reference_all_ports LEVEL_PROOFS='equiv equiv_final' \
	LAYOUT_SETTINGS='SCAN_OUT_GATE=AND2x2_ASAP7_75t_R PIN_SOURCE=$(GRADE_PIN_SOURCE)' LAYOUT_INPUTS=$(GRADE_PIN_SOURCE) \
	GATE_CASE_DB=$(R15_BUILD)/pnr/7_detail_place.odb \
	LEVEL_CHECKS='check_floorplan_gate_case scan_enable_delay' FROZEN_HANDOFF_DIR=$(BUILD)/handoff

.PHONY: r15_sources r15_signoff r15_frozen_checks r15_ci_bench r15_ci_flow

r15_sources: $(R15_DESIGN)

$(R15_BUILD)/sources.stamp: $(ECO1_DESIGN) FORCE
	@scripts/stamp.sh $@ $(ECO1_DESIGN) $(ECO1_RTL_FILES) $(wildcard $(ECO1_SRC)/constraints/*.sdc $(ECO1_SRC)/tb/*.sv $(ECO1_SRC)/model/*.sv) \
		$(R15_PATCHES) scripts/relocate_design.py

$(R15_DESIGN): $(R15_BUILD)/sources.stamp
	@echo "r15: $(R15_SRC)"
	@rm -rf $(R15_SRC) $@
	@mkdir -p $(R15_SRC)
	@cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1_SRC)/constraints $(ECO1_SRC)/design.json $(R15_SRC)/
	@for patch in $(R15_PATCHES); do \
		patch -p1 --quiet --forward --no-backup-if-mismatch -d $(R15_SRC) <$$patch || { echo "r15: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/relocate_design.py $(R15_SRC)/design.json $(R15_SRC) $@

# Any other r15_TARGET runs TARGET of the flow on release 1.7.
r15_%: $(R15_DESIGN) $(PNR_DIR)/3_pins.odb FORCE
	@$(R15_MAKE) $*

r15_signoff: $(R15_DESIGN) $(PNR_DIR)/3_pins.odb
	@$(R15_MAKE) level_signoff

r15_frozen_checks: $(R15_DESIGN)
	@$(R15_MAKE) --keep-going check_frozen_abstract check_frozen_abstract_case

r15_ci_bench: $(R15_DESIGN)
	$(SIGNOFF) run $(R15_CONFIG) -D build=$(R15_BUILD) -j $(GRADE_CI_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(R15_BUILD)/signoff/bench

r15_ci_flow: $(R15_DESIGN) $(PNR_DIR)/3_pins.odb
	@$(R15_MAKE) -j1 --keep-going early equiv check_floorplan check_floorplan_case check_floorplan_gate_case check_utilization \
		check_utilization_case scan_check scan_check_case xcheck xcheck_case

# ----------------------------------------------------------------------------
# The grade's function against release 1.1, by trace
# ----------------------------------------------------------------------------

# The grade's RTL and release 1.1's with grade1250/status.patch applied run
# the same bench runs at the same period, each with a trace of every output
# port at every rising edge of its clock (tests/trace/output_trace.sv), and
# the traces must be equal, at 941 ps and at 800 ps. The case compares the
# grade with release 1.1 without status.patch at 800 ps, where fault F1
# moves CORE_READY, and must fail.
TRACE_DIR         := $(BUILD)/trace
TRACE_PERIODS     := 0.941 0.8
TRACE_CASE_PERIOD := 0.8
TRACE_BASE_SRC    := $(TRACE_DIR)/base/src
TRACE_BASE_DESIGN := $(TRACE_DIR)/base/design.json

.PHONY: trace_compare trace_compare_case

$(TRACE_DIR)/base/sources.stamp: $(ECO1_DESIGN) FORCE
	@scripts/stamp.sh $@ $(ECO1_DESIGN) $(ECO1_RTL_FILES) $(STATUS_PATCH) $(CROSSING_PATCHES) scripts/relocate_design.py

$(TRACE_BASE_DESIGN): $(TRACE_DIR)/base/sources.stamp
	@echo "trace: release 1.1 with $(STATUS_PATCH) and the crossing patches in $(TRACE_BASE_SRC)"
	@rm -rf $(TRACE_BASE_SRC) $@
	@mkdir -p $(TRACE_BASE_SRC)
	@cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1_SRC)/constraints $(ECO1_SRC)/design.json $(TRACE_BASE_SRC)/
	@for patch in $(STATUS_PATCH) $(CROSSING_PATCHES); do \
		patch -p1 --quiet --forward --no-backup-if-mismatch -d $(TRACE_BASE_SRC) <$$patch || { echo "trace: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/relocate_design.py $(TRACE_BASE_SRC)/design.json $(TRACE_BASE_SRC) $@

# Every run of a design's bench at one period, each in its own folder with
# its trace, log and the simulator's exit status. With CONFIG the bench is
# the extra bench of that sign-off configuration.
# The runs take seconds, so they are run each time.
# $(call trace_runs,DESIGN,PERIOD,OUT_DIR[,MORE_RUNS[,CONFIG]])
define trace_runs
@rm -rf $(3)
@mkdir -p $(3)
@bench="$(if $(5),--bench $(5))"; \
runs=$$(python3 scripts/trace_files.py $(1) runs $$bench) || exit 1; runs="$$runs $(4)"; \
top=$$(python3 scripts/trace_files.py $(1) top $$bench) || exit 1; \
python3 scripts/trace_files.py $(1) files $$bench >$(3)/files.f || exit 1; \
for run in $$runs; do \
	mkdir -p $(3)/$$run; \
	$(call simulate_traced,$(3)/files.f,$$top,krosnova_cnm_output_trace,+test=$$run +period_ns=$(2) +trace_file=$(3)/$$run/$$run.trace,$(3)/$$run/sim.log); \
	echo $$? >$(3)/$$run/status; \
done; \
echo "trace: $(1) at $(2) ns, runs $$runs in $(3)"
endef

$(TRACE_DIR)/grade_%/done: $(GRADE_DESIGN) FORCE
	$(call trace_runs,$(GRADE_DESIGN),$*,$(@D))
	@touch $@

$(TRACE_DIR)/base_%/done: $(TRACE_BASE_DESIGN) FORCE
	$(call trace_runs,$(TRACE_BASE_DESIGN),$*,$(@D))
	@touch $@

$(TRACE_DIR)/eco1_%/done: $(ECO1_DESIGN) FORCE
	$(call trace_runs,$(ECO1_DESIGN),$*,$(@D))
	@touch $@

TRACE_RUNS = $$(python3 scripts/trace_files.py $(GRADE_DESIGN) runs)

trace_compare: $(foreach period,$(TRACE_PERIODS),$(TRACE_DIR)/grade_$(period)/done $(TRACE_DIR)/base_$(period)/done)
	@status=0; \
	for period in $(TRACE_PERIODS); do \
		echo "trace_compare: grade against release 1.1 with $(STATUS_PATCH) at $$period ns"; \
		python3 scripts/compare_traces.py --runs $(TRACE_RUNS) --report $(TRACE_DIR)/compare_$$period.rpt \
			$(TRACE_DIR)/base_$$period $(TRACE_DIR)/grade_$$period || status=1; \
	done; \
	exit $$status

trace_compare_case: $(TRACE_DIR)/grade_$(TRACE_CASE_PERIOD)/done $(TRACE_DIR)/eco1_$(TRACE_CASE_PERIOD)/done
	@if python3 scripts/compare_traces.py --runs $(TRACE_RUNS) --report $(TRACE_DIR)/compare_case.rpt \
		$(TRACE_DIR)/eco1_$(TRACE_CASE_PERIOD) $(TRACE_DIR)/grade_$(TRACE_CASE_PERIOD); then \
		echo "trace_compare_case: the comparison passed release 1.1 without $(STATUS_PATCH)"; exit 1; \
	elif ! grep -q 'first difference at pclk edge .*apb_prdata' $(TRACE_DIR)/compare_case.rpt; then \
		echo "trace_compare_case: the comparison failed without a difference on apb_prdata"; exit 1; \
	fi
	@echo "trace_compare_case: release 1.1 without $(STATUS_PATCH) differs on apb_prdata at $(TRACE_CASE_PERIOD) ns, as it must"
	@rm -rf $(TRACE_DIR)/cut
	@cp -r $(TRACE_DIR)/grade_$(TRACE_CASE_PERIOD) $(TRACE_DIR)/cut
	@head -n -2 $(TRACE_DIR)/grade_$(TRACE_CASE_PERIOD)/loop/loop.trace >$(TRACE_DIR)/cut/loop/loop.trace
	@grep -v '^BENCH ' $(TRACE_DIR)/grade_$(TRACE_CASE_PERIOD)/wrap/sim.log >$(TRACE_DIR)/cut/wrap/sim.log
	@rm -r $(TRACE_DIR)/cut/arith
	@if python3 scripts/compare_traces.py --runs $(TRACE_RUNS) --report $(TRACE_DIR)/compare_cut.rpt \
		$(TRACE_DIR)/grade_$(TRACE_CASE_PERIOD) $(TRACE_DIR)/cut >/dev/null; then \
		echo "trace_compare_case: the comparison passed a cut trace, an unfinished run and a missing run"; exit 1; \
	elif ! grep -q '^loop .*cut short' $(TRACE_DIR)/compare_cut.rpt || ! grep -q '^wrap .*did not finish' $(TRACE_DIR)/compare_cut.rpt \
		|| ! grep -q '^arith .*missing' $(TRACE_DIR)/compare_cut.rpt; then \
		echo "trace_compare_case: the comparison did not name the cut trace, the unfinished run and the missing run"; \
		cat $(TRACE_DIR)/compare_cut.rpt; exit 1; \
	fi
	@echo "trace_compare_case: a cut trace, an unfinished run and a missing run fail, as they must"

# Release 1.7 against the grade: the grade's RTL runs 1.7's bench, its
# twelve runs and ready_lag, which reaches fault F1, and both must trace
# equal at 941 ps and at 800 ps.
TRACE_GRADE13_DESIGN := $(TRACE_DIR)/grade13/design.json

.PHONY: trace_compare_r15

$(TRACE_GRADE13_DESIGN): $(GRADE_DESIGN) $(R15_DESIGN) scripts/bench_design.py
	@mkdir -p $(@D)
	@python3 scripts/bench_design.py $(GRADE_DESIGN) $(R15_DESIGN) $@

$(TRACE_DIR)/grade13_%/done: $(TRACE_GRADE13_DESIGN) FORCE
	$(call trace_runs,$(TRACE_GRADE13_DESIGN),$*,$(@D),ready_lag)
	@touch $@

$(TRACE_DIR)/r15_%/done: $(R15_DESIGN) FORCE
	$(call trace_runs,$(R15_DESIGN),$*,$(@D),ready_lag)
	@touch $@

TRACE_R15_RUNS = $$(python3 scripts/trace_files.py $(R15_DESIGN) runs) ready_lag

trace_compare_r15: $(foreach period,$(TRACE_PERIODS),$(TRACE_DIR)/grade13_$(period)/done $(TRACE_DIR)/r15_$(period)/done)
	@status=0; \
	for period in $(TRACE_PERIODS); do \
		echo "trace_compare_r15: release 1.7 against the grade under 1.7's bench at $$period ns"; \
		python3 scripts/compare_traces.py --runs $(TRACE_R15_RUNS) --report $(TRACE_DIR)/compare_r15_$$period.rpt \
			$(TRACE_DIR)/grade13_$$period $(TRACE_DIR)/r15_$$period || status=1; \
	done; \
	exit $$status

# The grade against release 1.3 under every run of both benches: the runs
# above and those of the grade's extra bench, run on 1.3's RTL as well, must
# trace equal at 941 ps and at 800 ps, since the grade keeps 1.3's function
# to the cycle. The runs of the main bench are shared with trace_compare_r15.
TRACE_EXTRA_RUNS = $$(python3 scripts/trace_files.py $(GRADE_DESIGN) runs --bench $(GRADE_CONFIG):krosnova_cnm_grade_tb)

.PHONY: trace_compare_grade trace_compare_grade_case

$(TRACE_DIR)/extra_grade_%/done: $(GRADE_DESIGN) FORCE
	$(call trace_runs,$(GRADE_DESIGN),$*,$(@D),,$(GRADE_CONFIG):krosnova_cnm_grade_tb)
	@touch $@

$(TRACE_DIR)/extra_r15_%/done: $(R15_DESIGN) FORCE
	$(call trace_runs,$(R15_DESIGN),$*,$(@D),,$(GRADE_CONFIG):krosnova_cnm_grade_tb)
	@touch $@

trace_compare_grade: $(foreach period,$(TRACE_PERIODS),$(TRACE_DIR)/r15_$(period)/done $(TRACE_DIR)/grade13_$(period)/done \
		$(TRACE_DIR)/extra_r15_$(period)/done $(TRACE_DIR)/extra_grade_$(period)/done)
	@status=0; \
	for period in $(TRACE_PERIODS); do \
		echo "trace_compare_grade: the grade against release 1.7 under 1.7's bench at $$period ns"; \
		python3 scripts/compare_traces.py --runs $(TRACE_R15_RUNS) --report $(TRACE_DIR)/compare_grade_$$period.rpt \
			$(TRACE_DIR)/r15_$$period $(TRACE_DIR)/grade13_$$period || status=1; \
		echo "trace_compare_grade: the grade against release 1.7 under the grade's extra bench at $$period ns"; \
		python3 scripts/compare_traces.py --runs $(TRACE_EXTRA_RUNS) --report $(TRACE_DIR)/compare_grade_extra_$$period.rpt \
			$(TRACE_DIR)/extra_r15_$$period $(TRACE_DIR)/extra_grade_$$period || status=1; \
	done; \
	exit $$status

# The case reads arrival an edge early in the numerator stage of a copy of
# the grade's rate lane (tests/cases/early_arrival_read.sed), and must fail
# at 800 ps with a difference at an output port. Runs of the extra bench
# that are cut, unfinished, stopped by the watchdog or missing must fail too.
LANE_CASE_DIR    := $(TRACE_DIR)/lane_case
LANE_CASE_DESIGN := $(LANE_CASE_DIR)/design.json
LANE_CASE_SED    := tests/cases/early_arrival_read.sed
LANE_CASE_REPORTS = $(LANE_CASE_DIR)/compare.rpt $(LANE_CASE_DIR)/compare_extra.rpt
EXTRA_CUT_DIR    := $(LANE_CASE_DIR)/cut

# The lane is found by its file name in the description, so the case
# follows the grade's lane wherever the grade takes it from.
$(LANE_CASE_DESIGN): $(TRACE_GRADE13_DESIGN) $(LANE_CASE_SED)
	@rm -f $@
	@mkdir -p $(@D)
	@lane=$$(grep -o '[^"]*/cnm_rate_lane\.sv' $<); \
	test -f "$$lane" || { echo "trace_compare_grade_case: $< names no single rate lane file"; exit 1; }; \
	sed -f $(LANE_CASE_SED) $$lane >$(@D)/cnm_rate_lane.sv || exit 1; \
	if cmp -s $$lane $(@D)/cnm_rate_lane.sv; then \
		echo "trace_compare_grade_case: $(LANE_CASE_SED) changed nothing in $$lane"; exit 1; \
	fi; \
	echo "trace_compare_grade_case: $$lane with $(LANE_CASE_SED) in $(@D)"; \
	sed 's|"[^"]*/cnm_rate_lane\.sv"|"$(@D)/cnm_rate_lane.sv"|' $< >$@

$(LANE_CASE_DIR)/bench_%/done: $(LANE_CASE_DESIGN) FORCE
	$(call trace_runs,$(LANE_CASE_DESIGN),$*,$(@D),ready_lag)
	@touch $@

$(LANE_CASE_DIR)/extra_%/done: $(LANE_CASE_DESIGN) FORCE
	$(call trace_runs,$(LANE_CASE_DESIGN),$*,$(@D),,$(GRADE_CONFIG):krosnova_cnm_grade_tb)
	@touch $@

trace_compare_grade_case: $(LANE_CASE_DIR)/bench_$(TRACE_CASE_PERIOD)/done $(LANE_CASE_DIR)/extra_$(TRACE_CASE_PERIOD)/done \
		$(TRACE_DIR)/r15_$(TRACE_CASE_PERIOD)/done $(TRACE_DIR)/extra_r15_$(TRACE_CASE_PERIOD)/done
	@status=0; \
	python3 scripts/compare_traces.py --runs $(TRACE_R15_RUNS) --report $(LANE_CASE_DIR)/compare.rpt \
		$(TRACE_DIR)/r15_$(TRACE_CASE_PERIOD) $(LANE_CASE_DIR)/bench_$(TRACE_CASE_PERIOD) >/dev/null || status=1; \
	python3 scripts/compare_traces.py --runs $(TRACE_EXTRA_RUNS) --report $(LANE_CASE_DIR)/compare_extra.rpt \
		$(TRACE_DIR)/extra_r15_$(TRACE_CASE_PERIOD) $(LANE_CASE_DIR)/extra_$(TRACE_CASE_PERIOD) >/dev/null || status=1; \
	if [ $$status = 0 ]; then \
		echo "trace_compare_grade_case: the comparison passed the lane that reads arrival an edge early"; exit 1; \
	elif grep -h ' FAIL  ' $(LANE_CASE_REPORTS) | grep -v ' FAIL  \(first difference at\|edge counts\) '; then \
		echo "trace_compare_grade_case: the runs above did not finish or could not be read"; exit 1; \
	elif ! grep -h ' FAIL  first difference at ' $(LANE_CASE_REPORTS); then \
		echo "trace_compare_grade_case: the comparison failed without a difference at an output port"; exit 1; \
	fi
	@echo "trace_compare_grade_case: the lane that reads arrival an edge early differs at $(TRACE_CASE_PERIOD) ns, as it must"
	@rm -rf $(EXTRA_CUT_DIR)
	@cp -r $(TRACE_DIR)/extra_r15_$(TRACE_CASE_PERIOD) $(EXTRA_CUT_DIR)
	@head -n -2 $(TRACE_DIR)/extra_r15_$(TRACE_CASE_PERIOD)/rate_limits/rate_limits.trace >$(EXTRA_CUT_DIR)/rate_limits/rate_limits.trace
	@grep -v '^BENCH ' $(TRACE_DIR)/extra_r15_$(TRACE_CASE_PERIOD)/state_address/sim.log >$(EXTRA_CUT_DIR)/state_address/sim.log
	@sed 's/^BENCH .*/watchdog: run sweep_edge still going\nBENCH FAIL/' $(TRACE_DIR)/extra_r15_$(TRACE_CASE_PERIOD)/sweep_edge/sim.log \
		>$(EXTRA_CUT_DIR)/sweep_edge/sim.log
	@rm -r $(EXTRA_CUT_DIR)/snapshot_resend
	@if python3 scripts/compare_traces.py --runs $(TRACE_EXTRA_RUNS) --report $(LANE_CASE_DIR)/compare_cut.rpt \
		$(TRACE_DIR)/extra_r15_$(TRACE_CASE_PERIOD) $(EXTRA_CUT_DIR) >/dev/null; then \
		echo "trace_compare_grade_case: the comparison passed cut, unfinished, stopped and missing runs of the extra bench"; exit 1; \
	elif ! grep -q '^rate_limits .*cut short' $(LANE_CASE_DIR)/compare_cut.rpt \
		|| ! grep -q '^state_address .*did not finish' $(LANE_CASE_DIR)/compare_cut.rpt \
		|| ! grep -q '^sweep_edge .*watchdog' $(LANE_CASE_DIR)/compare_cut.rpt \
		|| ! grep -q '^snapshot_resend .*missing' $(LANE_CASE_DIR)/compare_cut.rpt \
		|| ! grep -q '^commit_edge .*equal' $(LANE_CASE_DIR)/compare_cut.rpt; then \
		echo "trace_compare_grade_case: the comparison did not name the cut, unfinished, stopped and missing runs"; \
		cat $(LANE_CASE_DIR)/compare_cut.rpt; exit 1; \
	fi
	@echo "trace_compare_grade_case: cut, unfinished, stopped and missing runs of the extra bench fail, as they must"

# ----------------------------------------------------------------------------
# Crossing bench
# ----------------------------------------------------------------------------

# The directed runs of tests/crossing that reach the faults which the
# crossing patches mend, run on release 1.3's RTL, must each fail at 941 ps
# and at 800 ps. Releases 1.7 and 1.8 run the whole bench in their
# sign-off.
CROSSING_BENCH   := $(R15_CONFIG):krosnova_cnm_crossing_tb
CROSSING_RUNS    := staged_commit snapshot_short_reset snapshot_refresh

.PHONY: crossing_case

$(TRACE_DIR)/crossing_eco2_%/done: $(ECO2_DESIGN) FORCE
	$(call trace_runs,$(ECO2_DESIGN),$*,$(@D),,$(CROSSING_BENCH))
	@touch $@

# The sign-off's gate-level check takes the design file's twelve runs
# alone, so every run of the extra benches of releases 1.7 and 1.8 runs
# here on the release's final netlist, which the equivalence proofs tie to
# its synthesized one, from the simulator's start state, at the release's
# clk period.
CROSSING_GATE_DIR  := $(BUILD)/extra_gates
CROSSING_GATE_JOBS := r15:$(R15_DESIGN):$(R15_CONFIG):0.941:pnr/$(R15_STAGE).v \
	grade:$(GRADE_DESIGN):$(GRADE_CONFIG):0.8:pnr/$(FINAL_STAGE).v

.PHONY: extra_gates

extra_gates: $(R15_DESIGN) $(GRADE_DESIGN) $(GATE_MODELS)
	@status=0; \
	for job in $(CROSSING_GATE_JOBS); do \
		set -- $$(echo $$job | tr : ' '); release=$$1; design=$$2; config=$$3; period=$$4; netlist=$$5; \
		build=$$(dirname $$design); \
		test -s $$build/$$netlist || { echo "extra_gates: $$build/$$netlist is missing"; status=1; continue; }; \
		tops=$$(python3 scripts/extra_bench.py $$config tops) || { status=1; continue; }; \
		for top in $$tops; do \
			runs=$$(python3 scripts/extra_bench.py $$config runs $$top) || { status=1; continue; }; \
			bench=$$(python3 scripts/extra_bench.py $$config files $$top $$build) || { status=1; continue; }; \
			for run in $$runs; do \
				dir=$(CROSSING_GATE_DIR)/$$release/$$(basename $$(dirname $$netlist))/$$run; \
				mkdir -p $$dir; \
				printf '%s\n' $(GATE_MODELS) $$build/$$netlist $$bench >$$dir/files.f; \
				$(call simulate_gates_run_shell,$$dir/files.f,$$top,+test=$$run +period_ns=$$period,$$dir/sim.log); \
				if grep -q '^BENCH PASS$$' $$dir/sim.log && ! grep -q '^BENCH FAIL' $$dir/sim.log; then \
					echo "extra_gates: $$release $$netlist $$run passed"; \
				else \
					echo "extra_gates: $$release $$netlist $$run FAILED, $$dir/sim.log"; status=1; \
				fi; \
			done; \
		done; \
	done; \
	exit $$status

crossing_case: $(foreach period,$(TRACE_PERIODS),$(TRACE_DIR)/crossing_eco2_$(period)/done)
	@status=0; \
	for period in $(TRACE_PERIODS); do \
		for run in $(CROSSING_RUNS); do \
			log=$(TRACE_DIR)/crossing_eco2_$$period/$$run/sim.log; \
			if [ "$$(cat $(TRACE_DIR)/crossing_eco2_$$period/$$run/status)" = 0 ] || ! grep -q '^BENCH FAIL' $$log; then \
				echo "crossing_case: $$run passed release 1.3's RTL at $$period ns"; status=1; \
			else \
				echo "crossing_case: $$run fails on release 1.3's RTL at $$period ns, as it must: $$(grep -m1 -i 'fail\|miss' $$log)"; \
			fi; \
		done; \
	done; \
	exit $$status

# The run release_apb_reset of the crossing bench must fail at 941 ps and at
# 800 ps on release 1.7's sources without crossing/withdrawn_release.patch,
# which are release 1.5's and lose a RELEASE whose transfer an APB reset
# withdraws. Both products
# take cnm_config_sync from the same patches, which the case checks, so it
# stands for the grade as well.
RELEASE_PATCH       := crossing/withdrawn_release.patch
RELEASE_CASE_DIR    := $(TRACE_DIR)/release_case
RELEASE_CASE_SRC    := $(RELEASE_CASE_DIR)/src
RELEASE_CASE_DESIGN := $(RELEASE_CASE_DIR)/design.json

.PHONY: release_case

$(RELEASE_CASE_DESIGN): $(R15_DESIGN) $(RELEASE_PATCH)
	@rm -rf $(RELEASE_CASE_SRC) $@
	@mkdir -p $(RELEASE_CASE_SRC)
	@cp -r $(R15_SRC)/rtl $(R15_SRC)/tb $(R15_SRC)/model $(R15_SRC)/constraints $(R15_SRC)/design.json $(RELEASE_CASE_SRC)/
	@patch -R -p1 --quiet --no-backup-if-mismatch -d $(RELEASE_CASE_SRC) <$(RELEASE_PATCH) \
		|| { echo "release_case: $(RELEASE_PATCH) does not come off release 1.7's sources"; exit 1; }
	@python3 scripts/relocate_design.py $(RELEASE_CASE_SRC)/design.json $(RELEASE_CASE_SRC) $@

release_case: $(RELEASE_CASE_DESIGN) $(GRADE_DESIGN)
	@cmp -s $(R15_SRC)/rtl/cnm_config_sync.sv $(GRADE_SRC)/rtl/cnm_config_sync.sv \
		|| { echo "release_case: releases 1.7 and 1.8 differ in cnm_config_sync"; exit 1; }
	@python3 scripts/trace_files.py $(RELEASE_CASE_DESIGN) files --bench $(CROSSING_BENCH) >$(RELEASE_CASE_DIR)/files.f
	@status=0; \
	for period in $(TRACE_PERIODS); do \
		dir=$(RELEASE_CASE_DIR)/$$period; \
		rm -rf $$dir; mkdir -p $$dir; \
		$(call simulate_traced,$(RELEASE_CASE_DIR)/files.f,krosnova_cnm_crossing_tb,krosnova_cnm_output_trace,+test=release_apb_reset +period_ns=$$period +trace_file=$$dir/release_apb_reset.trace,$$dir/sim.log); \
		if ! grep -q '^BENCH FAIL' $$dir/sim.log || ! grep -q 'MISS' $$dir/sim.log || grep -q '^BENCH PASS' $$dir/sim.log; then \
			echo "release_case: release_apb_reset did not fail without $(RELEASE_PATCH) at $$period ns"; status=1; \
		else \
			echo "release_case: release_apb_reset fails without $(RELEASE_PATCH) at $$period ns, as it must: $$(grep -m1 'MISS' $$dir/sim.log)"; \
		fi; \
	done; \
	exit $$status

# The closed-loop run's figure at both periods: the grade's RTL at 941 ps
# and at 800 ps, and release 1.1's at 941 ps, each with a probe of the loop's
# start, its marker's random draws and its sweeps (tests/trace/loop_probe.sv).
# The report gives the cause of the two figures from the runs; the check
# fails unless the grade at 941 ps gives release 1.1's figure, each figure
# agrees with the run's depths and each run's draws give its marks. The case
# asks the 800 ps run for the 941 ps figure, and must fail.
LOOP_TRACE_DIR  := $(TRACE_DIR)/loop
LOOP_TRACE_RUNS  = grade_0.941:$(GRADE_DESIGN):0.941 eco1_0.941:$(ECO1_DESIGN):0.941 grade_0.8:$(GRADE_DESIGN):0.8
LOOP_PROBES      = $(foreach run,$(LOOP_TRACE_RUNS),$(word 1,$(subst :, ,$(run))):$(LOOP_TRACE_DIR)/$(word 1,$(subst :, ,$(run)))/loop.probe:$(LOOP_TRACE_DIR)/$(word 1,$(subst :, ,$(run)))/sim.log)

.PHONY: loop_trace loop_trace_case loop_trace_runs

loop_trace_runs: $(GRADE_DESIGN) $(ECO1_DESIGN)
	@rm -rf $(LOOP_TRACE_DIR)
	@status=0; \
	for run in $(LOOP_TRACE_RUNS); do \
		name=$${run%%:*}; rest=$${run#*:}; design=$${rest%%:*}; period=$${rest#*:}; \
		mkdir -p $(LOOP_TRACE_DIR)/$$name; \
		python3 scripts/trace_files.py $$design files tests/trace/loop_probe.sv >$(LOOP_TRACE_DIR)/$$name/files.f || exit 1; \
		$(call simulate_traced,$(LOOP_TRACE_DIR)/$$name/files.f,krosnova_cnm_tb,krosnova_cnm_loop_probe,+test=loop +period_ns=$$period +probe_file=$(LOOP_TRACE_DIR)/$$name/loop.probe,$(LOOP_TRACE_DIR)/$$name/sim.log) \
			|| { echo "loop_trace: the run $$name ended with status $$?"; status=1; }; \
	done; \
	exit $$status

loop_trace: loop_trace_runs
	@python3 scripts/loop_trace.py --same eco1_0.941 --report $(TRACE_DIR)/loop_trace.rpt $(LOOP_PROBES)

loop_trace_case: loop_trace_runs
	@if python3 scripts/loop_trace.py --same grade_0.8 --report $(TRACE_DIR)/loop_trace_case.rpt $(LOOP_PROBES) >/dev/null; then \
		echo "loop_trace_case: the check passed the 800 ps run with the 941 ps figure"; exit 1; \
	elif ! grep 'FAIL grade_0.8: figure' $(TRACE_DIR)/loop_trace_case.rpt; then \
		echo "loop_trace_case: the check failed without naming the figure"; exit 1; \
	fi
	@echo "loop_trace_case: the 800 ps run fails against the 941 ps figure, as it must"

# Where every core command of the bench lands in its sweep: each run of
# release 1.0 and 1.1 at 941 ps and of the grade at 941 and 800 ps, with the
# commit probe (tests/trace/commit_probe.sv). A report, not a check: the
# reference model itself reports a command too near a sweep start.
COMMIT_LANDING_DIR  := $(TRACE_DIR)/commit_landing
COMMIT_LANDING_SETS  = release_1.0:design.json:0.941 release_1.1:$(ECO1_DESIGN):0.941 \
	grade:$(GRADE_DESIGN):0.941 grade:$(GRADE_DESIGN):0.8

.PHONY: commit_landing

commit_landing: $(GRADE_DESIGN) $(ECO1_DESIGN)
	@rm -rf $(COMMIT_LANDING_DIR)
	@status=0; folders=; \
	for set in $(COMMIT_LANDING_SETS); do \
		name=$${set%%:*}; rest=$${set#*:}; design=$${rest%%:*}; period=$${rest#*:}; \
		dir=$(COMMIT_LANDING_DIR)/$${name}_$$period; folders="$$folders $${name}_$$period:$$dir"; \
		mkdir -p $$dir; \
		python3 scripts/trace_files.py $$design files tests/trace/commit_probe.sv >$$dir/files.f || exit 1; \
		for run in $$(python3 scripts/trace_files.py $$design runs); do \
			mkdir -p $$dir/$$run; \
			$(call simulate_traced,$$dir/files.f,krosnova_cnm_tb,krosnova_cnm_commit_probe,+test=$$run +period_ns=$$period +probe_file=$$dir/$$run/commit.probe,$$dir/$$run/sim.log) \
				|| { echo "commit_landing: $$name $$run at $$period ns ended with status $$?"; status=1; }; \
		done; \
	done; \
	python3 scripts/commit_landing.py --report $(TRACE_DIR)/commit_landing.rpt $$folders || status=1; \
	exit $$status

# The bench's assertion that reset_hold's sensor traffic completes while
# sens_rst_n is low must fail on a copy of the bench that releases it first.
RESET_HOLD_CASE_DIR := $(CASE_DIR)/early_sensor_release

.PHONY: reset_hold_case

reset_hold_case: tests/trace/output_trace.sv
	@rm -rf $(RESET_HOLD_CASE_DIR)
	@mkdir -p $(RESET_HOLD_CASE_DIR)
	@sed -f tests/cases/early_sensor_release.sed tb/krosnova_cnm_tb.sv >$(RESET_HOLD_CASE_DIR)/krosnova_cnm_tb.sv
	@! cmp -s tb/krosnova_cnm_tb.sv $(RESET_HOLD_CASE_DIR)/krosnova_cnm_tb.sv || { echo "reset_hold_case: the edit changed nothing"; exit 1; }
	@python3 scripts/trace_files.py design.json files | sed 's|^tb/krosnova_cnm_tb.sv$$|$(RESET_HOLD_CASE_DIR)/krosnova_cnm_tb.sv|' >$(RESET_HOLD_CASE_DIR)/files.f
	@$(call simulate_traced,$(RESET_HOLD_CASE_DIR)/files.f,krosnova_cnm_tb,krosnova_cnm_output_trace,+test=reset_hold +trace_file=$(RESET_HOLD_CASE_DIR)/reset_hold.trace,$(RESET_HOLD_CASE_DIR)/sim.log) \
		|| { echo "reset_hold_case: the simulator ended with status $$?"; exit 1; }
	@if grep -q '^BENCH PASS$$' $(RESET_HOLD_CASE_DIR)/sim.log; then \
		echo "reset_hold_case: the bench passed a sensor reset released before its traffic"; exit 1; \
	elif ! grep 'refused traffic pass 0 completed .* after sens_rst_n rose' $(RESET_HOLD_CASE_DIR)/sim.log; then \
		echo "reset_hold_case: the bench failed without the assertion's report"; tail -n 20 $(RESET_HOLD_CASE_DIR)/sim.log; exit 1; \
	fi
	@echo "reset_hold_case: the assertion reports a sensor reset released before its traffic, as it must"

grade_frozen_checks: $(GRADE_DESIGN)
	@$(GRADE_MAKE) --keep-going check_frozen_abstract check_frozen_abstract_case

# ----------------------------------------------------------------------------
# Area inventory
# ----------------------------------------------------------------------------

# Flip-flops and cell area by unit and rate lane stage of release 1.0, of
# release 1.1's RTL synthesized at 800 ps and of the grade, side by side,
# with the start utilization in the slot (plan 12.5). AREA_REFERENCES adds
# columns as LABEL=SYNTH_DIR, such as an earlier grade's synthesis. Core and
# macro areas are those of the slot's floorplan (check_utilization).
AREA_BASE800     := $(GRADE_BUILD)/base800
AREA_INVENTORY   := $(GRADE_BUILD)/measure/area_inventory.rpt
AREA_CORE_UM2    := 23542.6
AREA_MACROS_UM2  := 5286.5
AREA_REFERENCES  ?=

.PHONY: area_inventory

area_inventory: $(NETLIST) $(GRADE_DESIGN) $(ECO1_DESIGN)
	@$(MAKE) --no-print-directory BUILD=$(AREA_BASE800) THREADS=$(GRADE_THREADS) DESIGN=$(ECO1_DESIGN) \
		FUNC_SDC=$(GRADE_SRC)/constraints/func.sdc synth
	@$(GRADE_MAKE) synth
	@python3 scripts/area_inventory.py --core $(AREA_CORE_UM2) --macros $(AREA_MACROS_UM2) --report $(AREA_INVENTORY) \
		'1.0=$(SYNTH_DIR)' '1.1 at 800 ps=$(AREA_BASE800)/synth' $(AREA_REFERENCES) 'grade=$(GRADE_BUILD)/synth'

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

early: $(PLACED_DB)
	$(SIGNOFF_RUN) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# The whole sign-off of one configuration, then the project's own checks of
# what it does not measure. Every step runs, and the target fails if any of
# them failed. SIGNOFF_ARGS passes more options to the run, such as --record.
# The own checks run one at a time (-j1), since some cases read what the
# check before them wrote, while the releases themselves run side by side.
SIGNOFF_ARGS  ?=
LEVEL_PROOFS  ?= equiv
LEVEL_CHECKS  ?=

.PHONY: level_signoff release_signoff

level_signoff: final handoff $(LEVEL_PROOFS) check_floorplan
	@status=0; \
	$(SIGNOFF_RUN) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory --keep-going -j1 measure check_clock scan_check xcheck check_handoff report_exceptions \
		report_exceptions_case report_paths $(LEVEL_CHECKS) || status=1; \
	exit $$status

# Releases 1.0, 1.1 and 1.3 side by side in one make, which builds the
# layouts that they share once. They are no part of make signoff, and the
# checks that compare 1.3 with 1.1 follow them.
release_signoff: $(PNR_DIR)/3_pins.odb
	@$(MAKE) --no-print-directory --keep-going -j3 level_signoff eco1_signoff eco2_signoff
	@$(MAKE) --no-print-directory --keep-going -j1 eco2_models_against_eco1 eco2_models_against_eco1_case eco2_timing_table

# Releases 1.7 and 1.8 side by side, each at its pinned thread count,
# beside release 1.0's layout and hand-off views, whose abstract and pin
# order both must keep. Both copy 1.0's pins, so all three wait for them.
signoff: $(PNR_DIR)/3_pins.odb
	@status=0; \
	$(MAKE) --no-print-directory --keep-going -j3 handoff r15_signoff grade_signoff || status=1; \
	$(MAKE) --no-print-directory --keep-going -j1 r15_frozen_checks grade_frozen_checks extra_gates || status=1; \
	exit $$status

# Clock skew and insertion of the final layout at SS and FF
check_clock: $(FINAL_DB)
	$(call measure_layout,clock,flow/clock_report.tcl,LAYOUT=$(FINAL_DEF))

# The check must fail when its skew bound is cut to 1 ps.
check_clock_case: $(FINAL_DB)
	@mkdir -p $(CASE_DIR)
	$(call expect_failure,clock,tests/cases/tight_clock_skew.tcl,LAYOUT=$(FINAL_DEF))

# The continuous integration run: every step is tried, and a step whose
# input failed is left out. The bench checks of releases 1.7 and 1.8 run
# beside each other and beside their flows through placement and checks,
# which one make each runs in order, and beside the traced runs and their
# failing cases. The routed layouts are left to make signoff.
ci:
	$(MAKE) --no-print-directory --keep-going -j6 versions grade_ci_bench r15_ci_bench grade_ci_flow r15_ci_flow ci_traces

.PHONY: ci_bench grade_ci_bench grade_ci_flow ci_traces

ci_traces: reset_hold_case trace_compare trace_compare_case loop_trace loop_trace_case commit_landing \
	ready_lag_case crossing_case release_case trace_compare_r15 trace_compare_grade trace_compare_grade_case

ci_bench:
	$(SIGNOFF_RUN) --only lock,design,bench --out $(BUILD)/signoff/ci_bench

# The grade's mutants are the longest step, so they take more jobs than a
# flow step. A mutant's verdict does not depend on how many run at once.
GRADE_CI_JOBS := 6

grade_ci_bench: $(GRADE_DESIGN)
	$(SIGNOFF) run $(GRADE_CONFIG) -D build=$(GRADE_BUILD) -j $(GRADE_CI_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(GRADE_BUILD)/signoff/bench

grade_ci_flow: $(GRADE_DESIGN) $(PNR_DIR)/3_pins.odb
	@$(GRADE_MAKE) -j1 --keep-going early equiv check_floorplan check_floorplan_case check_floorplan_gate_case check_utilization \
		check_utilization_case scan_check scan_check_case xcheck xcheck_case

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

FORCE:
