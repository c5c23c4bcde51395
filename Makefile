PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
BUILD ?= build
THREADS := 4
SIGNOFF_CORES ?= 8
CLOCK_PERIOD_PS := 1122
SYNTH_VT ?= LVT RVT SLVT
PYTHON ?= python3
PLACE_REPAIR_TIMING ?= 0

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
	ci-flow ci check-floorplan images clean FORCE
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
	$$(call content_hash,$(2) $(6) $(PLACE_REPAIR_TIMING))

$(1)/3_place.odb: $(1)/place.hash
	DESIGN=$(2) OUT_DIR=$(abspath $(1)) SDC_FILE=$(firstword $(3)) STRICT_CHECKS=$(6) \
	  PLACE_REPAIR_TIMING=$(PLACE_REPAIR_TIMING) \
	  $(OPENROAD) flow/place.tcl > $(1)/place.log 2>&1 || { tail -30 $(1)/place.log; exit 1; }
	@cat $(1)/place_summary.txt

$(1)/3_place.png: $(1)/3_place.odb scripts/layout_image.py
	$(PYTHON) scripts/layout_image.py $(1)/3_place.def $$@ $(CELL_LEFS) $(5)
endef

CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(eval $(call physical_stages,$(ENGINE),dve_engine,$(ENGINE_SDC),$(MACRO_LIB),$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef,1))
$(eval $(call physical_stages,$(TOP),dve,$(TOP_SDC),$(ENGINE)/dve_engine.lef $(ENGINE)/dve_engine_slow.lib,$(ENGINE)/dve_engine.lef,0))

# ENGINE VIEWS
# Each corner is written in a session of its own.
$(ENGINE)/abstract.hash: $(ENGINE)/3_place.odb flow/abstract.tcl $(COMMON_TCL) $(ENGINE_SDC) FORCE
	$(call content_hash,dve_engine)

$(ENGINE)/dve_engine_slow.lib $(ENGINE)/dve_engine.lef &: $(ENGINE)/abstract.hash
	DESIGN=dve_engine OUT_DIR=$(abspath $(ENGINE)) SDC_FILE=$(firstword $(ENGINE_SDC)) CORNER=slow \
	  $(OPENROAD) flow/abstract.tcl > $(ENGINE)/abstract_slow.log 2>&1 || { tail -20 $(ENGINE)/abstract_slow.log; exit 1; }

$(ENGINE)/dve_engine_fast.lib: $(ENGINE)/abstract.hash
	DESIGN=dve_engine OUT_DIR=$(abspath $(ENGINE)) SDC_FILE=$(firstword $(ENGINE_SDC)) CORNER=fast \
	  $(OPENROAD) flow/abstract.tcl > $(ENGINE)/abstract_fast.log 2>&1 || { tail -20 $(ENGINE)/abstract_fast.log; exit 1; }

$(ENGINE)/dve_engine_typical.lib: $(ENGINE)/abstract.hash
	DESIGN=dve_engine OUT_DIR=$(abspath $(ENGINE)) SDC_FILE=$(firstword $(ENGINE_SDC)) CORNER=typical \
	  $(OPENROAD) flow/abstract.tcl > $(ENGINE)/abstract_typical.log 2>&1 || { tail -20 $(ENGINE)/abstract_typical.log; exit 1; }

engine-place: $(ENGINE)/3_place.odb $(ENGINE)/3_place.png
engine-abstract: $(ENGINE)/dve_engine.lef $(ENGINE)/dve_engine_slow.lib $(ENGINE)/dve_engine_fast.lib $(ENGINE)/dve_engine_typical.lib
top-place: engine-abstract $(TOP)/3_place.odb $(TOP)/3_place.png
images: $(ENGINE)/3_place.png $(TOP)/3_place.png

# CONTINUOUS INTEGRATION
check-floorplan: $(ENGINE)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --level engine --def $(ENGINE)/3_place.def \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(CELL_LEFS)

ci-flow: $(ENGINE)/3_place.odb check-floorplan

ci: $(MACRO_LIB)
	signoff run signoff/dve_engine.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES)
	signoff run signoff/dve.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES)
	$(MAKE) ci-flow top-synth
	signoff run signoff/dve_engine.toml --early $(ENGINE)/3_place.odb
	signoff run signoff/dve.toml --early $(TOP)/1_synth.v

clean:
	rm -rf $(ENGINE) $(ENGINE_LANES1) $(TOP)

FORCE:
