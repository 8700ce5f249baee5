BUILD := build
THREADS ?= 8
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

# sign-off's own extraction of a database, which the repair rounds and the timing views
# read; its verdict is PARTIAL, and a failed extraction stops the stage
signoff_parasitics = signoff run signoff/$(1).toml -D database=$(2) --only parasitics --out $(3) \
	-j $(THREADS) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
signoff_corner_names := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
signoff_corner = $(word 2,$(subst :, ,$(filter $(1):%,$(signoff_corner_names))))

openroad = mkdir -p $(@D)/logs && $(2) openroad -no_init -no_splash -exit $(FLOW_DIR)/$(1).tcl > $(@D)/logs/$(1).log 2>&1 \
	|| { tail -20 $(@D)/logs/$(1).log; exit 1; }

.PHONY: beam-synth beam-floorplan beam-pdn beam-place beam-route-estimate beam-image beam-abstract \
	beam-cts beam-grt beam-route beam-eco beam-gds beam-signoff \
	top-synth top-floorplan top-pdn top-place top-route-estimate top-image top-cts top-grt top-route top-eco top-gds \
	top-signoff beam-layout-image top-layout-image clean-beam clean-top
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
# Leaf clusters of at most eight flops are about 35 fF, which buf_4 drives within the clock
# slew limit; left to choose, the tree builder took buf_16 everywhere, which burnt most of
# the clock network's power in the cells themselves.
# The roots include every clock gate, so they are buf_8 too.
export CTS_ROOT_BUFFER := sg13g2_buf_8
export CTS_BUFFERS := sg13g2_buf_4 sg13g2_buf_8
export CTS_TREE_BUFFER := sg13g2_buf_8
export CTS_SINK_BUFFER := sg13g2_buf_4
# a copy of each clock gate for every 16 of its registers; at the top, whose gates reach
# across the strip, a cluster also spans at most 100 um
export GATE_CLUSTER_SIZE := 16
export GATE_CLUSTER_EXTENT := 1000
# gates and memories, which the tree builder clusters apart from registers
export CTS_MACRO_CLUSTER_SIZE := 4
export CTS_CLUSTER_SIZE := 8
export CTS_CLUSTER_DIAMETER := 60
export CTS_BUFFER_DISTANCE := 100
# a margin of 0.03 ns left one macro data input 0.12 ns short of its hold time at slow
# after extraction
export HOLD_MARGIN := 0.1

beam-cts: $(BEAM)/5_cts.odb

$(BEAM)/cts.sha256: flow/cts.tcl flow/clone_gates.tcl flow/timing_reports.tcl flow/libraries.tcl flow/constraints.tcl \
		constraints/brr_beam_func.sdc FORCE
	$(call stamp,$(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_TREE_BUFFER) $(CTS_SINK_BUFFER) $(CTS_CLUSTER_SIZE) \
		$(CTS_CLUSTER_DIAMETER) $(CTS_BUFFER_DISTANCE) $(HOLD_MARGIN) $(GATE_CLUSTER_SIZE) $(GATE_CLUSTER_EXTENT) \
		$(CTS_MACRO_CLUSTER_SIZE))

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
export ANTENNA_ROUNDS := 3

beam-grt: $(BEAM)/6_grt.odb
beam-route: $(BEAM)/6_final.odb

$(BEAM)/grt.sha256: flow/route.tcl flow/macro_antenna.tcl flow/timing_reports.tcl flow/libraries.tcl flow/constraints.tcl \
		constraints/brr_beam_func.sdc FORCE
	$(call stamp,$(ANTENNA_CELL) $(ANTENNA_MARGIN) $(FILL_CELLS) $(HOLD_MARGIN) $(ROUTE_SLEW_MARGIN) \
		$(ROUTE_CAP_MARGIN))

$(BEAM)/6_grt.odb: $(BEAM)/5_cts.odb $(BEAM)/grt.sha256
	$(call openroad,route,$(beam_vars) STAGE=grt)
	@mv $(@D)/logs/route.log $(@D)/logs/grt.log

$(BEAM)/6_final.odb: $(BEAM)/6_grt.odb $(BEAM)/grt.sha256
	$(call openroad,route,$(beam_vars) STAGE=route)

$(BEAM)/6_final.spef: $(BEAM)/6_final.odb

# setup and hold repair by ECO on the routed database, timed on sign-off's extraction of it,
# with the changed nets routed again
# Sign-off's timing of the ECO's result read the partition's reset recovery 0.06 ns worse
# than the ECO's own timing of its input, so setup is repaired to a margin above that.
export ECO_HOLD_MARGIN := 0.06
BEAM_SETUP_MARGIN := 0.15
# The routed partition of the RTL with the waiting writer read 0.603 ns of slew at a
# memory's address pin on sign-off's extraction, over the memory's 0.5952 ns, where the
# flow's estimate had passed it. The ECO repairs slew and capacitance to a 10% margin, and
# gives each memory input over 0.54 ns on sign-off's extraction a driver one size up.
BEAM_DESIGN_MARGIN := 10
BEAM_MACRO_SLEW := 0.54

beam-eco: $(BEAM)/7_eco.odb

$(BEAM)/eco.sha256: flow/eco.tcl flow/eco_round.tcl flow/antenna_strict.tcl flow/timing_reports.tcl flow/libraries.tcl \
		flow/constraints.tcl flow/gds.py scripts/check_antenna_strict.sh constraints/brr_beam_func.sdc FORCE
	$(call stamp,$(ECO_HOLD_MARGIN) $(BEAM_SETUP_MARGIN) $(BEAM_DESIGN_MARGIN) $(BEAM_MACRO_SLEW) $(FILL_CELLS) $(DONT_USE_CELLS) $(STRICT_ROUNDS))

# The kit's checker credits a driver's diffusion to every layer of its net, where the
# stricter deck credits it only from the layer that joins it, and in the partition no net
# may stand over the ratio. After the ECO the stricter deck runs on the layout, and each
# net that it flags gets a diode at every input, for up to STRICT_ROUNDS rounds.
STRICT_ROUNDS := 2
STRICT_DIR := $(BEAM)/antenna_strict

$(BEAM)/7_eco.odb: $(BEAM)/6_final.odb $(BEAM)/eco.sha256
	@mkdir -p $(@D)/logs
	$(call signoff_parasitics,brr_beam,6_final,$(@D)/eco_parasitics,$(@D)/logs/eco_parasitics.log)
	$(call openroad,eco,$(beam_vars) STAGE=eco ECO_INPUT=6_final ECO_PARASITICS=$(@D)/eco_parasitics \
		ECO_SETUP=1 ECO_SETUP_MARGIN=$(BEAM_SETUP_MARGIN) ECO_DESIGN_MARGIN=$(BEAM_DESIGN_MARGIN) \
		ECO_MACRO_SLEW=$(BEAM_MACRO_SLEW))
	@rm -rf $(STRICT_DIR) && mkdir -p $(STRICT_DIR)
	@for round in $$(seq $(STRICT_ROUNDS)); do \
	  klayout -zz -r $(FLOW_DIR)/gds.py -rd design=brr_beam -rd def_file=$(@D)/7_eco.def -rd gds=$(STRICT_DIR)/round$$round.gds \
	    -rd macros="$(beam_macros)" > $(@D)/logs/antenna_strict_gds$$round.log 2>&1 || { tail -20 $(@D)/logs/antenna_strict_gds$$round.log; rm -f $@; exit 1; }; \
	  if scripts/check_antenna_strict.sh $(STRICT_DIR)/round$$round.gds brr_beam 0 $(STRICT_DIR)/round$$round \
	      > $(STRICT_DIR)/round$$round.txt 2>&1; then break; fi; \
	  grep -q '^FAIL net: ' $(STRICT_DIR)/round$$round.txt || { tail -20 $(STRICT_DIR)/round$$round.txt; rm -f $@; exit 1; }; \
	  $(beam_vars) STRICT_REPORT=$(STRICT_DIR)/round$$round.txt openroad -no_init -no_splash -exit $(FLOW_DIR)/antenna_strict.tcl \
	    > $(@D)/logs/antenna_strict$$round.log 2>&1 || { tail -20 $(@D)/logs/antenna_strict$$round.log; rm -f $@; exit 1; }; \
	done
	@rm -f $(STRICT_DIR)/round*.gds

$(BEAM)/7_eco.v $(BEAM)/7_eco.spef $(BEAM)/7_eco.def: $(BEAM)/7_eco.odb

# GDS from the kit's cell and memory layouts
beam-gds: $(BEAM)/7_eco.gds

$(BEAM)/7_eco.gds: $(BEAM)/7_eco.odb flow/gds.py
	klayout -zz -r $(FLOW_DIR)/gds.py -rd design=brr_beam -rd def_file=$(BEAM)/7_eco.def -rd gds=$@ \
		-rd macros="$(beam_macros)" > $(@D)/logs/gds.log 2>&1 || { tail -20 $(@D)/logs/gds.log; exit 1; }

# the top's levels check reads the partition's whole run from its default folder, so under
# make signoff the partition runs first
SIGNOFF_DIR := $(BUILD)/signoff
signoff_runs = $(if $(filter signoff,$(MAKECMDGOALS)),beam-signoff top-signoff)

