PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
BUILD ?= build
THREADS := 4
SIGNOFF_CORES ?= 8
CLOCK_PERIOD_PS := 1122
SYNTH_VT ?= LVT RVT SLVT
PYTHON ?= python3
PLACE_REPAIR_TIMING ?= 0
ROUTE_THREADS ?= 8
# The detailed route of each level runs at a pinned thread count, since the
# router's result depends on it. The top's route is the longest stage of the
# build and runs alone, so it takes twelve of the fifteen cores.
ROUTE_THREADS_dve_engine ?= $(ROUTE_THREADS)
ROUTE_THREADS_dve ?= 12
# Extra cost in um of a scan link between two clock branches (flow/scan.tcl,
# CHAIN ORDER). Off at both levels in the released flow; the trial of 2 um
# at the top is in runs/scan-branch.rst.
SCAN_BRANCH_PENALTY_dve_engine ?= 0
SCAN_BRANCH_PENALTY_dve ?= 0
CTS_SOURCE ?= 3_scan
ENGINE_VIEW_SOURCE ?= 6_final

export PLATFORM_DIR
export LIB_CACHE := $(abspath $(BUILD))/lib
export CLOCK_PERIOD_PS
export SYNTH_VT
export TMPDIR := /tmp

OPENROAD := openroad -no_init -threads $(THREADS) -exit
YOSYS := yosys -c

