BUILD := build
THREADS ?= 6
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
export PLACE_MODES := -routability_driven -timing_driven
export PLACE_OPTIONS :=

# a stamp is rewritten only when the hash of its inputs or settings changes, so stages
# follow content and not dates
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

openroad = mkdir -p $(@D)/logs && $(2) openroad -no_init -no_splash -exit $(FLOW_DIR)/$(1).tcl > $(@D)/logs/$(1).log 2>&1 \
	|| { tail -20 $(@D)/logs/$(1).log; exit 1; }

.PHONY: beam-synth beam-floorplan beam-pdn beam-place beam-route-estimate beam-image beam-abstract \
	beam-cts beam-grt beam-route beam-gds beam-signoff \
	top-synth top-floorplan top-pdn top-place top-route-estimate top-image clean-beam clean-top
FORCE:

# partition brr_beam
BEAM := $(BUILD)/beam
beam_rtl = $(call json_list,designs/brr_beam.json,files)
beam_macros := RM_IHPSG13_2P_1024x32_c2_bm_bist
beam_vars = DESIGN=brr_beam LEVEL=beam LEVEL_DIR=$(BEAM) MACROS="$(beam_macros)" BLOCKS="" \
	SDC_FILE=constraints/brr_beam_func.sdc DIE_AREA="0 0 1460 1780" TOP_LAYER=Metal5 \
	SCAN_CHAINS="clk_core clk_smp"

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
	$(beam_vars) OUT_DIR=$(BEAM) RTL_FILES="$(beam_rtl)" KEEP_REGISTERS="" \
		yosys -c $(FLOW_DIR)/synth.tcl > $(@D)/logs/synth.log 2>&1 || { tail -20 $(@D)/logs/synth.log; exit 1; }

$(BEAM)/floorplan.sha256: flow/floorplan.tcl flow/libraries.tcl flow/constraints.tcl flow/beam_macros.tcl \
		flow/beam_pins.tcl flow/scan_swap.tcl constraints/brr_beam_func.sdc FORCE
	$(call stamp,)

$(BEAM)/2_floorplan.odb: $(BEAM)/1_synth.v $(BEAM)/floorplan.sha256
	$(call openroad,floorplan,$(beam_vars))

$(BEAM)/pdn.sha256: flow/pdn.tcl flow/beam_pdn.tcl flow/libraries.tcl FORCE
	$(call stamp,)

$(BEAM)/3_pdn.odb: $(BEAM)/2_floorplan.odb $(BEAM)/pdn.sha256
	$(call openroad,pdn,$(beam_vars))

$(BEAM)/place.sha256: flow/place.tcl flow/scan_stitch.tcl flow/reports.tcl flow/libraries.tcl \
		flow/constraints.tcl constraints/brr_beam_func.sdc FORCE
	$(call stamp,$(PLACE_DENSITY) $(PLACE_MODES) $(PLACE_OPTIONS))

$(BEAM)/4_place.odb: $(BEAM)/3_pdn.odb $(BEAM)/place.sha256
	$(call openroad,place,$(beam_vars) STAGE=place)

$(BEAM)/global_route.sha256: flow/global_route.tcl flow/reports.tcl FORCE
	$(call stamp,)

$(BEAM)/5_global_route.odb: $(BEAM)/4_place.odb $(BEAM)/global_route.sha256
	$(call openroad,global_route,$(beam_vars) STAGE=global_route)

# clock tree settings
export CTS_ROOT_BUFFER := sg13g2_buf_16
export CTS_BUFFERS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE := 8
export CTS_CLUSTER_DIAMETER := 60
export CTS_BUFFER_DISTANCE := 100
# a margin of 0.03 ns left one macro data input 0.12 ns short of its hold time at slow
# after extraction
export HOLD_MARGIN := 0.1

beam-cts: $(BEAM)/5_cts.odb

$(BEAM)/cts.sha256: flow/cts.tcl flow/timing_reports.tcl flow/libraries.tcl flow/constraints.tcl \
		constraints/brr_beam_func.sdc FORCE
	$(call stamp,$(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) \
		$(CTS_BUFFER_DISTANCE) $(HOLD_MARGIN))

$(BEAM)/5_cts.odb: $(BEAM)/4_place.odb $(BEAM)/cts.sha256
	$(call openroad,cts,$(beam_vars) STAGE=cts)

# routing settings
export ANTENNA_CELL := sg13g2_antennanp
export ANTENNA_MARGIN := 20
export FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2
# at 20% two nor2_1 gates that drive north-band port registers through the column channel
# came out at 2.76 ns of slew at slow after extraction, against 2.51
export ROUTE_SLEW_MARGIN := 40
export ROUTE_CAP_MARGIN := 20

beam-grt: $(BEAM)/6_grt.odb
beam-route: $(BEAM)/6_final.odb

$(BEAM)/grt.sha256: flow/route.tcl flow/timing_reports.tcl flow/libraries.tcl flow/constraints.tcl \
		constraints/brr_beam_func.sdc FORCE
	$(call stamp,$(ANTENNA_CELL) $(ANTENNA_MARGIN) $(FILL_CELLS) $(HOLD_MARGIN) $(ROUTE_SLEW_MARGIN) \
		$(ROUTE_CAP_MARGIN))

$(BEAM)/6_grt.odb: $(BEAM)/5_cts.odb $(BEAM)/grt.sha256
	$(call openroad,route,$(beam_vars) STAGE=grt)
	@mv $(@D)/logs/route.log $(@D)/logs/grt.log

$(BEAM)/6_final.odb: $(BEAM)/6_grt.odb $(BEAM)/grt.sha256
	$(call openroad,route,$(beam_vars) STAGE=route)

# GDS from the kit's cell and memory layouts
beam-gds: $(BEAM)/6_final.gds

$(BEAM)/6_final.gds: $(BEAM)/6_final.odb flow/gds.py
	klayout -zz -r $(FLOW_DIR)/gds.py -rd design=brr_beam -rd def_file=$(BEAM)/6_final.def -rd gds=$@ \
		-rd macros="$(beam_macros)" > $(@D)/logs/gds.log 2>&1 || { tail -20 $(@D)/logs/gds.log; exit 1; }

beam-signoff: $(BEAM)/6_final.gds
	signoff run signoff/brr_beam.toml --out $(BEAM)/signoff -j $(THREADS)

$(BEAM)/image.sha256: flow/image.tcl flow/image.py FORCE
	$(call stamp,)

$(BEAM)/place.png: $(BEAM)/4_place.odb $(BEAM)/image.sha256
	$(call openroad,image,$(beam_vars) IMAGE_DB=4_place.odb)
	klayout -zz -r $(FLOW_DIR)/image.py -rd boxes=$(BEAM)/image.txt -rd png=$@ -rd width=500 \
		> $(@D)/logs/image_klayout.log 2>&1

# abstract for the top: the LEF and one Liberty view per corner, each corner in a
# session of its own; the partition is not routed yet, so the top's figures are estimates
beam_views := $(BEAM)/brr_beam.lef $(BEAM)/brr_beam_slow.lib $(BEAM)/brr_beam_typ.lib $(BEAM)/brr_beam_fast.lib
ABSTRACT_DB := 4_place.odb

beam-abstract: $(beam_views)

$(BEAM)/abstract.sha256: flow/abstract.tcl flow/abstract_lef.tcl flow/libraries.tcl flow/constraints.tcl \
		constraints/brr_beam_func.sdc FORCE
	$(call stamp,$(ABSTRACT_DB))

$(BEAM)/brr_beam.lef: $(BEAM)/$(ABSTRACT_DB) $(BEAM)/abstract.sha256
	$(call openroad,abstract_lef,$(beam_vars) ABSTRACT_DB=$(ABSTRACT_DB))

$(BEAM)/brr_beam_%.lib: $(BEAM)/$(ABSTRACT_DB) $(BEAM)/abstract.sha256
	@mkdir -p $(@D)/logs
	$(beam_vars) ABSTRACT_DB=$(ABSTRACT_DB) CORNER=$* openroad -no_init -no_splash -exit $(FLOW_DIR)/abstract.tcl \
		> $(@D)/logs/abstract_$*.log 2>&1 || { tail -20 $(@D)/logs/abstract_$*.log; exit 1; }

clean-beam:
	rm -rf $(BEAM)

# top level, with the partition as a hardened block
TOP := $(BUILD)/top
top_rtl = $(call json_list,designs/brr_top.json,files)
top_macros := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
top_vars = DESIGN=brr_top LEVEL=top LEVEL_DIR=$(TOP) MACROS="$(top_macros)" BLOCKS=brr_beam BLOCK_DIR=$(BEAM) \
	SDC_FILE=constraints/brr_top_func.sdc DIE_AREA="0 0 5970 2714" TOP_LAYER=TopMetal1 \
	SCAN_CHAINS="{clk_core clk_cfg} clk_fmt" $(top_slew)