beam-signoff: $(BEAM)/7_eco.gds
	signoff run signoff/brr_beam.toml --out $(SIGNOFF_DIR)/brr_beam -j $(THREADS)

$(BEAM)/image.sha256: flow/image.tcl flow/image.py FORCE
	$(call stamp,)

$(BEAM)/place.png: $(BEAM)/4_place.odb $(BEAM)/image.sha256
	$(call openroad,image,$(beam_vars) IMAGE_DB=4_place.odb)
	klayout -zz -r $(FLOW_DIR)/image.py -rd boxes=$(BEAM)/image.txt -rd png=$@ -rd width=500 \
		> $(@D)/logs/image_klayout.log 2>&1

# abstract for the top: the LEF and one Liberty view per corner, each corner in a session
# of its own, from the routed partition and sign-off's extraction of it at that corner
beam_views := $(BEAM)/brr_beam.lef $(BEAM)/brr_beam_slow.lib $(BEAM)/brr_beam_typ.lib $(BEAM)/brr_beam_fast.lib
ABSTRACT_DB := 7_eco.odb

beam-abstract: $(beam_views)

$(BEAM)/abstract.sha256: flow/abstract.tcl flow/port_slews.tcl flow/abstract_lef.tcl flow/libraries.tcl \
		flow/constraints.tcl constraints/brr_beam_func.sdc FORCE
	$(call stamp,$(ABSTRACT_DB) $(input_transition_bounds))

$(BEAM)/brr_beam.lef: $(BEAM)/$(ABSTRACT_DB) $(BEAM)/abstract.sha256
	$(call openroad,abstract_lef,$(beam_vars) ABSTRACT_DB=$(ABSTRACT_DB))

$(BEAM)/abstract_parasitics/report.json: $(BEAM)/$(ABSTRACT_DB)
	@mkdir -p $(BEAM)/logs
	$(call signoff_parasitics,brr_beam,$(basename $(ABSTRACT_DB)),$(@D),$(BEAM)/logs/abstract_parasitics.log)

# The session before each view finds the transition that the constraints' driving cell
# gives at each input port, which the view's session sets in its place. On the late side
# the partition's inputs take the bound that the top keeps its nets into them within.
input_transition_bounds := slow:0.30 typ:0.20 fast:0.15
input_transition_bound = $(word 2,$(subst :, ,$(filter $(1):%,$(input_transition_bounds))))
view_vars = ABSTRACT_SPEF=$(2)/parasitics/$(call signoff_corner,$(1)).spef SLEW_FILE=$(3)_port_slews_$(1).tcl CORNER=$(1)
view_session = $(1) $(call view_vars,$(2),$(3),$(4)) openroad -no_init -no_splash -exit $(FLOW_DIR)/$(5).tcl \
	> $(6) 2>&1 || { tail -20 $(6); exit 1; }

beam_bound = ABSTRACT_DB=$(ABSTRACT_DB) VIEW_DIR=$(BEAM) INPUT_TRANSITION_BOUND=$(call input_transition_bound,$*)

$(BEAM)/brr_beam_%.lib: $(BEAM)/$(ABSTRACT_DB) $(BEAM)/abstract.sha256 $(BEAM)/abstract_parasitics/report.json
	@mkdir -p $(@D)/logs
	$(call view_session,$(beam_vars) $(beam_bound),$*,$(BEAM)/abstract_parasitics,$(BEAM)/brr_beam,port_slews,$(@D)/logs/port_slews_$*.log)
	$(call view_session,$(beam_vars) $(beam_bound),$*,$(BEAM)/abstract_parasitics,$(BEAM)/brr_beam,abstract,$(@D)/logs/abstract_$*.log)

# routed layout pictures for the run records
beam-layout-image: $(BEAM)/layout.png

$(BEAM)/layout.png: $(BEAM)/7_eco.gds flow/layout_image.py
	klayout -zz -r $(FLOW_DIR)/layout_image.py -rd gds=$< -rd png=$@ -rd width=500 > $(@D)/logs/layout_image.log 2>&1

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

# clock trunks by script, the top's own tree after them, then routing
# The trunks cross millimetres of the strip, so the top's clocks keep to Metal4 and above,
# and its tree places a buffer every 600 um rather than the partition's 100.
top_cts := CTS_BUFFER_DISTANCE=600 CLOCK_LAYERS=Metal4-TopMetal1 GATE_CLUSTER_EXTENT=100

top-cts: $(TOP)/5_cts.odb
top-grt: $(TOP)/6_grt.odb
top-route: $(TOP)/6_final.odb
top-gds: $(TOP)/7_eco.gds

# clk_cfg is a generated clock, and with both corners in one session its latency mixes
# them (slow data against a fast strobe), so the top repairs in sessions of one corner:
# setup and slow hold with the tree and at global route, fast hold after the tree, and
# both again by ECO on the routed database
$(TOP)/cts.sha256: flow/cts.tcl flow/clone_gates.tcl flow/top_clock.tcl flow/hold.tcl flow/timing_reports.tcl flow/libraries.tcl \
		flow/constraints.tcl constraints/brr_top_func.sdc $(beam_views) FORCE
	$(call stamp,$(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_TREE_BUFFER) $(CTS_SINK_BUFFER) $(CTS_CLUSTER_SIZE) \
		$(CTS_CLUSTER_DIAMETER) $(top_cts) $(HOLD_MARGIN) $(top_slew) $(GATE_CLUSTER_SIZE) $(CTS_MACRO_CLUSTER_SIZE))

$(TOP)/5_cts.odb: $(TOP)/4_place.odb $(TOP)/cts.sha256
	$(call openroad,cts,$(top_vars) $(top_cts) STAGE=cts CORNER=slow)
	$(call openroad,hold,$(top_vars) $(top_cts) STAGE=cts_hold CORNER=fast HOLD_DB=5_cts.odb)

$(TOP)/grt.sha256: flow/route.tcl flow/macro_antenna.tcl flow/block_diodes.tcl flow/timing_reports.tcl flow/libraries.tcl \
		flow/constraints.tcl constraints/brr_top_func.sdc FORCE
	$(call stamp,$(ANTENNA_CELL) $(ANTENNA_MARGIN) $(FILL_CELLS) $(HOLD_MARGIN) $(ROUTE_SLEW_MARGIN) \
		$(ROUTE_CAP_MARGIN) $(top_cts) $(top_slew))

$(TOP)/6_grt.odb: $(TOP)/5_cts.odb $(TOP)/grt.sha256
	$(call openroad,route,$(top_vars) $(top_cts) STAGE=grt CORNER=slow)
	@mv $(@D)/logs/route.log $(@D)/logs/grt.log

$(TOP)/6_final.odb: $(TOP)/6_grt.odb $(TOP)/grt.sha256
	$(call openroad,route,$(top_vars) $(top_cts) STAGE=route ANTENNA_ROUNDS=0)

top-eco: $(TOP)/7_eco.odb

# The first session sets the balance chains ahead of the top's clock taps on the extracted
# wires of the routed top. The ECO sessions repair setup and hold at the slow corner and
# hold at the fast. The last three sessions add the top's own repairs (resets, clock pins,
# capacitance, shift-mode hold, antennas, clock-pin slew at typical). A session at slow then
# puts a buffer beside each data input port, and gives each of the top's own registers that
# arrives more than TOP_SPREAD_TARGET ahead of its clock's latest top register a buffer at
# its clock pin. Hold rounds follow; then a session at slow sizes up each port buffer that
# drives its routed wire over the slew limit or misses setup, and a second takes out each
# such buffer that still does where its loads lie near its port. Then, after the last
# routing change, rounds at slow and fast check hold in both modes on sign-off's extraction
# and repair until the margin holds; the last line fails where it does not.
$(TOP)/eco.sha256: flow/eco.tcl flow/eco_round.tcl flow/top_repair.tcl flow/hold_final.tcl flow/timing_reports.tcl \
		flow/libraries.tcl flow/constraints.tcl constraints/brr_top_func.sdc constraints/brr_top_shift.sdc FORCE
	$(call stamp,$(ECO_HOLD_MARGIN) $(TOP_SPREAD_TARGET) $(PORT_STUB_REACH) $(FILL_CELLS) $(DONT_USE_CELLS) $(top_cts) $(top_slew))

# the specification's 0.7 ns for the top's own registers, less 50 ps for the routing after
TOP_SPREAD_TARGET := 0.65
# a port buffer that still drives a long wire after its resizing is taken out where its
# loads lie this near the port (um)
PORT_STUB_REACH := 20
top_eco_vars = $(top_vars) $(top_cts) ECO_PARASITICS=$(@D)/eco_parasitics