ENGINE_RTL := rtl/dve_sync.sv rtl/dve_clock_gate.sv rtl/sram_128x64.sv $(sort $(wildcard rtl/eng_*.sv)) rtl/dve_engine.sv
TOP_RTL := $(sort $(wildcard rtl/*.sv))
COMMON_TCL := flow/common.tcl

MACRO_LIB := $(BUILD)/views/fakeregfile_128x64_runtime.lib
export MACRO_LIB_SLOW := $(abspath $(MACRO_LIB))
export MACRO_LIB_FAST := $(abspath $(MACRO_LIB))

ENGINE := $(BUILD)/dve_engine
ENGINE_LANES1 := $(BUILD)/dve_engine_lanes1
TOP := $(BUILD)/dve
ENGINE_SDC := constraints/dve_engine_func.sdc constraints/dve_engine_common.tcl
TOP_SDC := constraints/dve_func.sdc constraints/dve_common.tcl

.PHONY: all synth engine-synth engine-lanes1 top-synth engine-place engine-abstract top-place \
	engine-cts engine-grt engine-route engine-gds top-cts top-grt top-route top-gds \
	top-cts-stage top-grt-stage top-route-stage top-gds-stage \
	ci-flow ci-chains ci check-floorplan images clean engine-scan top-scan scan-check scan-distance four-state check-targets FORCE
.DELETE_ON_ERROR:

all: engine-place top-place

# CONTENT HASHES
# A stage reruns when the hash of its inputs' content changes, not their dates.
# Each .hash file is rewritten only when the hash differs.
define content_hash
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# LIBRARIES
# ABC reads no compressed Liberty, so the kit's files are unzipped at run time.
$(BUILD)/lib/.unzipped:
	@mkdir -p $(@D)
	for file in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SFT][SFT]_nldm_2*.lib*; do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) zcat $$file > $(@D)/$$name ;; *) cp $$file $(@D)/$$name ;; esac; \
	done
	touch $@

$(MACRO_LIB): scripts/sram_lib.py
	$(PYTHON) scripts/sram_lib.py $@

# SYNTHESIS
define synth_stage
$(1)/synth.hash: $(2) flow/synth.tcl $(COMMON_TCL) $(MACRO_LIB) FORCE
	$$(call content_hash,$(3) $(4) $(SYNTH_VT))

$(1)/1_synth.v: $(1)/synth.hash $(BUILD)/lib/.unzipped
	@mkdir -p $(1)
	DESIGN=$(3) OUT_DIR=$(abspath $(1)) RTL_FILES="$(2)" BLACKBOX_MODULES="$(5)" LANES=$(4) \
	  $(YOSYS) flow/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@cat $(1)/synth_cells.txt
endef

$(eval $(call synth_stage,$(ENGINE),$(ENGINE_RTL),dve_engine,,))
$(eval $(call synth_stage,$(ENGINE_LANES1),$(ENGINE_RTL),dve_engine,1,))
$(eval $(call synth_stage,$(TOP),$(TOP_RTL),dve,,dve_engine))

engine-synth: $(ENGINE)/1_synth.v
engine-lanes1: $(ENGINE_LANES1)/1_synth.v
top-synth: $(TOP)/1_synth.v
synth: engine-synth engine-lanes1 top-synth
	@{ echo "LANES=2 $$(cat $(ENGINE)/synth_cells.txt)"; echo "LANES=1 $$(cat $(ENGINE_LANES1)/synth_cells.txt)"; \
	  cat $(TOP)/synth_cells.txt; } > $(BUILD)/synth_counts.txt
	@echo "LANES=2: $$(cat $(ENGINE)/synth_cells.txt)"
	@echo "LANES=1: $$(cat $(ENGINE_LANES1)/synth_cells.txt)"
	@echo "top:     $$(cat $(TOP)/synth_cells.txt)"

# FLOORPLAN, POWER GRID AND PLACEMENT
define physical_stages
$(1)/floorplan.hash: $(1)/1_synth.v flow/floorplan.tcl $(COMMON_TCL) $(4) FORCE
	$$(call content_hash,$(2))

$(1)/2_1_floorplan.odb: $(1)/floorplan.hash
	DESIGN=$(2) OUT_DIR=$(abspath $(1)) \
	  $(OPENROAD) flow/floorplan.tcl > $(1)/floorplan.log 2>&1 || { tail -20 $(1)/floorplan.log; exit 1; }
	@grep -E "outline|utilization" $(1)/floorplan.log

$(1)/pdn.hash: $(1)/2_1_floorplan.odb flow/pdn.tcl $(COMMON_TCL) FORCE
	$$(call content_hash,$(2))

$(1)/2_2_pdn.odb: $(1)/pdn.hash
	DESIGN=$(2) OUT_DIR=$(abspath $(1)) \
	  $(OPENROAD) flow/pdn.tcl > $(1)/pdn.log 2>&1 || { tail -20 $(1)/pdn.log; exit 1; }
	@if grep -E "\[(ERROR|WARNING) PDN-" $(1)/pdn.log; then echo "power grid incomplete"; exit 1; fi

$(1)/place.hash: $(1)/2_2_pdn.odb flow/place.tcl $(COMMON_TCL) $(3) FORCE
	$$(call content_hash,$(2) $(6) $(PLACE_REPAIR_TIMING)$(if $(7), $(7)))

$(1)/3_place.odb: $(1)/place.hash
	DESIGN=$(2) OUT_DIR=$(abspath $(1)) SDC_FILE=$(firstword $(3)) STRICT_CHECKS=$(6) \
	  PLACE_REPAIR_TIMING=$(PLACE_REPAIR_TIMING) $(7) \
	  $(OPENROAD) flow/place.tcl > $(1)/place.log 2>&1 || { tail -30 $(1)/place.log; exit 1; }
	@cat $(1)/place_summary.txt

$(1)/scan.hash: $(1)/3_place.odb flow/scan.tcl $(COMMON_TCL) $(3) $(4) FORCE
	$$(call content_hash,$(2) $(SCAN_BRANCH_PENALTY_$(2)))

$(1)/3_scan.odb: $(1)/scan.hash
	DESIGN=$(2) OUT_DIR=$(abspath $(1)) SDC_FILE=$(firstword $(3)) SCAN_BRANCH_PENALTY=$(SCAN_BRANCH_PENALTY_$(2)) \
	  $(OPENROAD) flow/scan.tcl > $(1)/scan.log 2>&1 || { tail -30 $(1)/scan.log; exit 1; }
	@cat $(1)/scan_summary.txt

$(1)/3_place.png: $(1)/3_place.odb scripts/layout_image.py
	$(PYTHON) scripts/layout_image.py $(1)/3_place.def $$@ $(CELL_LEFS) $(5)
endef

CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(eval $(call physical_stages,$(ENGINE),dve_engine,$(ENGINE_SDC),$(MACRO_LIB),$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef,1))
$(eval $(call physical_stages,$(TOP),dve,$(TOP_SDC),$(ENGINE)/dve_engine.lef $(ENGINE)/dve_engine_slow.lib,$(ENGINE)/dve_engine.lef,0,PLACE_FREE_PORTS=test_mode PLACE_SPLIT_TIES=1))

# ENGINE VIEWS
# Each corner is written in a session of its own. ENGINE_VIEW_SOURCE picks the
# engine database: 6_final (with its SPEF), the default, for the top that is
# routed, or 3_place for an early top. The default was 3_place until a make
# of a top target without ENGINE_VIEW_SOURCE=6_final rewrote the views from
# the placed engine and so set the whole routed top to run again.
ENGINE_VIEW_INPUTS := $(ENGINE)/$(ENGINE_VIEW_SOURCE).odb $(if $(filter 6_final,$(ENGINE_VIEW_SOURCE)),$(ENGINE)/6_final.spef)

$(ENGINE)/abstract.hash: $(ENGINE_VIEW_INPUTS) flow/abstract.tcl $(COMMON_TCL) $(ENGINE_SDC) FORCE
	$(call content_hash,dve_engine $(ENGINE_VIEW_SOURCE))

define engine_view
$(ENGINE)/dve_engine_$(1).lib $(2) &: $(ENGINE)/abstract.hash
	DESIGN=dve_engine OUT_DIR=$(abspath $(ENGINE)) SDC_FILE=$(firstword $(ENGINE_SDC)) CORNER=$(1) \
	  VIEW_SOURCE=$(ENGINE_VIEW_SOURCE) \
	  $(OPENROAD) flow/abstract.tcl > $(ENGINE)/abstract_$(1).log 2>&1 || { tail -20 $(ENGINE)/abstract_$(1).log; exit 1; }
endef

$(eval $(call engine_view,slow,$(ENGINE)/dve_engine.lef))
$(eval $(call engine_view,fast,))
$(eval $(call engine_view,typical,))

engine-place: $(ENGINE)/3_place.odb $(ENGINE)/3_place.png
engine-abstract: $(ENGINE)/dve_engine.lef $(ENGINE)/dve_engine_slow.lib $(ENGINE)/dve_engine_fast.lib $(ENGINE)/dve_engine_typical.lib
top-place: engine-abstract $(TOP)/3_place.odb $(TOP)/3_place.png
images: $(ENGINE)/3_place.png $(TOP)/3_place.png

# CLOCK TREE, ROUTING AND FINISH
# CTS_SOURCE names the placed database that the tree starts from: 3_scan,
# with the chains stitched, or 3_place for a run without them. The seventh
# argument is the level's own clock plan (flow/cts.tcl, CLOCK PLAN), if it
# has one.
# ECO
# A level that names it repairs on its routed wires before the finishing
# stage (flow/eco.tcl), which then starts from 5_3_eco.odb. TOP_ECO=eco and
# ENGINE_ECO=eco name it for the top and the engine. The top runs its first
# round, which repairs hold and the slew of routed wires (runs/top-eco.rst);
# the engine, signed off as routed, runs none.
# ECO_HOLD_MARGIN_<level> sets its hold margin in ps. The stage routes the
# whole level again at the level's pinned thread count: 25 minutes on the
# engine at six threads (runs/eco.rst), 81 minutes on the top at twelve.
# ECO_CLOCK_LEAVES_<level>=1 adds a second round of the same script on the
# first round's routed and extracted result (5_4_eco.odb), which mends the
# clock leaves and balances the port registers before it repairs.
TOP_ECO ?= eco
ENGINE_ECO ?=
ECO_HOLD_MARGIN_dve_engine ?= 10
ECO_HOLD_MARGIN_dve ?= 5
# Setup margin in ps, slew and capacitance margins in percent (flow/eco.tcl).
ECO_SETUP_MARGIN_dve_engine ?= 5
ECO_SETUP_MARGIN_dve ?= 10
ECO_SLEW_MARGIN_dve_engine ?= 0
ECO_SLEW_MARGIN_dve ?= 20
ECO_CAP_MARGIN_dve_engine ?= 0
ECO_CAP_MARGIN_dve ?= 10
ECO_MARGINS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_$(1)) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN_$(1)) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN_$(1))
ECO_CLOCK_LEAVES_dve_engine ?= 0
ECO_CLOCK_LEAVES_dve ?= 0
define eco_stage
$(1)/eco.hash: $(1)/5_2_route.odb flow/eco.tcl flow/extract.tcl $(COMMON_TCL) $(3) $(4) $(5) FORCE
	$$(call content_hash,$(2) $(ROUTE_THREADS_$(2)) $(ECO_HOLD_MARGIN_$(2)) 0 $$(call ECO_MARGINS,$(2)))

$(1)/5_3_eco.odb: $(1)/eco.hash
	DESIGN=$(2) OUT_DIR=$(abspath $(1)) INPUT_ODB=$(abspath $(1))/5_2_route.odb SPEF_FILE=$(abspath $(1))/eco_before.spef \
	  $(OPENROAD) flow/extract.tcl > $(1)/eco_extract.log 2>&1 || { tail -30 $(1)/eco_extract.log; exit 1; }
	DESIGN=$(2) OUT_DIR=$(abspath $(1)) SDC_FILE=$(firstword $(3)) ROUTE_THREADS=$(ROUTE_THREADS_$(2)) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(2)) $$(call ECO_MARGINS,$(2)) CLOCK_PLAN=$(if $(5),$(abspath $(5))) ECO_CLOCK_LEAVES=0 \
	  ECO_INPUT=5_2_route ECO_OUTPUT=5_3_eco ECO_STAGE=eco SPEF_FILE=$(abspath $(1))/eco_before.spef \
	  openroad -no_init -threads $(ROUTE_THREADS_$(2)) -exit flow/eco.tcl > $(1)/eco.log 2>&1 || { tail -30 $(1)/eco.log; exit 1; }
	@cat $(1)/eco_summary.txt
endef

finish_input = $(if $(1),$(if $(filter 1,$(2)),5_4_eco,5_3_eco),5_2_route)
FINISH_INPUT_dve_engine = $(call finish_input,$(ENGINE_ECO),$(ECO_CLOCK_LEAVES_dve_engine))
FINISH_INPUT_dve = $(call finish_input,$(TOP_ECO),$(ECO_CLOCK_LEAVES_dve))

define eco_round_stage
$(1)/eco2.hash: $(1)/5_3_eco.odb flow/eco.tcl flow/extract.tcl $(COMMON_TCL) $(3) $(4) $(5) FORCE
	$$(call content_hash,$(2) $(ROUTE_THREADS_$(2)) $(ECO_HOLD_MARGIN_$(2)) $$(call ECO_MARGINS,$(2)))

$(1)/5_4_eco.odb: $(1)/eco2.hash
	DESIGN=$(2) OUT_DIR=$(abspath $(1)) INPUT_ODB=$(abspath $(1))/5_3_eco.odb SPEF_FILE=$(abspath $(1))/eco2_before.spef \
	  $(OPENROAD) flow/extract.tcl > $(1)/eco2_extract.log 2>&1 || { tail -30 $(1)/eco2_extract.log; exit 1; }
	DESIGN=$(2) OUT_DIR=$(abspath $(1)) SDC_FILE=$(firstword $(3)) ROUTE_THREADS=$(ROUTE_THREADS_$(2)) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(2)) $$(call ECO_MARGINS,$(2)) CLOCK_PLAN=$(if $(5),$(abspath $(5))) ECO_CLOCK_LEAVES=1 \
	  ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco ECO_STAGE=eco2 SPEF_FILE=$(abspath $(1))/eco2_before.spef \
	  openroad -no_init -threads $(ROUTE_THREADS_$(2)) -exit flow/eco.tcl > $(1)/eco2.log 2>&1 || { tail -30 $(1)/eco2.log; exit 1; }
	@cat $(1)/eco2_summary.txt
endef

define backend_stages
$(1)/cts.hash: $(1)/$(CTS_SOURCE).odb flow/cts.tcl flow/cts_place.tcl flow/hold.tcl $(COMMON_TCL) $(3) $(4) $(7) FORCE
	$$(call content_hash,$(2) $(CTS_SOURCE))

$(1)/4_cts.odb: $(1)/cts.hash
	DESIGN=$(2) OUT_DIR=$(abspath $(1)) SDC_FILE=$(firstword $(3)) INPUT_ODB=$(abspath $(1))/$(CTS_SOURCE).odb \
	  CLOCK_PLAN=$(if $(7),$(abspath $(7))) \
	  $(OPENROAD) flow/cts.tcl > $(1)/cts.log 2>&1 || { tail -30 $(1)/cts.log; exit 1; }
	DESIGN=$(2) OUT_DIR=$(abspath $(1)) SDC_FILE=$(firstword $(3)) \
	  $(OPENROAD) flow/cts_place.tcl > $(1)/cts_place.log 2>&1 || { tail -30 $(1)/cts_place.log; exit 1; }
	@cat $(1)/cts_summary.txt

$(1)/grt.hash: $(1)/4_cts.odb flow/route.tcl flow/hold.tcl $(COMMON_TCL) $(3) $(4) $(7) FORCE
	$$(call content_hash,$(2))

$(1)/5_1_grt.odb: $(1)/grt.hash
	DESIGN=$(2) OUT_DIR=$(abspath $(1)) SDC_FILE=$(firstword $(3)) ROUTE_STEP=global \
	  CLOCK_PLAN=$(if $(7),$(abspath $(7))) \
	  $(OPENROAD) flow/route.tcl > $(1)/grt.log 2>&1 || { tail -30 $(1)/grt.log; exit 1; }
	@cat $(1)/grt_summary.txt

$(1)/route.hash: $(1)/5_1_grt.odb flow/route.tcl $(COMMON_TCL) FORCE
	$$(call content_hash,$(2) $(ROUTE_THREADS_$(2)))

$(1)/5_2_route.odb: $(1)/route.hash
	DESIGN=$(2) OUT_DIR=$(abspath $(1)) ROUTE_STEP=detailed ROUTE_THREADS=$(ROUTE_THREADS_$(2)) \
	  openroad -no_init -threads $(ROUTE_THREADS_$(2)) -exit flow/route.tcl > $(1)/route.log 2>&1 || { tail -30 $(1)/route.log; exit 1; }
	@cat $(1)/route_summary.txt

$(if $(8),$$(eval $$(call eco_stage,$(1),$(2),$(3),$(4),$(7))))
$(if $(and $(8),$(filter 1,$(ECO_CLOCK_LEAVES_$(2)))),$$(eval $$(call eco_round_stage,$(1),$(2),$(3),$(4),$(7))))

$(1)/finish.hash: $(1)/$(FINISH_INPUT_$(2)).odb flow/finish.tcl $(COMMON_TCL) $(3) $(4) FORCE
	$$(call content_hash,$(2))

$(1)/6_final.odb $(1)/6_final.def $(1)/6_final.v $(1)/6_final.spef &: $(1)/finish.hash
	DESIGN=$(2) OUT_DIR=$(abspath $(1)) SDC_FILE=$(firstword $(3)) FINISH_INPUT=$(FINISH_INPUT_$(2)) \
	  $(OPENROAD) flow/finish.tcl > $(1)/finish.log 2>&1 || { tail -30 $(1)/finish.log; exit 1; }
	@cat $(1)/final_summary.txt

$(1)/6_final.gds $(1)/6_final.png &: $(1)/6_final.def scripts/def_to_gds.py $(5)
	$(KLAYOUT_PYTHON) scripts/def_to_gds.py --def $(1)/6_final.def --design $(2) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(6) \
	  --gds $(CELL_GDS) --block-gds $(5) --allow-empty 'fake.*' \
	  --out $(1)/6_final.gds --image $(1)/6_final.png > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
endef

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(eval $(call backend_stages,$(ENGINE),dve_engine,$(ENGINE_SDC),$(MACRO_LIB),,$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef,,$(ENGINE_ECO)))
$(eval $(call backend_stages,$(TOP),dve,$(TOP_SDC),$(ENGINE)/dve_engine_slow.lib $(ENGINE)/dve_engine_fast.lib,$(ENGINE)/6_final.gds,$(ENGINE)/dve_engine.lef,flow/clock_top.tcl,$(TOP_ECO)))

engine-cts: $(ENGINE)/4_cts.odb
engine-grt: $(ENGINE)/5_1_grt.odb
engine-route: $(ENGINE)/5_2_route.odb
engine-gds: $(ENGINE)/6_final.gds

# The top is routed against the routed engine's views.
top-cts top-grt top-route top-gds:
	$(MAKE) ENGINE_VIEW_SOURCE=6_final $@-stage

top-cts-stage: engine-abstract $(TOP)/4_cts.odb
top-grt-stage: engine-abstract $(TOP)/5_1_grt.odb
top-route-stage: engine-abstract $(TOP)/5_2_route.odb
top-gds-stage: engine-abstract $(TOP)/6_final.gds

# SCAN AND OWN CHECKS
engine-scan: $(ENGINE)/3_scan.odb
top-scan: engine-abstract $(TOP)/3_scan.odb

scan-check: $(ENGINE)/3_scan.odb $(TOP)/3_scan.odb
	openroad -python -no_init -exit scripts/check_scan.py balance --engine $(ENGINE)/3_scan.odb --top $(TOP)/3_scan.odb
	$(PYTHON) scripts/scan_shift_sim.py --engine $(ENGINE)/3_scan.odb --work $(BUILD)/scan_sim/dve_engine
	$(PYTHON) scripts/scan_shift_sim.py --engine $(ENGINE)/3_scan.odb --top $(TOP)/3_scan.odb --work $(BUILD)/scan_sim/dve

# The distance of the placed chains, kept apart from scan-check so that a
# pending row for it excuses nothing else.
scan-distance: $(ENGINE)/3_scan.odb $(TOP)/3_scan.odb
	openroad -python -no_init -exit scripts/check_scan.py distance --engine $(ENGINE)/3_scan.odb --top $(TOP)/3_scan.odb

# TCK is held low in one run and high in the other through trst_n.
four-state:
	TCK_LEVEL=0 scripts/four_state.sh rtl $(BUILD)/four_state/tck_low
	TCK_LEVEL=1 scripts/four_state.sh rtl $(BUILD)/four_state/tck_high

check-targets: $(ENGINE)/3_place.def $(TOP)/3_place.def
	$(PYTHON) scripts/check_targets.py --build $(BUILD) --stage 3_place

# OWN CHECKS ON THE ROUTED LEVELS
# The routed files are read where they stand and never rebuilt from here, so
# a level that is not routed yet fails its checks. ROUTED_ENGINE and
# ROUTED_TOP name the folders that hold each level's 6_final files, and
# SIGNOFF_OUT the sign-off runs' --out folders.
ROUTED_ENGINE ?= $(ENGINE)
ROUTED_TOP ?= $(TOP)
SIGNOFF_OUT ?= $(BUILD)/signoff
CHECKS ?= $(BUILD)/checks
SCAN_ENGINE_DB ?= $(ENGINE)/3_scan.odb

.PHONY: flat-timing clock-report check-targets-final scan-check-final hold-report own-check-failures scan-enable-delay

flat-timing: $(MACRO_LIB) $(BUILD)/lib/.unzipped
	$(PYTHON) scripts/flat_timing.py timing --top $(ROUTED_TOP)/6_final.v --top-spef $(ROUTED_TOP)/6_final.spef \
	  --engine $(ROUTED_ENGINE)/6_final.v --engine-spef $(ROUTED_ENGINE)/6_final.spef \
	  --reference $(SIGNOFF_OUT)/dve/report.json --work $(CHECKS)/flat_timing

clock-report: $(MACRO_LIB) $(BUILD)/lib/.unzipped
	$(PYTHON) scripts/flat_timing.py clocks --engine $(ROUTED_ENGINE)/6_final.v \
	  --engine-spef $(ROUTED_ENGINE)/6_final.spef --work $(CHECKS)/clocks/dve_engine
	$(PYTHON) scripts/flat_timing.py clocks --top $(ROUTED_TOP)/6_final.v --top-spef $(ROUTED_TOP)/6_final.spef \
	  --engine-lib '$(ROUTED_ENGINE)/dve_engine_{corner}.lib' --work $(CHECKS)/clocks/dve
	$(PYTHON) scripts/flat_timing.py clocks --top $(ROUTED_TOP)/6_final.v --top-spef $(ROUTED_TOP)/6_final.spef \
	  --engine $(ROUTED_ENGINE)/6_final.v --engine-spef $(ROUTED_ENGINE)/6_final.spef --work $(CHECKS)/clocks/flat

check-targets-final:
	$(PYTHON) scripts/check_targets.py --build $(BUILD) --stage 6_final --signoff $(SIGNOFF_OUT)

# HOLD CELLS
# A report, not a check: the hold cells of each level by the class of the
# ends that they serve. HOLD_STAGES adds the earlier databases of the same
# folders (4_cts 5_1_grt 6_final shows where the cells came in).
# HOLD_ENGINE_SINKS and HOLD_TOP_SINKS name sinks files of clock-report on
# the routed levels (such as $(CHECKS)/clocks/dve_engine/func_fast_sinks.txt),
# which add the latency of each clock-gate branch.
HOLD_STAGES ?= 6_final
HOLD_ENGINE_SINKS ?=
HOLD_TOP_SINKS ?=

hold-report:
	@mkdir -p $(CHECKS)
	openroad -python -no_init -exit scripts/hold_report.py --output $(CHECKS)/hold_report.txt \
	  $(if $(HOLD_ENGINE_SINKS),--clock-sinks $(ROUTED_ENGINE)/6_final.odb=$(HOLD_ENGINE_SINKS)) \
	  $(if $(HOLD_TOP_SINKS),--clock-sinks $(ROUTED_TOP)/6_final.odb=$(HOLD_TOP_SINKS)) \
	  $(foreach level,$(ROUTED_ENGINE) $(ROUTED_TOP),$(foreach stage,$(HOLD_STAGES),$(level)/$(stage).odb))

# SCAN ENABLE SETTLING
# The latest arrival of scan_en at any SE pin of the chip, read flat from the
# routed netlists and parasitics at each corner. The constraints hold scan_en
# by case analysis, so no other run times it.
scan-enable-delay: $(MACRO_LIB) $(BUILD)/lib/.unzipped
	@mkdir -p $(CHECKS)/scan_enable
	@spefs=". $(abspath $(ROUTED_TOP))/6_final.spef"; \
	for engine in w0 w1 w2 w3 e0 e1 e2 e3; do spefs="$$spefs u_engine_$$engine $(abspath $(ROUTED_ENGINE))/6_final.spef"; done; \
	for corner in slow fast; do \
	  DESIGN=dve OUT_DIR=$(abspath $(CHECKS))/scan_enable CORNER=$$corner BLOCK_LIBS= \
	    NETLISTS="$(abspath $(ROUTED_ENGINE))/6_final.v $(abspath $(ROUTED_TOP))/6_final.v" SPEFS="$$spefs" \
	    REPORT_PREFIX=$(abspath $(CHECKS))/scan_enable/$${corner}_ \
	    sta -no_init -exit scripts/scan_enable_delay.tcl > $(CHECKS)/scan_enable/$$corner.log 2>&1; \
	  grep -E "^(SETTLE|READ FAIL|Error)" $(CHECKS)/scan_enable/$$corner.log; \
	  grep -q "^SETTLE DONE" $(CHECKS)/scan_enable/$$corner.log || exit 1; \
	done

# DOCUMENT TABLES
# The tables under doc/tables are written from the routed files and committed.
# RUN_NAME names the run in each table, for example
# make scan-table ROUTED_ENGINE=... ROUTED_TOP=... RUN_NAME="clean rebuild at commit eb286cd".
RUN_NAME ?= run in $(BUILD) at commit $(shell git rev-parse --short HEAD)
ENGINE_REPORT ?= $(SIGNOFF_OUT)/dve_engine/report.json
TOP_REPORT ?= $(SIGNOFF_OUT)/dve/report.json

.PHONY: scan-table integration-tables

scan-table:
	openroad -python -no_init -exit scripts/scan_table.py --engine $(ROUTED_ENGINE)/6_final.odb \
	  --top $(ROUTED_TOP)/6_final.odb --run '$(RUN_NAME)' --output doc/tables/scan_chains.rst

integration-tables:
	openroad -python -no_init -exit scripts/integration_tables.py --engine $(ROUTED_ENGINE)/6_final.odb \
	  --top $(ROUTED_TOP)/6_final.odb --engine-report $(ENGINE_REPORT) --top-report $(TOP_REPORT) \
	  --flat-clocks $(CHECKS)/clocks/flat/clock_report.md --run '$(RUN_NAME)' --output doc/tables

scan-check-final:
	$(PYTHON) scripts/scan_shift_sim.py --engine $(ROUTED_ENGINE)/6_final.odb --work $(CHECKS)/scan_sim/dve_engine
	$(PYTHON) scripts/scan_shift_sim.py --engine $(ROUTED_ENGINE)/6_final.odb --top $(ROUTED_TOP)/6_final.odb \
	  --work $(CHECKS)/scan_sim/dve

# BAD INPUTS
# Each own check must fail on its case from tests/cases with the expected
# message, or the target fails.
define expect_failure
	@mkdir -p $(CHECKS)/failures/$(1)
	@if { $(2); } > $(CHECKS)/failures/$(1).log 2>&1; then echo "NOT DETECTED $(1): the check passed"; exit 1; fi
	@grep -q -F -e '$(3)' $(CHECKS)/failures/$(1).log || { echo "NOT DETECTED $(1): no '$(3)' in $(CHECKS)/failures/$(1).log"; exit 1; }
	@echo "DETECTED $(1): $$(grep -m1 -F -e '$(3)' $(CHECKS)/failures/$(1).log)"
endef

# A four-state or one-lane case is a patch on a copy of the RTL.
patched_rtl = rm -rf $(CHECKS)/failures/$(1)/rtl && cp -r rtl $(CHECKS)/failures/$(1)/rtl && \
  patch -s -d $(CHECKS)/failures/$(1) -p1 < tests/cases/$(1).patch
four_state_case = $(call patched_rtl,$(1)) && scripts/four_state.sh $(CHECKS)/failures/$(1)/rtl $(CHECKS)/failures/$(1)/run
lanes1_case = $(call patched_rtl,$(1)) && scripts/bench_lanes1.sh $(CHECKS)/failures/$(1)/rtl $(CHECKS)/failures/$(1)/run workload

own-check-failures: $(MACRO_LIB) $(BUILD)/lib/.unzipped
	$(call expect_failure,flat_timing_violation,$(PYTHON) scripts/flat_timing.py timing \
	  --engine $(ROUTED_ENGINE)/6_final.v --engine-spef $(ROUTED_ENGINE)/6_final.spef \
	  --reference $(SIGNOFF_OUT)/dve_engine/report.json --constraints tests/cases/flat_timing \
	  --modes func --corners slow --work $(CHECKS)/failures/flat_timing_violation,| func | slow | -)
	$(call expect_failure,flat_timing_unread,$(PYTHON) scripts/flat_timing.py timing \
	  --engine $(ROUTED_ENGINE)/6_final.v --engine-spef $(ROUTED_ENGINE)/6_final.spef \
	  --reference $(SIGNOFF_OUT)/dve_engine/report.json --constraints tests/cases/flat_timing \
	  --modes scan_shift --corners slow --work $(CHECKS)/failures/flat_timing_unread,missing scan_shift SDC)
	$(call expect_failure,clock_report_unclocked,$(PYTHON) scripts/flat_timing.py clocks \
	  --engine $(ROUTED_ENGINE)/6_final.v --engine-spef $(ROUTED_ENGINE)/6_final.spef \
	  --constraints tests/cases/clock_report --corners slow --work $(CHECKS)/failures/clock_report_unclocked,clock ring_clk reaches no register)
	$(call expect_failure,ir_split_over,$(PYTHON) scripts/check_targets.py --build tests/cases/ir_split \
	  --stage 6_final --only ir_split --signoff tests/cases/ir_split,FAIL ir_split VDD)
	$(call expect_failure,routing_layers_over,$(PYTHON) scripts/check_targets.py --build tests/cases/routing_layers \
	  --stage 6_final --only routing_layers,FAIL routing_layers dve: signal wires up to M8)
	$(call expect_failure,scan_input_cut,mkdir -p $(CHECKS)/failures/scan_input_cut/dve_engine && \
	  INPUT_ODB=$(abspath $(SCAN_ENGINE_DB)) OUTPUT_ODB=$(abspath $(CHECKS))/failures/scan_input_cut/dve_engine/3_scan.odb \
	  openroad -no_init -exit tests/cases/scan_input_cut.tcl && \
	  $(PYTHON) scripts/check_targets.py --build $(CHECKS)/failures/scan_input_cut --stage 3_scan --only chain_balance,0 scan successors)
	$(call expect_failure,scan_enable_cut,INPUT_ODB=$(abspath $(SCAN_ENGINE_DB)) \
	  OUTPUT_ODB=$(abspath $(CHECKS))/failures/scan_enable_cut/dve_engine.odb \
	  openroad -no_init -exit tests/cases/scan_enable_cut.tcl && \
	  $(PYTHON) scripts/scan_shift_sim.py --engine $(CHECKS)/failures/scan_enable_cut/dve_engine.odb \
	  --work $(CHECKS)/failures/scan_enable_cut/simulation,SCAN SHIFT FAIL)
	$(call expect_failure,hold_report_clock_load,mkdir -p $(CHECKS)/failures/hold_report_clock_load && \
	  INPUT_ODB=$(abspath $(ROUTED_ENGINE))/6_final.odb \
	  OUTPUT_ODB=$(abspath $(CHECKS))/failures/hold_report_clock_load/6_final.odb \
	  openroad -no_init -exit tests/cases/hold_report_clock_load.tcl && \
	  openroad -python -no_init -exit scripts/hold_report.py --output $(CHECKS)/failures/hold_report_clock_load/report.txt \
	  $(CHECKS)/failures/hold_report_clock_load/6_final.odb,/CLK (SDFHx1_ASAP7_75t_L) is of no known kind)
	$(call expect_failure,hold_report_unread,openroad -python -no_init -exit scripts/hold_report.py \
	  --output $(CHECKS)/failures/hold_report_unread/report.txt $(CHECKS)/failures/hold_report_unread/6_final.odb,HOLD REPORT ERROR: no database)

	$(call expect_failure,scan_table_cut,mkdir -p $(CHECKS)/failures/scan_table_cut && \
	  INPUT_ODB=$(abspath $(ROUTED_ENGINE))/6_final.odb OUTPUT_ODB=$(abspath $(CHECKS))/failures/scan_table_cut/dve_engine.odb \
	  openroad -no_init -exit tests/cases/scan_input_cut.tcl && \
	  openroad -python -no_init -exit scripts/scan_table.py --engine $(CHECKS)/failures/scan_table_cut/dve_engine.odb \
	  --top $(ROUTED_TOP)/6_final.odb --run 'cut engine' --output $(CHECKS)/failures/scan_table_cut/scan_chains.rst,0 scan successors)
	$(call expect_failure,read_back_pins,mkdir -p $(CHECKS)/failures/read_back_pins && \
	  LEVEL=dve CORNER=slow VIEWS=$(abspath tests/cases/read_back) WORK=$(abspath $(CHECKS))/failures/read_back_pins \
	  $(OPENROAD) scripts/read_back.tcl,READBACK FAIL pins differ)
	$(call expect_failure,read_back_gds_top,$(KLAYOUT_PYTHON) scripts/read_back_gds.py --gds $(ROUTED_ENGINE)/6_final.gds \
	  --design dve --tech $(KLAYOUT_TECH),READBACK FAIL top cells)
	$(call expect_failure,four_state_l2_valid_gated,$(call four_state_case,four_state_l2_valid_gated),FOUR STATE ERROR)
	$(call expect_failure,four_state_bist_control_unreset,$(call four_state_case,four_state_bist_control_unreset),FOUR STATE ERROR)
	$(call expect_failure,four_state_tdo_enable_unreset,$(call four_state_case,four_state_tdo_enable_unreset),FOUR STATE ERROR)
	$(call expect_failure,quad_in_lane_select_inverted,$(call lanes1_case,quad_in_lane_select_inverted),BENCH LANES=1 FAIL: test=workload)

# SIGN-OFF
# The whole build stitches the chains ahead of the clock tree and places the
# top against the routed engine's views. Every check then runs even after one
# fails, and the summary at the end sets the exit status. A level passes with
# SIGNOFF PASS or OPEN, and a failing own check counts as open when
# signoff/pending has a row under its target's name.
SIGNOFF_VARS := CTS_SOURCE=3_scan ENGINE_VIEW_SOURCE=6_final
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS := dve_engine dve
SIGNOFF_OWN_CHECKS := scan-check scan-distance four-state bench-lanes1 check-targets scan-check-final check-targets-final flat-timing clock-report
SIGNOFF_STEPS := $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(SIGNOFF_OWN_CHECKS)

# Under make -n nothing has run, so the summary is left out.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

.PHONY: signoff signoff-layout signoff-checks $(addprefix signoff-,$(SIGNOFF_LEVELS))

signoff:
	$(MAKE) $(SIGNOFF_VARS) signoff-layout
	$(MAKE) $(SIGNOFF_VARS) signoff-checks

signoff-layout: $(MACRO_LIB) engine-abstract $(ENGINE)/6_final.gds $(TOP)/6_final.gds top-views

# The top's level check reads the engine's report under build/signoff.
$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%: $(MACRO_LIB)
	rm -f $(BUILD)/signoff/$*/report.json
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$* $(SIGNOFF_FLAGS)

# BUMPS
# The top's IR check feeds each rail at its bumps. signoff/dve.sources.toml
# is written from the routed top by scripts/bump_sources.py and committed,
# and the top's sign-off stops if the committed file no longer matches.
$(TOP)/bump_sources.toml: $(TOP)/6_final.odb scripts/bump_sources.py
	openroad -python -no_init -exit scripts/bump_sources.py --odb $(TOP)/6_final.odb \
	  --source "the routed top's M9 straps" --output $@

.PHONY: bump-sources
bump-sources: $(TOP)/bump_sources.toml
	cp $(TOP)/bump_sources.toml signoff/dve.sources.toml

.PHONY: bump-sources-check
signoff-dve: bump-sources-check
bump-sources-check: $(TOP)/bump_sources.toml
	@cmp -s $(TOP)/bump_sources.toml signoff/dve.sources.toml || \
	  { echo "signoff/dve.sources.toml does not match the routed top: make bump-sources"; exit 1; }

signoff-checks:
	@failed=""; open=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if ! $(MAKE) $$step; then \
	    if grep -q "^$$step[[:space:]]" signoff/pending; then open="$$open $$step"; else failed="$$failed $$step"; fi; \
	  fi; \
	done; \
	if [ -n "$(DRY_RUN)" ]; then exit 0; fi; \
	echo "== summary"; \
	verdicts=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  verdict=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	    $(BUILD)/signoff/$$level/report.json 2> /dev/null || echo "missing"); \
	  echo "$$level: SIGNOFF $$verdict"; \
	  verdicts="$$verdicts $$verdict"; \
	  case "$$verdict $$failed " in PASS*|OPEN*|*" signoff-$$level "*) ;; *) failed="$$failed signoff-$$level" ;; esac; \
	done; \
	for step in $(SIGNOFF_OWN_CHECKS); do \
	  case " $$failed " in *" $$step "*) echo "$$step: FAIL" ;; \
	  *) case " $$open " in *" $$step "*) echo "$$step: OPEN" ;; *) echo "$$step: PASS" ;; esac ;; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; exit 1; fi; \
	if [ -z "$$open" ] && [ -z "$$(echo $$verdicts | tr ' ' '\n' | grep -v '^PASS$$')" ]; then \
	  echo "make signoff: PASS"; \
	else \
	  echo "make signoff: OPEN, not signed off"; \
	fi

# HAND-OFF VIEWS
# build/handoff/LEVEL collects what chip integration takes from each routed
# level. The top's Liberty and LEF are written like the engine's, one corner
# a session, and each mode's SDC is written back from the routed database.
HANDOFF := $(BUILD)/handoff
MODES := func scan_shift scan_capture mbist
VIEW_CORNERS := slow typical fast

$(TOP)/abstract.hash: $(TOP)/6_final.odb $(TOP)/6_final.spef flow/abstract.tcl $(COMMON_TCL) $(TOP_SDC) \
  $(foreach corner,$(VIEW_CORNERS),$(ENGINE)/dve_engine_$(corner).lib) FORCE
	$(call content_hash,dve 6_final)

define top_view
$(TOP)/dve_$(1).lib $(2) &: $(TOP)/abstract.hash
	DESIGN=dve OUT_DIR=$(abspath $(TOP)) SDC_FILE=$(firstword $(TOP_SDC)) CORNER=$(1) VIEW_SOURCE=6_final \
	  $(OPENROAD) flow/abstract.tcl > $(TOP)/abstract_$(1).log 2>&1 || { tail -20 $(TOP)/abstract_$(1).log; exit 1; }
endef

$(eval $(call top_view,slow,$(TOP)/dve.lef))
$(eval $(call top_view,fast,))
$(eval $(call top_view,typical,))