# repair's own slew bound: at the library's 2.5 ns the core reset crossed the strip on
# size-1 buffers and missed recovery at the merge by 0.087 ns; at 0.6 ns it is met
top_slew := FLOW_MAX_SLEW=0.6

# synthesis also reads the partition's memory, since its wrapper is among the top's sources;
# each partition's retiming registers stay its own
top_keep := u_port*.sch_* u_port*.sample_*

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb
top-route-estimate: $(TOP)/5_global_route.odb
top-image: $(TOP)/place.png

$(TOP)/synth.sha256: designs/brr_top.json $(top_rtl) flow/synth.tcl flow/abc_delay.script FORCE
	$(call stamp,$(DONT_USE_CELLS) $(ABC_PERIOD_PS) $(CLOCK_GATE_MIN_FLOPS) $(top_keep))

$(TOP)/1_synth.v: $(TOP)/synth.sha256
	@mkdir -p $(@D)/logs
	$(top_vars) MACROS="$(top_macros) $(beam_macros)" OUT_DIR=$(TOP) RTL_FILES="$(top_rtl)" KEEP_REGISTERS="$(top_keep)" \
		yosys -c $(FLOW_DIR)/synth.tcl > $(@D)/logs/synth.log 2>&1 || { tail -20 $(@D)/logs/synth.log; exit 1; }

$(TOP)/floorplan.sha256: flow/floorplan.tcl flow/libraries.tcl flow/constraints.tcl flow/top_macros.tcl \
		flow/top_pins.tcl flow/scan_swap.tcl constraints/brr_top_func.sdc $(beam_views) FORCE
	$(call stamp,)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TOP)/floorplan.sha256
	$(call openroad,floorplan,$(top_vars))

$(TOP)/pdn.sha256: flow/pdn.tcl flow/top_pdn.tcl flow/libraries.tcl FORCE
	$(call stamp,)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb $(TOP)/pdn.sha256
	$(call openroad,pdn,$(top_vars))

# the strip is a thin band above fixed partitions, where the routability pass falls back to
# an unspread snapshot and the timing-driven pass stops in its trial buffering of the reset
# tree (RSZ-2008), so the top is placed by wirelength alone and repaired after
top_place := PLACE_MODES="" PLACE_OPTIONS=""

$(TOP)/place.sha256: flow/place.tcl flow/scan_stitch.tcl flow/reports.tcl flow/top_reports.tcl flow/libraries.tcl \
		flow/constraints.tcl constraints/brr_top_func.sdc FORCE
	$(call stamp,$(PLACE_DENSITY) $(top_place) $(top_slew))

$(TOP)/4_place.odb: $(TOP)/3_pdn.odb $(TOP)/place.sha256
	$(call openroad,place,$(top_vars) $(top_place) STAGE=place)

$(TOP)/global_route.sha256: flow/global_route.tcl flow/reports.tcl flow/top_reports.tcl FORCE
	$(call stamp,)

$(TOP)/5_global_route.odb: $(TOP)/4_place.odb $(TOP)/global_route.sha256
	$(call openroad,global_route,$(top_vars) STAGE=global_route)

$(TOP)/image.sha256: flow/image.tcl flow/image.py FORCE
	$(call stamp,)

$(TOP)/place.png: $(TOP)/4_place.odb $(TOP)/image.sha256
	$(call openroad,image,$(top_vars) IMAGE_DB=4_place.odb)
	klayout -zz -r $(FLOW_DIR)/image.py -rd boxes=$(TOP)/image.txt -rd png=$@ -rd width=900 \
		> $(@D)/logs/image_klayout.log 2>&1

clean-top:
	rm -rf $(TOP)

# checks
.PHONY: ci test beam-check beam-early top-early check-fourstate check-reset-release

ci test:
	bash scripts/ci.sh

beam-check: $(BEAM)/4_place.odb
	DATABASE=$(BEAM)/4_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	for sdc in constraints/brr_beam_func.sdc constraints/brr_beam_shift.sdc; do \
	  DATABASE=$(BEAM)/4_place.odb SDC_FILE=$$sdc openroad -no_init -no_splash -exit scripts/check_flow.tcl || exit 1; done

beam-early: $(BEAM)/4_place.odb
	signoff run signoff/brr_beam.toml --early $(BEAM)/4_place.odb --out $(BEAM)/early

top-early: $(TOP)/1_synth.v
	signoff run signoff/brr_top.toml --early $(TOP)/1_synth.v --out $(TOP)/early

check-fourstate:
	scripts/check_fourstate.sh

check-reset-release:
	scripts/check_reset_release.sh