# rounds at slow and fast until neither adds a cell, at most three; $(1) names their logs
define top_hold_rounds
	@for round in 1 2 3; do \
	  for corner in slow fast; do \
	    if [ $(@D)/7_eco.odb -nt $(@D)/eco_parasitics/report.json ]; then \
	      $(call signoff_parasitics,brr_top,7_eco,$(@D)/eco_parasitics,$(@D)/logs/eco_parasitics_hold$(1)_$${corner}_$$round.log); fi; \
	    $(call openroad,top_repair,$(top_eco_vars) STAGE=hold_final CORNER=$$corner); \
	    mv $(@D)/logs/top_repair.log $(@D)/logs/hold_final$(1)_$${corner}_$$round.log; \
	  done; \
	  if grep -qx 'cells 0' $(@D)/reports/hold_final_slow.txt && grep -qx 'cells 0' $(@D)/reports/hold_final_fast.txt; then break; fi; \
	done
endef

$(TOP)/7_eco.odb: $(TOP)/6_final.odb $(TOP)/eco.sha256
	@mkdir -p $(@D)/logs
	$(call signoff_parasitics,brr_top,6_final,$(@D)/eco_parasitics,$(@D)/logs/eco_parasitics_balance.log)
	$(call openroad,top_repair,$(top_eco_vars) STAGE=balance CORNER=slow ECO_INPUT=6_final)
	@mv $(@D)/logs/top_repair.log $(@D)/logs/balance.log
	$(call signoff_parasitics,brr_top,7_eco,$(@D)/eco_parasitics,$(@D)/logs/eco_parasitics_eco_slow.log)
	$(call openroad,eco,$(top_eco_vars) STAGE=eco_slow CORNER=slow ECO_INPUT=7_eco ECO_SETUP=1)
	@mv $(@D)/logs/eco.log $(@D)/logs/eco_slow.log
	$(call signoff_parasitics,brr_top,7_eco,$(@D)/eco_parasitics,$(@D)/logs/eco_parasitics_eco_fast.log)
	$(call openroad,eco,$(top_eco_vars) STAGE=eco_fast CORNER=fast ECO_INPUT=7_eco)
	@mv $(@D)/logs/eco.log $(@D)/logs/eco_fast.log
	$(call signoff_parasitics,brr_top,7_eco,$(@D)/eco_parasitics,$(@D)/logs/eco_parasitics_repair_slow.log)
	$(call openroad,top_repair,$(top_eco_vars) STAGE=repair_slow CORNER=slow)
	@mv $(@D)/logs/top_repair.log $(@D)/logs/repair_slow.log
	$(call signoff_parasitics,brr_top,7_eco,$(@D)/eco_parasitics,$(@D)/logs/eco_parasitics_repair_fast.log)
	$(call openroad,top_repair,$(top_eco_vars) STAGE=repair_fast CORNER=fast)
	@mv $(@D)/logs/top_repair.log $(@D)/logs/repair_fast.log
	$(call signoff_parasitics,brr_top,7_eco,$(@D)/eco_parasitics,$(@D)/logs/eco_parasitics_repair_typ.log)
	$(call openroad,top_repair,$(top_eco_vars) STAGE=repair_typ CORNER=typ)
	@mv $(@D)/logs/top_repair.log $(@D)/logs/repair_typ.log
	$(call signoff_parasitics,brr_top,7_eco,$(@D)/eco_parasitics,$(@D)/logs/eco_parasitics_finish.log)
	$(call openroad,top_repair,$(top_eco_vars) STAGE=finish CORNER=slow TOP_SPREAD_TARGET=$(TOP_SPREAD_TARGET))
	@mv $(@D)/logs/top_repair.log $(@D)/logs/finish.log
	$(call top_hold_rounds,)
	@if [ $(@D)/7_eco.odb -nt $(@D)/eco_parasitics/report.json ]; then \
	  $(call signoff_parasitics,brr_top,7_eco,$(@D)/eco_parasitics,$(@D)/logs/eco_parasitics_port_drive.log); fi
	$(call openroad,top_repair,$(top_eco_vars) STAGE=port_drive CORNER=slow)
	@mv $(@D)/logs/top_repair.log $(@D)/logs/port_drive.log
	@for round in 1 2 3; do \
	  if [ $(@D)/7_eco.odb -nt $(@D)/eco_parasitics/report.json ]; then \
	    $(call signoff_parasitics,brr_top,7_eco,$(@D)/eco_parasitics,$(@D)/logs/eco_parasitics_port_stub_$$round.log); fi; \
	  $(call openroad,top_repair,$(top_eco_vars) STAGE=port_stub CORNER=slow PORT_STUB_REACH=$(PORT_STUB_REACH)); \
	  mv $(@D)/logs/top_repair.log $(@D)/logs/port_stub_$$round.log; \
	  [ $(@D)/7_eco.odb -nt $(@D)/eco_parasitics/report.json ] || break; \
	done
	$(call top_hold_rounds,_port_stub)
	@if [ $(@D)/7_eco.odb -nt $(@D)/eco_parasitics/report.json ]; then \
	  $(call signoff_parasitics,brr_top,7_eco,$(@D)/eco_parasitics,$(@D)/logs/eco_parasitics_hold_check.log); fi
	LEVEL_DIR=$(TOP) ECO_PARASITICS=$(@D)/eco_parasitics tclsh $(FLOW_DIR)/hold_final.tcl

$(TOP)/7_eco.v $(TOP)/7_eco.spef $(TOP)/7_eco.def: $(TOP)/7_eco.odb

# the partitions' layout comes from their own GDS
$(TOP)/7_eco.gds: $(TOP)/7_eco.odb $(BEAM)/7_eco.gds flow/gds.py
	klayout -zz -r $(FLOW_DIR)/gds.py -rd design=brr_top -rd def_file=$(TOP)/7_eco.def -rd gds=$@ \
		-rd macros="$(top_macros) $(beam_macros)" -rd lefs=$(BEAM)/brr_beam.lef -rd blocks=$(BEAM)/7_eco.gds \
		> $(@D)/logs/gds.log 2>&1 \
		|| { tail -20 $(@D)/logs/gds.log; exit 1; }

top-signoff: $(TOP)/7_eco.gds | $(filter beam-signoff,$(signoff_runs))
	signoff run signoff/brr_top.toml --out $(SIGNOFF_DIR)/brr_top -j $(THREADS)

$(TOP)/image.sha256: flow/image.tcl flow/image.py FORCE
	$(call stamp,)

$(TOP)/place.png: $(TOP)/4_place.odb $(TOP)/image.sha256
	$(call openroad,image,$(top_vars) IMAGE_DB=4_place.odb)
	klayout -zz -r $(FLOW_DIR)/image.py -rd boxes=$(TOP)/image.txt -rd png=$@ -rd width=900 \
		> $(@D)/logs/image_klayout.log 2>&1

top-layout-image: $(TOP)/layout.png

$(TOP)/layout.png: $(TOP)/7_eco.gds flow/layout_image.py
	klayout -zz -r $(FLOW_DIR)/layout_image.py -rd gds=$< -rd png=$@ -rd width=900 > $(@D)/logs/layout_image.log 2>&1

clean-top:
	rm -rf $(TOP)

# own checks on the final databases of both levels
FLAT := $(BUILD)/flat

# flat timing across the hierarchy, one sta session for each mode and corner
flat_files := $(TOP)/7_eco.v $(TOP)/7_eco.spef $(BEAM)/7_eco.v $(BEAM)/7_eco.spef
flat_inputs = TOP_NETLIST=$(TOP)/7_eco.v TOP_SPEF=$(TOP)/7_eco.spef \
	PARTITION_NETLIST=$(BEAM)/7_eco.v PARTITION_SPEF=$(BEAM)/7_eco.spef \
	TOP_PARASITICS=$(SIGNOFF_DIR)/brr_top/parasitics PARTITION_PARASITICS=$(SIGNOFF_DIR)/brr_beam/parasitics THREADS=4
flat_runs := func-slow func-fast shift-slow shift-fast
sta_script = sta -no_init -no_splash -exit scripts/$(1).tcl

# Each corner reads sign-off's own extraction of both levels, so the whole runs come first.
# A missing file is left to the script, which fails on it.
corner_spef = $(SIGNOFF_DIR)/brr_top/parasitics/$(1).spef $(SIGNOFF_DIR)/brr_beam/parasitics/$(1).spef
$(FLAT)/timing_func-slow.txt $(FLAT)/timing_shift-slow.txt $(FLAT)/clock_skew.txt: $(call corner_spef,slow_1p08V_125C)
$(FLAT)/timing_func-fast.txt $(FLAT)/timing_shift-fast.txt: $(call corner_spef,fast_1p32V_m40C)
$(SIGNOFF_DIR)/brr_top/parasitics/%.spef: | $(filter top-signoff,$(signoff_runs)) ;
$(SIGNOFF_DIR)/brr_beam/parasitics/%.spef: | $(filter beam-signoff,$(signoff_runs)) ;

flat-timing: $(foreach run,$(flat_runs),$(FLAT)/timing_$(run).txt)

$(FLAT)/timing_%.txt: $(flat_files) scripts/flat_timing.tcl constraints/brr_top_func.sdc constraints/brr_top_shift.sdc \
		constraints/brr_beam_func.sdc constraints/brr_beam_shift.sdc
	@mkdir -p $(@D)
	$(flat_inputs) MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
		$(call sta_script,flat_timing) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@mv $@.log $@

clock-skew: $(FLAT)/clock_skew.txt