.PHONY: top-views

top-views: $(TOP)/dve.lef $(foreach corner,$(VIEW_CORNERS),$(TOP)/dve_$(corner).lib)

define mode_sdc
$(HANDOFF)/$(2)/$(2)_$(3).sdc: $(1)/6_final.odb $(1)/6_final.spef constraints/$(2)_$(3).sdc $(4) flow/views.tcl $(COMMON_TCL)
	@mkdir -p $$(@D)
	DESIGN=$(2) OUT_DIR=$(abspath $(1)) SDC_FILE=constraints/$(2)_$(3).sdc VIEW_FILE=$$(abspath $$@) \
	  $(OPENROAD) flow/views.tcl > $(1)/views_$(3).log 2>&1 || { tail -20 $(1)/views_$(3).log; exit 1; }
endef

$(foreach mode,$(MODES),$(eval $(call mode_sdc,$(ENGINE),dve_engine,$(mode),constraints/dve_engine_common.tcl)))
$(foreach mode,$(MODES),$(eval $(call mode_sdc,$(TOP),dve,$(mode),constraints/dve_common.tcl $(ENGINE)/dve_engine_slow.lib)))

define handoff_level
handoff-$(2): $(1)/6_final.gds $(1)/$(2).lef $(foreach corner,$(VIEW_CORNERS),$(1)/$(2)_$(corner).lib) \
  $(1)/6_final.v $(1)/6_final.spef $(foreach mode,$(MODES),$(HANDOFF)/$(2)/$(2)_$(mode).sdc)
	cp $(1)/6_final.gds $(HANDOFF)/$(2)/$(2).gds
	cp $(1)/6_final.v $(HANDOFF)/$(2)/$(2).v
	cp $(1)/6_final.spef $(HANDOFF)/$(2)/$(2).spef
	cp $(1)/$(2).lef $(foreach corner,$(VIEW_CORNERS),$(1)/$(2)_$(corner).lib) $(HANDOFF)/$(2)/
	@ls -l $(HANDOFF)/$(2)
