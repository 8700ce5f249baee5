BUILD := build
THREADS ?= 4
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export PLATFORM_DIR SRAM_DIR THREADS
export FLOW_DIR := flow
export TMPDIR := /tmp

# testbench, for make sim
BENCH_TOP := brr_tb
BENCH_FILES := tb/brr_tb.sv

json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))

# synthesis settings
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export ABC_PERIOD_PS := 9523
export CLOCK_GATE_MIN_FLOPS := 4
export SCAN_ENABLE := scan_en

# placement settings
export PLACE_DENSITY := 0.60
export PLACE_TIMING := -timing_driven

# a stamp is rewritten only when the hash of its inputs or settings changes, so stages
# follow content and not dates
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

openroad = mkdir -p $(@D)/logs && $(2) openroad -no_init -no_splash -exit $(FLOW_DIR)/$(1).tcl > $(@D)/logs/$(1).log 2>&1 \
	|| { tail -20 $(@D)/logs/$(1).log; exit 1; }

.PHONY: beam-synth beam-floorplan beam-pdn beam-place beam-route-estimate beam-image top-synth clean-beam clean-top
FORCE:

# partition brr_beam
BEAM := $(BUILD)/beam
beam_rtl = $(call json_list,designs/brr_beam.json,files)
beam_macros := RM_IHPSG13_2P_1024x32_c2_bm_bist
beam_vars = DESIGN=brr_beam LEVEL=beam LEVEL_DIR=$(BEAM) MACROS="$(beam_macros)" \
	SDC_FILE=constraints/brr_beam_func.sdc DIE_AREA="0 0 1460 1780"

beam-synth: $(BEAM)/1_synth.v
beam-floorplan: $(BEAM)/2_floorplan.odb
beam-pdn: $(BEAM)/3_pdn.odb
beam-place: $(BEAM)/4_place.odb
beam-route-estimate: $(BEAM)/5_global_route.odb
beam-image: $(BEAM)/place.png

$(BEAM)/synth.sha256: designs/brr_beam.json $(beam_rtl) flow/synth.tcl flow/abc_delay.script FORCE
	$(call stamp,$(DONT_USE_CELLS) $(ABC_PERIOD_PS) $(CLOCK_GATE_MIN_FLOPS))

$(BEAM)/1_synth.v: $(BEAM)/synth.sha256
	@mkdir -p $(@D)/logs
	$(beam_vars) OUT_DIR=$(BEAM) RTL_FILES="$(beam_rtl)" BLOCKS="" \
		yosys -c $(FLOW_DIR)/synth.tcl > $(@D)/logs/synth.log 2>&1 || { tail -20 $(@D)/logs/synth.log; exit 1; }

$(BEAM)/floorplan.sha256: flow/floorplan.tcl flow/libraries.tcl flow/constraints.tcl flow/beam_macros.tcl \
		flow/beam_pins.tcl flow/scan_swap.tcl constraints/brr_beam_func.sdc FORCE
	$(call stamp,)

$(BEAM)/2_floorplan.odb: $(BEAM)/1_synth.v $(BEAM)/floorplan.sha256
	$(call openroad,floorplan,$(beam_vars))

$(BEAM)/pdn.sha256: flow/pdn.tcl flow/libraries.tcl FORCE
	$(call stamp,)

$(BEAM)/3_pdn.odb: $(BEAM)/2_floorplan.odb $(BEAM)/pdn.sha256
	$(call openroad,pdn,$(beam_vars))

$(BEAM)/place.sha256: flow/place.tcl flow/scan_stitch.tcl flow/reports.tcl flow/libraries.tcl \
		flow/constraints.tcl constraints/brr_beam_func.sdc FORCE
	$(call stamp,$(PLACE_DENSITY) $(PLACE_TIMING))

$(BEAM)/4_place.odb: $(BEAM)/3_pdn.odb $(BEAM)/place.sha256
	$(call openroad,place,$(beam_vars) STAGE=place)

$(BEAM)/global_route.sha256: flow/global_route.tcl flow/reports.tcl FORCE
	$(call stamp,)

$(BEAM)/5_global_route.odb: $(BEAM)/4_place.odb $(BEAM)/global_route.sha256
	$(call openroad,global_route,$(beam_vars) STAGE=global_route)

$(BEAM)/image.sha256: flow/image.tcl flow/image.py FORCE
	$(call stamp,)

$(BEAM)/place.png: $(BEAM)/4_place.odb $(BEAM)/image.sha256
	$(call openroad,image,$(beam_vars) IMAGE_DB=4_place.odb)
	klayout -zz -r $(FLOW_DIR)/image.py -rd boxes=$(BEAM)/image.txt -rd png=$@ -rd width=500 \
		> $(@D)/logs/image_klayout.log 2>&1

clean-beam:
	rm -rf $(BEAM)

# top level, with the partition as a hardened block
TOP := $(BUILD)/top
top_rtl = $(call json_list,designs/brr_top.json,files)
top_macros := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
top_vars = DESIGN=brr_top LEVEL=top LEVEL_DIR=$(TOP) MACROS="$(top_macros)" SDC_FILE=constraints/brr_top_func.sdc

top-synth: $(TOP)/1_synth.v

$(TOP)/synth.sha256: designs/brr_top.json $(top_rtl) flow/synth.tcl flow/abc_delay.script FORCE
	$(call stamp,$(DONT_USE_CELLS) $(ABC_PERIOD_PS) $(CLOCK_GATE_MIN_FLOPS))

$(TOP)/1_synth.v: $(TOP)/synth.sha256
	@mkdir -p $(@D)/logs
	$(top_vars) OUT_DIR=$(TOP) RTL_FILES="$(top_rtl)" BLOCKS=brr_beam \
		yosys -c $(FLOW_DIR)/synth.tcl > $(@D)/logs/synth.log 2>&1 || { tail -20 $(@D)/logs/synth.log; exit 1; }

clean-top:
	rm -rf $(TOP)