$(FLAT)/clock_skew.txt: $(flat_files) scripts/clock_skew.tcl scripts/flat_timing.tcl constraints/brr_top_func.sdc
	@mkdir -p $(@D)
	$(flat_inputs) $(call sta_script,clock_skew) > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	@mv $@.log $@

# static IR drop across the levels, from both whole sign-off runs on the current GDS
ir_levels_inputs = --top-run $(SIGNOFF_DIR)/brr_top --top-gds $(TOP)/7_eco.gds --top-netlist $(TOP)/7_eco.v \
	--partition-gds $(BEAM)/7_eco.gds --volts 1.2 --limit-pct 3.0

ir-levels: $(TOP)/7_eco.gds $(TOP)/7_eco.v $(BEAM)/7_eco.gds | $(signoff_runs)
	python3 scripts/ir_levels.py $(ir_levels_inputs) --partition-run $(SIGNOFF_DIR)/brr_beam

check-channels: $(TOP)/7_eco.odb $(BEAM)/7_eco.odb
	TOP_DATABASE=$(TOP)/7_eco.odb PARTITION_DATABASE=$(BEAM)/7_eco.odb \
		openroad -no_init -no_splash -exit scripts/check_channels.tcl

# each own check must stop with the expected exit status and line on a copy with one fault;
# a changed top netlist no longer matches the top's SPEF, so those runs read none
expect_failure = status=0; $(1) > $(2) 2>&1 || status=$$?; \
	if [ $$status -ne $(4) ] || ! grep -Eq '^$(3)' $(2); then tail -20 $(2); echo "$(2): exit $$status, expected $(4) and '$(3)'"; exit 1; fi

bad-own-checks: $(flat_files) $(TOP)/7_eco.odb $(BEAM)/7_eco.odb bad-latency | $(signoff_runs)
	@mkdir -p $(FLAT)/bad
	rm -rf $(FLAT)/bad/ir_partition && mkdir -p $(FLAT)/bad/ir_partition/ir
	cp $(SIGNOFF_DIR)/brr_beam/report.json $(FLAT)/bad/ir_partition/
	cp $(SIGNOFF_DIR)/brr_beam/ir/VSS.voltage.csv $(FLAT)/bad/ir_partition/ir/
	awk -F, -v OFS=, 'NR == 2 { $$6 = "1.140000" } { print }' $(SIGNOFF_DIR)/brr_beam/ir/VDD.voltage.csv \
		> $(FLAT)/bad/ir_partition/ir/VDD.voltage.csv
	$(call expect_failure,python3 scripts/ir_levels.py $(ir_levels_inputs) --partition-run $(FLAT)/bad/ir_partition,$(FLAT)/bad/ir_partition.txt,FAIL VDD: u_beam0 drops,1)
	tclsh scripts/bad_flat_timing.tcl tight_core_clock constraints/brr_top_func.sdc $(FLAT)/bad/tight_core_clock.sdc
	$(call expect_failure,$(flat_inputs) SDC_FILE=$(FLAT)/bad/tight_core_clock.sdc $(call sta_script,flat_timing),$(FLAT)/bad/tight_core_clock.txt,FAIL setup: WNS -,1)
	$(call expect_failure,$(flat_inputs) PARTITION_SPEF=$(FLAT)/bad/missing.spef $(call sta_script,flat_timing),$(FLAT)/bad/missing_spef.txt,FAIL inputs: .*missing.spef cannot be read,2)
	tclsh scripts/bad_flat_timing.tcl pin_exception constraints/brr_beam_func.sdc $(FLAT)/bad/pin_exception.sdc
	$(call expect_failure,$(flat_inputs) PARTITION_SDC=$(FLAT)/bad/pin_exception.sdc $(call sta_script,flat_timing),$(FLAT)/bad/pin_exception.txt,FAIL partition exceptions: .*cannot carry,2)
	tclsh scripts/bad_flat_timing.tcl unclocked_partition $(TOP)/7_eco.v $(FLAT)/bad/unclocked_partition.v
	$(call expect_failure,$(flat_inputs) TOP_NETLIST=$(FLAT)/bad/unclocked_partition.v NO_TOP_SPEF=1 $(call sta_script,flat_timing),$(FLAT)/bad/unclocked_partition.txt,FAIL clocks: ,1)
	$(call expect_failure,$(flat_inputs) TOP_NETLIST=$(FLAT)/bad/unclocked_partition.v NO_TOP_SPEF=1 $(call sta_script,clock_skew),$(FLAT)/bad/unclocked_partition_skew.txt,FAIL clock pins: .* without a clock,1)
	tclsh scripts/bad_flat_timing.tcl slow_partition_clock $(TOP)/7_eco.v $(FLAT)/bad/slow_partition_clock.v
	$(call expect_failure,$(flat_inputs) TOP_NETLIST=$(FLAT)/bad/slow_partition_clock.v NO_TOP_SPEF=1 $(call sta_script,clock_skew),$(FLAT)/bad/slow_partition_clock.txt,FAIL clk_smp skew: ,1)
	$(call expect_failure,LEVEL_DIR=$(TOP) ECO_PARASITICS=$(TOP)/eco_parasitics ECO_HOLD_MARGIN=0.5 HOLD_TABLE=$(FLAT)/bad/hold_final_table.txt tclsh $(FLOW_DIR)/hold_final.tcl,$(FLAT)/bad/hold_final.txt,FAIL hold_final: [0-9]+ endpoints under 0.5 ns,1)
	tclsh scripts/bad_flat_timing.tcl slow_top_register $(TOP)/7_eco.v $(FLAT)/bad/slow_top_register.v
	$(call expect_failure,$(flat_inputs) TOP_NETLIST=$(FLAT)/bad/slow_top_register.v NO_TOP_SPEF=1 $(call sta_script,clock_skew),$(FLAT)/bad/slow_top_register.txt,FAIL clk_core top spread: ,1)
	DATABASE=$(TOP)/7_eco.odb BAD_DATABASE=$(FLAT)/bad/wide_channel.odb FAULT=wide_channel \
		openroad -no_init -no_splash -exit scripts/bad_channels.tcl
	$(call expect_failure,TOP_DATABASE=$(FLAT)/bad/wide_channel.odb PARTITION_DATABASE=$(BEAM)/7_eco.odb openroad -no_init -no_splash -exit scripts/check_channels.tcl,$(FLAT)/bad/wide_channel.txt,FAIL channels: u_beam2-u_beam3 is [0-9.]+ um wide,1)
	DATABASE=$(BEAM)/7_eco.odb BAD_DATABASE=$(FLAT)/bad/over_utilization.odb FAULT=over_utilization \
		openroad -no_init -no_splash -exit scripts/bad_floorplan.tcl
	$(call expect_failure,TOP_DATABASE=$(TOP)/7_eco.odb PARTITION_DATABASE=$(FLAT)/bad/over_utilization.odb openroad -no_init -no_splash -exit scripts/check_channels.tcl,$(FLAT)/bad/over_utilization.txt,FAIL utilization: [0-9.]+% ,1)

# read-to-FIFO latency of every merged cell in the bench's runs, and a limit below the
# measured 12 core cycles, which must fail
LATENCY := $(BUILD)/latency
.PHONY: check-latency bad-latency

check-latency:
	scripts/check_latency.sh rtl $(LATENCY)/rtl

bad-latency:
	@mkdir -p $(LATENCY)
	$(call expect_failure,LATENCY_LIMIT=11 LATENCY_TESTS=workload scripts/check_latency.sh rtl $(LATENCY)/bad,$(LATENCY)/bad.txt,FAIL workload: [0-9]+ cells over 11 core cycles,1)

# hand-off views of both levels from their final databases
HANDOFF := $(BUILD)/handoff
top_abstract = $(top_vars) ABSTRACT_DB=7_eco.odb HANDOFF_DIR=$(HANDOFF) SDC_FILE=$(top_func_sdc)
# a top built before a change of its functional constraints is handed off with a copy of
# the constraints it was built with, named here
top_func_sdc := constraints/brr_top_func.sdc
handoff_corners := $(signoff_corner_names)
# One SDC for each mode and corner: the constraints count port budgets from the register
# nearest each clock's mean arrival, which is not the same register at every corner.
handoff_sdc = for pair in $(handoff_corners); do corner=$${pair%%:*}; \
	$(1) CORNER=$$corner DATABASE=$(2)/7_eco.odb SPEF=$(SIGNOFF_DIR)/$(3)/parasitics/$${pair\#*:}.spef \
	SDC_FILE=$(4) MODE=$(5) OUTPUT=$(HANDOFF)/$(3)_$(5)_$$corner.sdc openroad -no_init -no_splash -exit scripts/handoff_sdc.tcl \
	> $(HANDOFF)/logs/sdc_$(3)_$(5)_$$corner.log 2>&1 || { tail -20 $(HANDOFF)/logs/sdc_$(3)_$(5)_$$corner.log; exit 1; }; done

# The SPEF is sign-off's own extraction at each corner, so the whole sign-off runs must
# have judged these databases; the check fails on a run of other files.
handoff: $(TOP)/7_eco.gds $(TOP)/7_eco.odb $(TOP)/7_eco.v $(BEAM)/7_eco.gds $(BEAM)/7_eco.odb $(BEAM)/7_eco.v \
		$(beam_views) scripts/handoff_sdc.tcl scripts/handoff_timing.tcl scripts/check_handoff.py \
		scripts/handoff_manifest.py | $(signoff_runs)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/logs
	cp $(TOP)/7_eco.gds $(HANDOFF)/brr_top.gds
	cp $(TOP)/7_eco.v $(HANDOFF)/brr_top.v
	cp $(BEAM)/7_eco.gds $(HANDOFF)/brr_beam.gds
	cp $(BEAM)/7_eco.v $(HANDOFF)/brr_beam.v
	cp $(beam_views) $(foreach corner,slow typ fast,$(BEAM)/brr_beam_port_slews_$(corner).tcl) $(HANDOFF)/
	for pair in $(handoff_corners); do \
	  cp $(SIGNOFF_DIR)/brr_top/parasitics/$${pair#*:}.spef $(HANDOFF)/brr_top_$${pair%%:*}.spef || exit 1; \
	  cp $(SIGNOFF_DIR)/brr_beam/parasitics/$${pair#*:}.spef $(HANDOFF)/brr_beam_$${pair%%:*}.spef || exit 1; done
	$(top_abstract) CORNER=slow openroad -no_init -no_splash -exit $(FLOW_DIR)/handoff_lef.tcl \
		> $(HANDOFF)/logs/handoff_lef.log 2>&1 || { tail -20 $(HANDOFF)/logs/handoff_lef.log; exit 1; }
	$(foreach corner,slow typ fast,\
	  $(call view_session,$(top_abstract) LEVEL_DIR=$(TOP) VIEW_DIR=$(HANDOFF),$(corner),$(SIGNOFF_DIR)/brr_top,$(HANDOFF)/brr_top,port_slews,$(HANDOFF)/logs/port_slews_$(corner).log) && \
	  $(call view_session,$(top_abstract) LEVEL_DIR=$(TOP) VIEW_DIR=$(HANDOFF),$(corner),$(SIGNOFF_DIR)/brr_top,$(HANDOFF)/brr_top,abstract,$(HANDOFF)/logs/abstract_$(corner).log) &&) true
	$(call handoff_sdc,$(top_vars),$(TOP),brr_top,$(top_func_sdc),func)
	$(call handoff_sdc,$(top_vars),$(TOP),brr_top,constraints/brr_top_shift.sdc,shift)
	$(call handoff_sdc,$(beam_vars),$(BEAM),brr_beam,constraints/brr_beam_func.sdc,func)
	$(call handoff_sdc,$(beam_vars),$(BEAM),brr_beam,constraints/brr_beam_shift.sdc,shift)
	python3 scripts/check_handoff.py $(HANDOFF) --signoff $(SIGNOFF_DIR) --logs $(HANDOFF)/logs --jobs 4 \
		> $(HANDOFF)/check.txt 2>&1 || { cat $(HANDOFF)/check.txt; exit 1; }
	tail -1 $(HANDOFF)/check.txt
	python3 scripts/handoff_manifest.py $(HANDOFF) --top $(TOP) --partition $(BEAM) --signoff $(SIGNOFF_DIR)

# the check must stop on a partition netlist whose beam_tag has lost a bit, on a partition
# SDC whose late derate has grown, on a partition view with optimistic checks at
# beam_valid, and on one without the checks at beam_valid; run after make handoff
HANDOFF_BAD := $(HANDOFF)-bad

.PHONY: handoff-bad
handoff-bad:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	for file in $(HANDOFF)/*.*; do ln -s $$(realpath $$file) $(HANDOFF_BAD)/; done
	rm $(HANDOFF_BAD)/brr_beam.v
	sed 's/^ input \[2:0\] beam_tag;/ input [1:0] beam_tag;/' $(HANDOFF)/brr_beam.v > $(HANDOFF_BAD)/brr_beam.v
	$(call expect_failure,python3 scripts/check_handoff.py $(HANDOFF_BAD) --signoff $(SIGNOFF_DIR) --only ports,$(HANDOFF_BAD)/ports.txt,FAIL ports: brr_beam netlist and LEF: beam_tag netlist input \[1:0\],1)
	rm $(HANDOFF_BAD)/brr_beam.v $(HANDOFF_BAD)/brr_beam_func_slow.sdc
	ln -s $$(realpath $(HANDOFF)/brr_beam.v) $(HANDOFF_BAD)/
	sed 's/^set_timing_derate -late 1.050000/set_timing_derate -late 1.100000/' $(HANDOFF)/brr_beam_func_slow.sdc > $(HANDOFF_BAD)/brr_beam_func_slow.sdc
	$(call expect_failure,python3 scripts/check_handoff.py $(HANDOFF_BAD) --signoff $(SIGNOFF_DIR) --only timing --levels brr_beam --modes func --corners slow --logs $(HANDOFF_BAD)/logs,$(HANDOFF_BAD)/timing.txt,FAIL timing: brr_beam func slow setup,1)
	rm $(HANDOFF_BAD)/brr_beam_func_slow.sdc $(HANDOFF_BAD)/brr_beam_slow.lib
	ln -s $$(realpath $(HANDOFF)/brr_beam_func_slow.sdc) $(HANDOFF_BAD)/
	sed '/pin("beam_valid")/,/^    }/ s/values("[-0-9.]*")/values("-1.0")/' $(HANDOFF)/brr_beam_slow.lib > $(HANDOFF_BAD)/brr_beam_slow.lib
	$(call expect_failure,python3 scripts/check_handoff.py $(HANDOFF_BAD) --signoff $(SIGNOFF_DIR) --only views --levels brr_beam --corners slow --logs $(HANDOFF_BAD)/logs,$(HANDOFF_BAD)/views.txt,FAIL views: brr_beam slow beam_valid input setup,1)
	rm $(HANDOFF_BAD)/brr_beam_slow.lib
	sed '/pin("beam_valid")/,/^    }/{/timing()/,/^    }/{/^    }/!d}}' $(HANDOFF)/brr_beam_slow.lib > $(HANDOFF_BAD)/brr_beam_slow.lib
	$(call expect_failure,python3 scripts/check_handoff.py $(HANDOFF_BAD) --signoff $(SIGNOFF_DIR) --only views --levels brr_beam --corners slow --logs $(HANDOFF_BAD)/logs,$(HANDOFF_BAD)/arcs.txt,FAIL views: brr_beam slow: 2 port checks of the netlist missing from the view,1)

# cells by unit in both levels' synthesized netlists, and by kind and band in their routed
# databases, as the record of cell counts by unit gives them
SIZES := $(BUILD)/sizes
unit_cells = python3 scripts/unit_cells.py --rtl rtl --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(1),--macro $(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) --stat $(2)/synth_stat.txt
layout_cells = DATABASE=$(1)/7_eco.odb BANDS="$(2)" openroad -no_init -no_splash -exit scripts/layout_cells.tcl

.PHONY: unit-cells bad-unit-cells compare-gds bad-compare-gds
unit-cells: $(BEAM)/1_synth.v $(TOP)/1_synth.v $(BEAM)/7_eco.odb $(TOP)/7_eco.odb
	@mkdir -p $(SIZES)
	$(call unit_cells,$(beam_macros),$(BEAM)) $(BEAM)/1_synth.v > $(SIZES)/beam_units.txt || { cat $(SIZES)/beam_units.txt; exit 1; }
	$(call unit_cells,$(top_macros),$(TOP)) --groups brr_sched $(TOP)/1_synth.v > $(SIZES)/top_units.txt \
		|| { cat $(SIZES)/top_units.txt; exit 1; }
	$(call layout_cells,$(BEAM),south 0 200 central 585 1195 north 1580 1780) > $(SIZES)/beam_layout.txt 2>&1 \
		|| { cat $(SIZES)/beam_layout.txt; exit 1; }
	$(call layout_cells,$(TOP),margin 0 1800 strip 1800 2720) > $(SIZES)/top_layout.txt 2>&1 \
		|| { cat $(SIZES)/top_layout.txt; exit 1; }
	tail -n 1 $(SIZES)/beam_units.txt $(SIZES)/top_units.txt $(SIZES)/beam_layout.txt $(SIZES)/top_layout.txt

# the attribution must stop on a cell whose output drives nothing and on a netlist that has
# lost a cell against its synthesis statistics, the layout count on a cut-off database
bad-unit-cells: $(BEAM)/1_synth.v $(BEAM)/7_eco.odb
	@mkdir -p $(SIZES)/bad
	sed '0,/^    \.Y(_/s//    .Y(unloaded_/' $(BEAM)/1_synth.v > $(SIZES)/bad/unloaded_output.v
	$(call expect_failure,$(call unit_cells,$(beam_macros),$(BEAM)) $(SIZES)/bad/unloaded_output.v,$(SIZES)/bad/unloaded_output.txt,FAIL unattributed: 1 cell,1)
	awk '/^  sg13g2_inv_1 .*\($$/ && !done { skip = 1; done = 1 } !skip { print } skip && /^  \);$$/ { skip = 0 }' \
		$(BEAM)/1_synth.v > $(SIZES)/bad/missing_cell.v
	$(call expect_failure,$(call unit_cells,$(beam_macros),$(BEAM)) $(SIZES)/bad/missing_cell.v,$(SIZES)/bad/missing_cell.txt,FAIL totals: [0-9]+ sg13g2_inv_1 in the netlist,1)
	head -c 1000000 $(BEAM)/7_eco.odb > $(SIZES)/bad/cut.odb
	$(call expect_failure,DATABASE=$(SIZES)/bad/cut.odb openroad -no_init -no_splash -exit scripts/layout_cells.tcl,$(SIZES)/bad/cut_odb.txt,FAIL inputs: .*cut.odb,2)

# two GDS streams, record by record, apart from the dates in BGNLIB and BGNSTR
GDS_FIRST ?= $(BEAM)/7_eco.gds
GDS_SECOND ?= $(HANDOFF)/brr_beam.gds
GDS_BAD := $(BUILD)/compare_gds/bad

compare-gds:
	python3 scripts/compare_gds.py $(GDS_FIRST) $(GDS_SECOND)

# Byte 38 is the first letter of the library name in every stream, since HEADER and BGNLIB
# before it have fixed lengths. The cut copy ends on an odd byte, so inside a record.
bad-compare-gds: $(GDS_FIRST)
	@mkdir -p $(GDS_BAD)
	python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[38] ^= 1; open(sys.argv[2], "wb").write(data)' \
		$(GDS_FIRST) $(GDS_BAD)/library_name.gds
	$(call expect_failure,python3 scripts/compare_gds.py $(GDS_FIRST) $(GDS_BAD)/library_name.gds,$(GDS_BAD)/library_name.txt,DIFFERENT at byte 34: LIBNAME record,1)
	head -c 1001 $(GDS_FIRST) > $(GDS_BAD)/cut.gds
	$(call expect_failure,python3 scripts/compare_gds.py $(GDS_FIRST) $(GDS_BAD)/cut.gds,$(GDS_BAD)/cut.txt,FAIL inputs: .*/cut.gds,2)

# each view against its netlist with every input driven by its transition, as the views
# were written, which parts the driving cell's share of a difference from the arcs' own,
# with the whole paths from two ports both ways; run after make handoff
.PHONY: handoff-transitions
handoff-transitions:
	mkdir -p $(RECORDS)
	REPORT_PORTS='scan_in[1]' python3 scripts/check_handoff.py $(HANDOFF) --signoff $(SIGNOFF_DIR) --only views \
		--port-drive transition --logs $(RECORDS)/views_transition --jobs 4 > $(RECORDS)/views_transition.txt
	REPORT_PORTS='scan_in[1] rst_core_n' python3 scripts/check_handoff.py $(HANDOFF) --signoff $(SIGNOFF_DIR) \
		--only views --corners slow --logs $(RECORDS)/views_cell --jobs 4 > $(RECORDS)/views_cell.txt

# worst slack through each group of partition pins in the top, with the partitions' views
# and flat, in both modes at both corners, and one group's worst path in full; run after
# make handoff, whose constraints name the port budgets' reference pins
PORT_GROUP_REPORT ?= resets setup
.PHONY: port-groups
port-groups: | $(signoff_runs)
	mkdir -p $(RECORDS)
	for views in hier flat; do for run in $(flat_runs); do \
	  $(flat_inputs) VIEWS=$$views MODE=$${run%-*} CORNER=$${run#*-} REPORT_GROUP='$(PORT_GROUP_REPORT)' \
	    SDC_FILE=$(HANDOFF)/brr_top_$${run%-*}_$${run#*-}.sdc PARTITION_VIEW=$(BEAM)/brr_beam_$${run#*-}.lib \
	    $(call sta_script,port_groups) > $(RECORDS)/port_groups_$${views}_$$run.txt 2>&1 || exit 1; \
	done; done

# trial, for the run records: the partition's views written at the transitions that the top
# gives at its pins, timed flat, and the port groups timed with them; run after make handoff
TRIAL_VIEWS = $(RECORDS)/trial_views
trial_view = $(flat_inputs) CORNER=$(1) SDC_FILE=$(HANDOFF)/brr_top_func_$(1).sdc \
	  PORT_SLEWS=$(BEAM)/brr_beam_port_slews_$(1).tcl OUTPUT=$(TRIAL_VIEWS)/brr_beam_port_slews_$(1).tcl \
	  $(call sta_script,pin_transitions) > $(TRIAL_VIEWS)/logs/pin_transitions_$(1).log 2>&1 && \
	$(beam_vars) THREADS=4 ABSTRACT_DB=$(ABSTRACT_DB) VIEW_DIR=$(TRIAL_VIEWS) \
	  $(call view_vars,$(1),$(BEAM)/abstract_parasitics,$(TRIAL_VIEWS)/brr_beam) \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/abstract.tcl > $(TRIAL_VIEWS)/logs/abstract_$(1).log 2>&1 && \
	$(flat_inputs) VIEWS=hier MODE=func CORNER=$(1) SDC_FILE=$(HANDOFF)/brr_top_func_$(1).sdc \
	  PARTITION_VIEW=$(TRIAL_VIEWS)/brr_beam_$(1).lib $(call sta_script,port_groups) \
	  > $(TRIAL_VIEWS)/port_groups_hier_func-$(1).txt 2>&1
.PHONY: trial-views
trial-views: | $(signoff_runs)
	mkdir -p $(TRIAL_VIEWS)/logs
	$(call trial_view,slow)
	$(call trial_view,fast)

# trial, for the run records: the partition's views written with a bound on the early
# transition at its data inputs and on the late transition at its clock inputs, and an
# early view whose delay arcs to the outputs are written with the clock inputs at an early
# transition; the port groups timed with the late views alone and with both, in both
# modes; run after make handoff
TRIAL_BOUND = $(RECORDS)/trial_bound_views
trial_bound_early := slow:0.04 fast:0.02
trial_bound_clock := slow:0.35 fast:0.25
trial_bound_clock_early := slow:0.20 fast:0.12
trial_bound_value = $(word 2,$(subst :, ,$(filter $(2):%,$(1))))
trial_bound_session = $(beam_vars) THREADS=4 ABSTRACT_DB=$(ABSTRACT_DB) VIEW_DIR=$(2) \
	  $(call view_vars,$(1),$(BEAM)/abstract_parasitics,$(2)/brr_beam) \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/abstract.tcl > $(TRIAL_BOUND)/logs/$(3)_$(1).log 2>&1
trial_bound_groups = $(flat_inputs) VIEWS=hier MODE=$$mode CORNER=$(1) SDC_FILE=$(HANDOFF)/brr_top_$${mode}_$(1).sdc \
	    PARTITION_VIEW=$(TRIAL_BOUND)/brr_beam_$(1).lib $(2) $(call sta_script,port_groups) \
	    > $(TRIAL_BOUND)/port_groups_$(3)_$$mode-$(1).txt 2>&1 || exit 1
trial_bound_view = python3 scripts/bound_port_slews.py $(BEAM)/brr_beam_port_slews_$(1).tcl \
	  $(TRIAL_BOUND)/brr_beam_port_slews_$(1).tcl --early $(call trial_bound_value,$(trial_bound_early),$(1)) \
	  --clock-late $(call trial_bound_value,$(trial_bound_clock),$(1)) && \
	python3 scripts/bound_port_slews.py $(BEAM)/brr_beam_port_slews_$(1).tcl \
	  $(TRIAL_BOUND)/early/brr_beam_port_slews_$(1).tcl --early $(call trial_bound_value,$(trial_bound_early),$(1)) \
	  --clock-early $(call trial_bound_value,$(trial_bound_clock_early),$(1)) && \
	$(call trial_bound_session,$(1),$(TRIAL_BOUND),abstract) && \
	$(call trial_bound_session,$(1),$(TRIAL_BOUND)/early,abstract_early) && \
	python3 scripts/merge_early_view.py $(TRIAL_BOUND)/brr_beam_$(1).lib $(TRIAL_BOUND)/early/brr_beam_$(1).lib \
	  $(TRIAL_BOUND)/brr_beam_$(1)_early.lib && \
	for mode in func shift; do \
	  $(call trial_bound_groups,$(1),,hier); \
	  $(call trial_bound_groups,$(1),PARTITION_VIEW_EARLY=$(TRIAL_BOUND)/brr_beam_$(1)_early.lib,early_late); \
	done
.PHONY: trial-bound-views
trial-bound-views: | $(signoff_runs)
	mkdir -p $(TRIAL_BOUND)/logs $(TRIAL_BOUND)/early
	$(call trial_bound_view,slow)
	$(call trial_bound_view,fast)

# worst paths and power split of both levels from their whole sign-off runs, as fragments
# for the run records
RECORDS := $(BUILD)/records
excerpt_corners = --slow-corner $(call signoff_corner,slow) --fast-corner $(call signoff_corner,fast)
.PHONY: path-excerpts power-split bad-path-excerpts bad-power-split

path-excerpts: | $(signoff_runs)
	python3 scripts/path_excerpts.py $(SIGNOFF_DIR)/brr_beam --output $(RECORDS)/paths_brr_beam.rst $(excerpt_corners)
	python3 scripts/path_excerpts.py $(SIGNOFF_DIR)/brr_top --output $(RECORDS)/paths_brr_top.rst $(excerpt_corners)

power-split: | $(signoff_runs)
	python3 scripts/power_split.py --partition-run $(SIGNOFF_DIR)/brr_beam --top-run $(SIGNOFF_DIR)/brr_top \
		--output $(RECORDS)/power_split.rst

# copies of the partition's run, one with the first slack line cut from its slow setup report
# and one whose report.json puts that report's worst slack 1 ps higher
bad_excerpts := $(RECORDS)/bad
bad_slack_key := setup_slack_func_$(call signoff_corner,slow)_ns

bad-path-excerpts: | $(signoff_runs)
	rm -rf $(bad_excerpts) && mkdir -p $(bad_excerpts)/slack_cut $(bad_excerpts)/slack_figure
	cd $(SIGNOFF_DIR)/brr_beam && cp --parents report.json timing/*/*/setup.rpt timing/*/*/hold.rpt $(abspath $(bad_excerpts))/slack_cut/
	cp -r $(bad_excerpts)/slack_cut/. $(bad_excerpts)/slack_figure/
	sed -i '0,/ slack (/{/ slack (/d}' $(bad_excerpts)/slack_cut/timing/func/$(call signoff_corner,slow)/setup.rpt
	$(call expect_failure,python3 scripts/path_excerpts.py $(bad_excerpts)/slack_cut --output $(bad_excerpts)/slack_cut.rst $(excerpt_corners),$(bad_excerpts)/slack_cut.txt,FAIL brr_beam func setup: .*path 1: .*no slack line,1)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"][sys.argv[2]] += 0.001; json.dump(report, open(sys.argv[1], "w"))' \
		$(bad_excerpts)/slack_figure/report.json $(bad_slack_key)
	$(call expect_failure,python3 scripts/path_excerpts.py $(bad_excerpts)/slack_figure --output $(bad_excerpts)/slack_figure.rst $(excerpt_corners),$(bad_excerpts)/slack_figure.txt,FAIL brr_beam func setup: worst slack [-0-9.]+ ns in .* differs from report.json,1)
	python3 scripts/bad_signoff_run.py failed_verdict $(SIGNOFF_DIR)/brr_beam $(bad_excerpts)/failed_verdict
	$(call expect_failure,python3 scripts/path_excerpts.py $(bad_excerpts)/failed_verdict --output $(bad_excerpts)/failed_verdict.rst $(excerpt_corners),$(bad_excerpts)/failed_verdict.txt,FAIL run: .* verdict SIGNOFF FAIL,1)
	python3 scripts/bad_signoff_run.py partial_run $(SIGNOFF_DIR)/brr_beam $(bad_excerpts)/partial_run
	$(call expect_failure,python3 scripts/path_excerpts.py $(bad_excerpts)/partial_run --output $(bad_excerpts)/partial_run.rst $(excerpt_corners),$(bad_excerpts)/partial_run.txt,FAIL run: .* a partial run,1)
	test ! -e $(bad_excerpts)/failed_verdict.rst && test ! -e $(bad_excerpts)/partial_run.rst

# a copy of the top's run whose clock power is raised by 1% of its total
bad_power := $(RECORDS)/bad_power

bad-power-split: | $(signoff_runs)
	rm -rf $(bad_power) && mkdir -p $(bad_power)/brr_top/power
	ln -s $(abspath $(SIGNOFF_DIR))/brr_top/power/instances.tsv $(bad_power)/brr_top/power/
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); figures = report["figures"]; figures["clock_power_mw"] += 0.01 * figures["power_mw"]; json.dump(report, open(sys.argv[2], "w"))' \
		$(SIGNOFF_DIR)/brr_top/report.json $(bad_power)/brr_top/report.json
	$(call expect_failure,python3 scripts/power_split.py --partition-run $(SIGNOFF_DIR)/brr_beam --top-run $(bad_power)/brr_top --output $(bad_power)/power_split.rst,$(bad_power)/power_split.txt,FAIL brr_top: clock.* add up to [0-9.]+ mW,1)

# how often each register takes new data on the workload, on the RTL
DUTY := $(RECORDS)/duty
.PHONY: register-duty bad-register-duty

register-duty:
	scripts/register_duty.sh rtl $(DUTY)

bad-register-duty:
	@mkdir -p $(DUTY)-bad
	printf 'level\tunit\tinstance\tmodule\tregister\tbits\twidth\tregistered\tclock\tdomain\tenable\ntop\tbrr_merge\tbrr_top.u_merge\tbrr_merge\tweighted_total\t32\t32\t31:0\tclk_core\tclk_core\tno\n' > $(DUTY)-bad/registers.tsv
	$(call expect_failure,DUTY_REGISTERS=$(DUTY)-bad/registers.tsv scripts/register_duty.sh rtl $(DUTY)-bad/run,$(DUTY)-bad.txt,FAIL probe: 1 registers of .* not found in the bench,1)

# clock trees of both routed levels, and the clock and register power by stage and unit
CLOCK_PROFILE := $(RECORDS)/clock-profile
.PHONY: clock-trees clock-profile

clock-trees: $(CLOCK_PROFILE)/beam_tree.tsv $(CLOCK_PROFILE)/top_tree.tsv

$(CLOCK_PROFILE)/beam_tree.tsv: $(BEAM)/7_eco.odb scripts/clock_tree.tcl
	@mkdir -p $(@D)
	DATABASE=$(BEAM)/7_eco.odb OUTPUT=$@ CLOCK_PORTS="clk_core clk_smp" \
		openroad -no_init -no_splash -exit scripts/clock_tree.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(CLOCK_PROFILE)/top_tree.tsv: $(TOP)/7_eco.odb scripts/clock_tree.tcl
	@mkdir -p $(@D)
	DATABASE=$(TOP)/7_eco.odb OUTPUT=$@ CLOCK_PORTS="clk_core clk_smp clk_fmt" \
		openroad -no_init -no_splash -exit scripts/clock_tree.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

clock-profile: clock-trees register-duty | $(signoff_runs)
	python3 scripts/clock_power.py brr_beam $(SIGNOFF_DIR)/brr_beam/report.json $(SIGNOFF_DIR)/brr_beam/power/instances.tsv \
		$(SIGNOFF_DIR)/brr_beam/power/clocks.log $(CLOCK_PROFILE)/beam_tree.tsv $(DUTY)/duty.tsv \
		--output $(CLOCK_PROFILE)/brr_beam.rst
	python3 scripts/clock_power.py brr_top $(SIGNOFF_DIR)/brr_top/report.json $(SIGNOFF_DIR)/brr_top/power/instances.tsv \
		$(SIGNOFF_DIR)/brr_top/power/clocks.log $(CLOCK_PROFILE)/top_tree.tsv $(DUTY)/duty.tsv \
		--output $(CLOCK_PROFILE)/brr_top.rst

# the partition alone from its clock pins, on its whole run's slow extraction
.PHONY: partition-insertion
partition-insertion: $(FLAT)/partition_insertion.txt

$(FLAT)/partition_insertion.txt: $(BEAM)/7_eco.odb scripts/clock_skew.tcl constraints/brr_beam_func.sdc | $(signoff_runs)
	@mkdir -p $(@D)/bad
	PARTITION_RUN=$(SIGNOFF_DIR)/brr_beam PARTITION_DATABASE=$(BEAM)/7_eco.odb \
		openroad -no_init -no_splash -exit scripts/clock_skew.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	@mv $@.log $@
	$(call expect_failure,PARTITION_RUN=$(SIGNOFF_DIR)/brr_beam PARTITION_DATABASE=$(BEAM)/6_final.odb openroad -no_init -no_splash -exit scripts/clock_skew.tcl,$(FLAT)/bad/partition_insertion.txt,FAIL inputs: .*6_final.odb is not among the inputs,2)

# pictures of the routed top by unit and of both levels' clock trees, the databases only read
IMAGES := $(BUILD)/images
.PHONY: top-unit-image clock-tree-images

top-unit-image: $(IMAGES)/top_units.png

$(IMAGES)/top_units.png: $(TOP)/7_eco.odb $(BEAM)/7_eco.odb $(TOP)/1_synth.v $(TOP)/7_eco.v flow/image.tcl flow/image.py
	@mkdir -p $(@D)
	LEVEL_DIR=$(TOP) IMAGE_DB=7_eco.odb IMAGE_NAMES=1 IMAGE_BOXES=$(@D)/top_units.txt IMAGE_PARTITION_DB=$(BEAM)/7_eco.odb \
		openroad -no_init -no_splash -exit $(FLOW_DIR)/image.tcl > $(@D)/top_units_boxes.log 2>&1 || { tail -20 $(@D)/top_units_boxes.log; exit 1; }
	klayout -zz -r $(FLOW_DIR)/image.py -rd boxes=$(@D)/top_units.txt -rd png=$@ -rd width=1000 -rd synth=$(TOP)/1_synth.v \
		-rd routed_netlist=$(TOP)/7_eco.v -rd rtl=rtl -rd liberty=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		-rd macro_libraries="$(foreach macro,$(top_macros),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)" \
		> $(@D)/top_units.log 2>&1 || { tail -20 $(@D)/top_units.log; exit 1; }

clock-tree-images: $(IMAGES)/beam_clock_tree.png $(IMAGES)/top_clock_tree.png

$(IMAGES)/beam_clock_tree.png: $(CLOCK_PROFILE)/beam_tree.tsv $(BEAM)/7_eco.def scripts/clock_tree_image.py
	@mkdir -p $(@D)
	python3 scripts/clock_tree_image.py $< --def $(BEAM)/7_eco.def \
		$(foreach macro,$(beam_macros),--lef $(SRAM_DIR)/lef/$(macro).lef) --output $@ --width 600 \
		--title "brr_beam clock trees, $(BEAM)/7_eco.odb"

$(IMAGES)/top_clock_tree.png: $(CLOCK_PROFILE)/top_tree.tsv $(TOP)/7_eco.def $(BEAM)/brr_beam.lef scripts/clock_tree_image.py
	@mkdir -p $(@D)
	python3 scripts/clock_tree_image.py $< --def $(TOP)/7_eco.def \
		$(foreach macro,$(top_macros),--lef $(SRAM_DIR)/lef/$(macro).lef) --lef $(BEAM)/brr_beam.lef --output $@ --width 1000 \
		--title "brr_top clock trees, $(TOP)/7_eco.odb"

# reset release and four-state simulation on the routed netlists of both levels
RESET_NETLIST := $(BUILD)/resetcheck/netlist

.PHONY: beam-reset-release top-reset-release beam-fourstate top-fourstate bad-netlist-resets

beam-reset-release: $(BEAM)/7_eco.v
	scripts/check_reset_release.sh --netlist beam $(BEAM)/7_eco.v $(RESET_NETLIST)/release-beam

top-reset-release: $(TOP)/7_eco.v $(BEAM)/7_eco.v
	scripts/check_reset_release.sh --netlist top $(TOP)/7_eco.v $(BEAM)/7_eco.v $(RESET_NETLIST)/release-top

beam-fourstate: $(BEAM)/7_eco.v
	scripts/check_fourstate.sh --netlist beam $(BEAM)/7_eco.v $(RESET_NETLIST)/fourstate-beam

top-fourstate: $(TOP)/7_eco.v $(BEAM)/7_eco.v
	scripts/check_fourstate.sh --netlist top $(TOP)/7_eco.v $(BEAM)/7_eco.v $(RESET_NETLIST)/fourstate-top

# each netlist form must fail on a copy with one fault: a register stage added to the smp
# reset, the reset pin of the smp synchronizer's second stage tied high, a port register
# without reset (st_open in the partition, s_axi_bvalid at the top)
RESET_BAD := $(RESET_NETLIST)/bad

bad-netlist-resets: $(TOP)/7_eco.v $(BEAM)/7_eco.v
	rm -rf $(RESET_BAD) && mkdir -p $(RESET_BAD)
	python3 scripts/bad_reset_netlist.py extra_stage rst_smp_n $(BEAM)/7_eco.v $(RESET_BAD)/beam_extra_stage.v --clock clk_smp
	$(call expect_failure,scripts/check_reset_release.sh --netlist beam $(RESET_BAD)/beam_extra_stage.v $(RESET_BAD)/release-beam-extra-stage,$(RESET_BAD)/release_beam_extra_stage.txt,FAIL smp: .* to 2 clk_smp edges,1)
	python3 scripts/bad_reset_netlist.py extra_stage u_clkrst.smp_sync_n $(TOP)/7_eco.v $(RESET_BAD)/top_extra_stage.v
	$(call expect_failure,scripts/check_reset_release.sh --netlist top $(RESET_BAD)/top_extra_stage.v $(BEAM)/7_eco.v $(RESET_BAD)/release-top-extra-stage,$(RESET_BAD)/release_top_extra_stage.txt,FAIL smp: .* to 4 clk_smp edges,1)
	python3 scripts/bad_reset_netlist.py tie_reset u_clkrst.smp_sync_n_reg $(TOP)/7_eco.v $(RESET_BAD)/top_tied_sync.v
	$(call expect_failure,scripts/check_reset_release.sh --netlist top $(RESET_BAD)/top_tied_sync.v $(BEAM)/7_eco.v $(RESET_BAD)/release-top-tied-sync,$(RESET_BAD)/release_top_tied_sync.txt,FAIL smp: .* [1-9][0-9]* errors,1)
	python3 scripts/bad_reset_netlist.py unreset_output st_open $(BEAM)/7_eco.v $(RESET_BAD)/beam_unreset.v
	$(call expect_failure,scripts/check_fourstate.sh --netlist beam $(RESET_BAD)/beam_unreset.v $(RESET_BAD)/fourstate-beam-unreset,$(RESET_BAD)/fourstate_beam_unreset.txt,FAIL idle after reset. disabled: [1-9],1)
	python3 scripts/bad_reset_netlist.py unreset_output s_axi_bvalid $(TOP)/7_eco.v $(RESET_BAD)/top_unreset.v
	$(call expect_failure,scripts/check_fourstate.sh --netlist top $(RESET_BAD)/top_unreset.v $(BEAM)/7_eco.v $(RESET_BAD)/fourstate-top-unreset,$(RESET_BAD)/fourstate_top_unreset.txt,FAIL idle after reset: [1-9],1)

# stricter antenna deck on both GDS files, one thread each (the top takes over an hour);
# at the top a ratio up to 220 may stand, in the partition none
ANTENNA := $(BUILD)/antenna
.PHONY: check-antenna-strict bad-antenna-strict

check-antenna-strict: $(ANTENNA)/brr_beam.txt $(ANTENNA)/brr_top.txt

$(ANTENNA)/brr_beam.txt: $(BEAM)/7_eco.gds scripts/check_antenna_strict.sh
	@mkdir -p $(@D)
	scripts/check_antenna_strict.sh $< brr_beam 0 $(ANTENNA)/brr_beam > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@mv $@.log $@

$(ANTENNA)/brr_top.txt: $(TOP)/7_eco.gds scripts/check_antenna_strict.sh
	@mkdir -p $(@D)
	scripts/check_antenna_strict.sh $< brr_top 220 $(ANTENNA)/brr_top > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@mv $@.log $@

# a gate on a 150 um Metal2 wire, bare and with a driver that only Metal3 joins, must fail;
# the same driver joined on Metal2 must pass
bad-antenna-strict: tests/cases/antenna_gds.py scripts/check_antenna_strict.sh
	@mkdir -p $(ANTENNA)/bad
	for variant in bare metal3 metal2; do \
		klayout -b -r tests/cases/antenna_gds.py -rd variant=$$variant -rd output=$(ANTENNA)/bad/$$variant.gds || exit 1; \
	done
	$(call expect_failure,scripts/check_antenna_strict.sh $(ANTENNA)/bad/bare.gds antenna_case 220 $(ANTENNA)/bad/bare,$(ANTENNA)/bad/bare.txt,FAIL net: Ant.b ratio 461.85 at Metal2,1)
	$(call expect_failure,scripts/check_antenna_strict.sh $(ANTENNA)/bad/metal3.gds antenna_case 220 $(ANTENNA)/bad/metal3,$(ANTENNA)/bad/metal3.txt,FAIL net: Ant.b ratio 461.85 at Metal2,1)
	scripts/check_antenna_strict.sh $(ANTENNA)/bad/metal2.gds antenna_case 0 $(ANTENNA)/bad/metal2 > $(ANTENNA)/bad/metal2.txt 2>&1 \
		|| { tail -20 $(ANTENNA)/bad/metal2.txt; exit 1; }

# everything that signs the design off: the command on both levels and the own checks;
# run with -k, since each miss stops only its own target
.PHONY: signoff handoff
signoff: beam-signoff top-signoff check-scan-shift flat-timing clock-skew check-channels ir-levels \
	bad-own-checks check-fourstate check-reset-release beam-check check-latency \
	beam-reset-release top-reset-release beam-fourstate top-fourstate bad-netlist-resets \
	check-antenna-strict bad-antenna-strict partition-insertion

# checks
.PHONY: ci test beam-check beam-early top-early check-fourstate check-reset-release beam-scan-shift \
	check-scan-shift flat-timing clock-skew check-channels ir-levels bad-own-checks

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

beam-scan-shift: $(BEAM)/4_place.odb
	SCAN_SHIFT_DIR=$(BEAM)/scan_shift_placed scripts/check_scan_shift.sh beam $(BEAM)/4_place.odb

check-scan-shift: $(BEAM)/7_eco.odb $(TOP)/7_eco.odb
	SCAN_SHIFT_DIR=$(BEAM)/scan_shift scripts/check_scan_shift.sh beam $(BEAM)/7_eco.odb
	SCAN_SHIFT_DIR=$(TOP)/scan_shift scripts/check_scan_shift.sh top $(TOP)/7_eco.odb $(BEAM)/7_eco.odb

check-reset-release:
	scripts/check_reset_release.sh