endef

$(eval $(call handoff_level,$(ENGINE),dve_engine))
$(eval $(call handoff_level,$(TOP),dve))

.PHONY: handoff handoff-dve_engine handoff-dve

handoff:
	$(MAKE) $(SIGNOFF_VARS) handoff-dve_engine handoff-dve

# HAND-OFF READ-BACK
# Each level's LEF and Liberty are read in OpenROAD, one corner a session:
# the engine's as the top's netlist links them, the top's through a wrapper
# that places it. KLayout reads each GDS. The views are read where they
# stand and never built from here, so missing views fail.
READBACK_ENGINE ?= $(HANDOFF)/dve_engine
READBACK_TOP ?= $(HANDOFF)/dve
READBACK_ENGINE_GDS ?= $(READBACK_ENGINE)/dve_engine.gds
READBACK_TOP_GDS ?= $(READBACK_TOP)/dve.gds
READBACK_TOP_NETLIST ?= $(READBACK_TOP)/dve.v
READBACK_WORK ?= $(CHECKS)/readback
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

define read_back
	LEVEL=$(1) CORNER=$(3) VIEWS=$(abspath $(2)) NETLIST=$(abspath $(READBACK_TOP_NETLIST)) WORK=$(abspath $(READBACK_WORK)) \
	  $(OPENROAD) scripts/read_back.tcl > $(READBACK_WORK)/$(1)_$(3).log 2>&1 || { grep -E "READBACK|rror" $(READBACK_WORK)/$(1)_$(3).log; exit 1; }
	@grep "^READBACK" $(READBACK_WORK)/$(1)_$(3).log

endef

# Each mode's SDC is read on the level's handed-off netlist and SPEF, the
# top's against the engine's handed-off LEF and slow view.
define read_back_sdc
	LEVEL=$(1) MODE=$(3) VIEWS=$(abspath $(2)) ENGINE_VIEWS=$(abspath $(READBACK_ENGINE)) \
	  $(OPENROAD) scripts/read_back_sdc.tcl > $(READBACK_WORK)/$(1)_$(3)_sdc.log 2>&1 || { grep -E "READBACK|rror" $(READBACK_WORK)/$(1)_$(3)_sdc.log; exit 1; }
	@grep "^READBACK" $(READBACK_WORK)/$(1)_$(3)_sdc.log

endef

.PHONY: handoff-readback

handoff-readback: $(BUILD)/lib/.unzipped
	@mkdir -p $(READBACK_WORK)
	$(foreach corner,$(VIEW_CORNERS),$(call read_back,dve_engine,$(READBACK_ENGINE),$(corner))$(call read_back,dve,$(READBACK_TOP),$(corner)))
	$(foreach mode,$(MODES),$(call read_back_sdc,dve_engine,$(READBACK_ENGINE),$(mode))$(call read_back_sdc,dve,$(READBACK_TOP),$(mode)))
	$(KLAYOUT_PYTHON) scripts/read_back_gds.py --gds $(READBACK_ENGINE_GDS) --design dve_engine \
	  --tech $(KLAYOUT_TECH) --layer-names $(KLAYOUT_TECH:.lyt=.lyp) --lef $(READBACK_ENGINE)/dve_engine.lef \
	  --blocks fakeregfile_128x64 > $(READBACK_WORK)/dve_engine_gds.log 2>&1 || { cat $(READBACK_WORK)/dve_engine_gds.log; exit 1; }
	@cat $(READBACK_WORK)/dve_engine_gds.log
	$(KLAYOUT_PYTHON) scripts/read_back_gds.py --gds $(READBACK_TOP_GDS) --design dve \
	  --tech $(KLAYOUT_TECH) --layer-names $(KLAYOUT_TECH:.lyt=.lyp) --lef $(READBACK_TOP)/dve.lef \
	  --blocks dve_engine > $(READBACK_WORK)/dve_gds.log 2>&1 || { cat $(READBACK_WORK)/dve_gds.log; exit 1; }
	@cat $(READBACK_WORK)/dve_gds.log

# ONE-LANE BENCH
# The bench's function runs with the engines at LANES = 1, which the sign-off
# bench can't set.
LANES1_TESTS := workload distance mbist

bench-lanes1:
	scripts/bench_lanes1.sh rtl $(BUILD)/bench_lanes1 $(LANES1_TESTS)

# CONTINUOUS INTEGRATION
check-floorplan: $(ENGINE)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --level engine --def $(ENGINE)/3_place.def \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(CELL_LEFS)

# The engine's chains are stitched in CI as well, then checked for balance
# and shifted through in simulation.
ci-flow: $(ENGINE)/3_place.odb check-floorplan ci-chains

ci-chains: $(ENGINE)/3_scan.odb
	openroad -python -no_init -exit scripts/check_scan.py balance --engine $(ENGINE)/3_scan.odb
	$(PYTHON) scripts/scan_shift_sim.py --engine $(ENGINE)/3_scan.odb --work $(BUILD)/scan_sim/ci_engine

# The function checks of each level, the one-lane bench and the flow run side
# by side, each printing its output when it ends, to keep CI within 20
# minutes. The cores are shared out between them. The planted faults come
# last, because sign-off copies the build folder for them, which the flow is
# still writing until then.
CI_CORES := 6

.PHONY: ci-engine ci-top ci-layout ci-faults ci-faults-engine ci-faults-top bench-lanes1

ci: $(MACRO_LIB)
	$(MAKE) -j 4 --output-sync=target --no-print-directory ci-engine ci-top ci-layout bench-lanes1
	$(MAKE) -j 2 --output-sync=target --no-print-directory ci-faults

ci-engine:
	signoff run signoff/dve_engine.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES)

ci-top:
	signoff run signoff/dve.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES)

ci-faults: ci-faults-engine ci-faults-top

ci-faults-engine:
	signoff run signoff/dve_engine.toml --only faults -j $(CI_CORES) --out $(BUILD)/signoff/faults_dve_engine

ci-faults-top:
	signoff run signoff/dve.toml --only faults -j $(CI_CORES) --out $(BUILD)/signoff/faults_dve

# check-floorplan reads a DEF that only the placement makes, so the flow's
# own targets are made one at a time.
ci-layout:
	$(MAKE) -j 1 ci-flow top-synth
	signoff run signoff/dve_engine.toml --early $(ENGINE)/3_place.odb
	signoff run signoff/dve.toml --early $(TOP)/1_synth.v

clean:
	rm -rf $(ENGINE) $(ENGINE_LANES1) $(TOP)

FORCE:
