# FLOW STAGES
# Each stage writes under build/flow/STAGE and runs again only when the content of its inputs changes.
# A stage's inputs.sha256 holds the hashes of its scripts, settings and upstream results, and is rewritten
# only when that content differs, so file dates alone never start a stage.

FLOW_DIR := flow
FLOW_BUILD := build/flow
DESIGN_TOP := lre
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# SETTINGS BY STAGE
CORE_PERIOD_PS := 888.9
CORE_UTILIZATION := 52
BITMAP_BANK_PATTERN := *u_bitmap_engine*
PACER_BANK_PATTERN := *u_pacer*
OFF_CHAIN_PATTERNS := *meta_q*
PLACE_DENSITY := 0.65
# The ECO stage brings the core_clk tree's late sinks forward and mends setup at SS on the routed design's extracted
# parasitics by threshold-voltage swaps, which need no routing (ECO_REPAIR=swap). ECO_REPAIR=full repairs with new
# cells (clock balance, slew, setup at SS, hold at FF in both modes) and routes the changes, and ECO_REPAIR=0 passes
# the routed design through with its slack reported.
ECO_REPAIR := swap
# The lane stage (make lane, outside the build: the final stage reads the ECO stage's database) routes the leaf nets
# of the lanes in LANE_LEAVES again (lane_leaf.tcl), then resizes the port buffers of the lanes in LANE_LANES, the clock
# pin's among them, where a size narrows the spread of their bits or centres the lane (lane.tcl), choosing among each
# buffer's own size and these. Both route their nets in a scratch copy of the layout (lane_nets.tcl). On run final-28's
# ECO database it estimated tx1 at -0.19 ps late and -0.29 ps early at SS, and once routed gave -0.90 and -0.67 ps
# (run lane-3, runs/036), so no layout carries it.
LANE_LEAVES := 1
LANE_LANES := 1
LANE_SIZES := BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL

FLOW_ENV = DESIGN_TOP=$(DESIGN_TOP) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) FLOW_CORNERS=slow
OPENROAD := openroad -no_init -exit
FLOW_COMMON := $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/setup.tcl $(FUNC_SDC)

SYNTH_INPUTS = design.json $(DESIGN_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/platform.tcl
SYNTH_SETTINGS = $(CORE_PERIOD_PS)
FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth/$(DESIGN_TOP).v $(FLOW_COMMON) $(FLOW_DIR)/floorplan_stage.tcl \
  $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/taps.tcl $(FLOW_DIR)/tx_launch.tcl \
  $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/reserve_m7.tcl
FLOORPLAN_SETTINGS = $(CORE_UTILIZATION) $(BITMAP_BANK_PATTERN) $(PACER_BANK_PATTERN) $(OFF_CHAIN_PATTERNS)
PLACE_INPUTS = $(FLOW_BUILD)/floorplan/$(DESIGN_TOP).odb $(FLOW_COMMON) $(FLOW_DIR)/routing.tcl \
  $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/scan_enable_tree.tcl $(FLOW_DIR)/report.tcl
PLACE_SETTINGS = $(PLACE_DENSITY)
CTS_INPUTS = $(FLOW_BUILD)/place/$(DESIGN_TOP).odb $(FLOW_BUILD)/place/scan_chains.txt $(FLOW_COMMON) \
  $(FLOW_DIR)/routing.tcl $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_reorder.tcl $(FLOW_DIR)/clock_gates.tcl \
  $(FLOW_DIR)/balance_clock.tcl $(FLOW_DIR)/balance_tx.tcl $(FLOW_DIR)/repair.tcl $(FLOW_DIR)/report.tcl
GRT_INPUTS = $(FLOW_BUILD)/cts/$(DESIGN_TOP).odb $(FLOW_COMMON) $(FLOW_DIR)/routing.tcl $(FLOW_DIR)/route_global.tcl \
  $(SHIFT_SDC) $(FLOW_DIR)/divider_flop.tcl $(FLOW_DIR)/balance_routed.tcl $(FLOW_DIR)/rx_registers.tcl \
  $(FLOW_DIR)/report.tcl
ROUTE_INPUTS = $(FLOW_BUILD)/grt/$(DESIGN_TOP).odb $(FLOW_COMMON) $(FLOW_DIR)/routing.tcl $(FLOW_DIR)/route.tcl
ECO_INPUTS = $(FLOW_BUILD)/route/$(DESIGN_TOP).odb $(FLOW_COMMON) $(SHIFT_SDC) $(FLOW_DIR)/routing.tcl \
  $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/eco_hold.tcl $(FLOW_DIR)/eco_finish.tcl \
  $(FLOW_DIR)/divider_flop.tcl $(FLOW_DIR)/balance_routed.tcl $(FLOW_DIR)/rx_registers.tcl $(FLOW_DIR)/clock_swap.tcl \
  $(FLOW_DIR)/eco_swap.tcl $(FLOW_DIR)/skew_swap.tcl $(FLOW_DIR)/hold_swap.tcl $(FLOW_DIR)/slew_swap.tcl $(FLOW_DIR)/eco_route.tcl \
  $(FLOW_DIR)/tx_centre.tcl $(FLOW_DIR)/tx_corner.tcl $(FLOW_DIR)/tx_chain.tcl $(FLOW_DIR)/eco_hold_swap.tcl \
  $(FLOW_DIR)/eco_hold_verify.tcl $(FLOW_DIR)/capture_swap.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/report.tcl
LANE_INPUTS = $(FLOW_BUILD)/eco/$(DESIGN_TOP).odb $(FLOW_COMMON) $(FLOW_DIR)/routing.tcl $(FLOW_DIR)/eco_common.tcl \
  $(FLOW_DIR)/tx_chain.tcl $(FLOW_DIR)/lane.tcl $(FLOW_DIR)/lane_corner.tcl $(FLOW_DIR)/extract.tcl \
  $(FLOW_DIR)/lane_scratch.py $(FLOW_DIR)/lane_route.tcl $(FLOW_DIR)/lane_copy.py $(FLOW_DIR)/lane_check.tcl \
  $(FLOW_DIR)/lane_nets.tcl $(FLOW_DIR)/lane_markers.tcl $(FLOW_DIR)/lane_leaf.tcl \
  $(FLOW_DIR)/eco_swap.tcl
LANE_SETTINGS = $(LANE_LEAVES) $(LANE_LANES) $(LANE_SIZES)
FINAL_INPUTS = $(FLOW_BUILD)/eco/$(DESIGN_TOP).odb $(FLOW_COMMON) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/stream_gds.py
KIT_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeram7_256x34 fakeram_256x128,$(KIT_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The hash of a stage's inputs is written anew only when it changes. The scratch file is named by the shell's process
# id, so that makes running side by side on one checkout never share it.
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# A stage runs in its own folder, records its time, and moves its result into place only on success.
define run_stage
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	( $(3) ) > $(FLOW_BUILD)/$(1)/$(1).log 2>&1 || { echo "flow: $(1) failed, see $(FLOW_BUILD)/$(1)/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(FLOW_BUILD)/$(1)/time.txt; \
	cat $(FLOW_BUILD)/$(1)/time.txt
	@mv $(FLOW_BUILD)/$(1)/$(2).new $(FLOW_BUILD)/$(1)/$(2)
endef

.PHONY: synth floorplan place cts grt route eco lane final check-floorplan check-constraints check-constraints-func \
  check-constraints-shift FORCE
FORCE:

synth: $(FLOW_BUILD)/synth/$(DESIGN_TOP).v
floorplan: $(FLOW_BUILD)/floorplan/$(DESIGN_TOP).odb
place: $(FLOW_BUILD)/place/$(DESIGN_TOP).odb
cts: $(FLOW_BUILD)/cts/$(DESIGN_TOP).odb
grt: $(FLOW_BUILD)/grt/$(DESIGN_TOP).odb
route: $(FLOW_BUILD)/route/$(DESIGN_TOP).odb
eco: $(FLOW_BUILD)/eco/$(DESIGN_TOP).odb
lane: $(FLOW_BUILD)/lane/$(DESIGN_TOP).odb
final: $(FLOW_BUILD)/final/$(DESIGN_TOP).odb

# SYNTHESIS
$(FLOW_BUILD)/synth/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(FLOW_BUILD)/synth/$(DESIGN_TOP).v: $(FLOW_BUILD)/synth/inputs.sha256
	$(call run_stage,synth,$(DESIGN_TOP).v,$(FLOW_ENV) STAGE_DIR=$(FLOW_BUILD)/synth CORE_PERIOD_PS=$(CORE_PERIOD_PS) \
	  DESIGN_FILES="$(DESIGN_FILES)" STAGE_OUTPUT=$(FLOW_BUILD)/synth/$(DESIGN_TOP).v.new yosys -c $(FLOW_DIR)/synth.tcl)

# FLOORPLAN, TAPS, GRID AND M7 RESERVATION
$(FLOW_BUILD)/floorplan/inputs.sha256: $(FLOW_BUILD)/synth/$(DESIGN_TOP).v FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(FLOW_BUILD)/floorplan/$(DESIGN_TOP).odb: $(FLOW_BUILD)/floorplan/inputs.sha256
	$(call run_stage,floorplan,$(DESIGN_TOP).odb,$(FLOW_ENV) STAGE_DIR=$(FLOW_BUILD)/floorplan \
	  STAGE_INPUT=$(FLOW_BUILD)/synth/$(DESIGN_TOP).v STAGE_OUTPUT=$(FLOW_BUILD)/floorplan/$(DESIGN_TOP).odb.new \
	  CORE_UTILIZATION=$(CORE_UTILIZATION) BITMAP_BANK_PATTERN='$(BITMAP_BANK_PATTERN)' \
	  PACER_BANK_PATTERN='$(PACER_BANK_PATTERN)' OFF_CHAIN_PATTERNS='$(OFF_CHAIN_PATTERNS)' \
	  $(OPENROAD) $(FLOW_DIR)/floorplan_stage.tcl)

# PLACEMENT WITH REPAIR
$(FLOW_BUILD)/place/inputs.sha256: $(FLOW_BUILD)/floorplan/$(DESIGN_TOP).odb FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(FLOW_BUILD)/place/$(DESIGN_TOP).odb: $(FLOW_BUILD)/place/inputs.sha256
	$(call run_stage,place,$(DESIGN_TOP).odb,$(FLOW_ENV) STAGE_DIR=$(FLOW_BUILD)/place \
	  STAGE_INPUT=$(FLOW_BUILD)/floorplan/$(DESIGN_TOP).odb STAGE_OUTPUT=$(FLOW_BUILD)/place/$(DESIGN_TOP).odb.new \
	  PLACE_DENSITY=$(PLACE_DENSITY) $(OPENROAD) $(FLOW_DIR)/place.tcl)

# CLOCK TREES WITH TIMING REPAIR
$(FLOW_BUILD)/cts/inputs.sha256: $(FLOW_BUILD)/place/$(DESIGN_TOP).odb FORCE
	$(call content_stamp,$(CTS_INPUTS),)

$(FLOW_BUILD)/cts/$(DESIGN_TOP).odb: $(FLOW_BUILD)/cts/inputs.sha256
	$(call run_stage,cts,$(DESIGN_TOP).odb,\
	  $(FLOW_ENV) STAGE_DIR=$(FLOW_BUILD)/cts STAGE_INPUT=$(FLOW_BUILD)/place/$(DESIGN_TOP).odb \
	    STAGE_OUTPUT=$(FLOW_BUILD)/cts/balanced.odb $(OPENROAD) $(FLOW_DIR)/cts.tcl && \
	  $(FLOW_ENV) STAGE_DIR=$(FLOW_BUILD)/cts STAGE_INPUT=$(FLOW_BUILD)/cts/balanced.odb FLOW_CORNERS=fast \
	    CLOCK_TREE_BUILT=1 REPAIR=hold STAGE_OUTPUT=$(FLOW_BUILD)/cts/hold.odb $(OPENROAD) $(FLOW_DIR)/repair.tcl && \
	  $(FLOW_ENV) STAGE_DIR=$(FLOW_BUILD)/cts STAGE_INPUT=$(FLOW_BUILD)/cts/hold.odb \
	    CLOCK_TREE_BUILT=1 REPAIR=setup STAGE_OUTPUT=$(FLOW_BUILD)/cts/$(DESIGN_TOP).odb.new $(OPENROAD) $(FLOW_DIR)/repair.tcl)

# GLOBAL ROUTING WITH TIMING REPAIR
# Five sessions on global-route parasitics (route_global.tcl): setup at SS with the tree balance, hold at SS and FF,
# hold at FF alone, hold at the scan and rx capture inputs at FF alone in shift, and slew and setup at SS again.
$(FLOW_BUILD)/grt/inputs.sha256: $(FLOW_BUILD)/cts/$(DESIGN_TOP).odb FORCE
	$(call content_stamp,$(GRT_INPUTS),)

GRT_SESSION = $(FLOW_ENV) STAGE_DIR=$(FLOW_BUILD)/grt CLOCK_TREE_BUILT=1
GRT_SCRIPT = $(OPENROAD) $(FLOW_DIR)/route_global.tcl
$(FLOW_BUILD)/grt/$(DESIGN_TOP).odb: $(FLOW_BUILD)/grt/inputs.sha256
	$(call run_stage,grt,$(DESIGN_TOP).odb,\
	  GRT_PASS=setup STAGE_INPUT=$(FLOW_BUILD)/cts/$(DESIGN_TOP).odb STAGE_OUTPUT=$(FLOW_BUILD)/grt/setup.odb \
	    $(GRT_SESSION) $(GRT_SCRIPT) && \
	  GRT_PASS=hold STAGE_INPUT=$(FLOW_BUILD)/grt/setup.odb STAGE_OUTPUT=$(FLOW_BUILD)/grt/hold.odb \
	    $(GRT_SESSION) FLOW_CORNERS="slow fast" $(GRT_SCRIPT) && \
	  GRT_PASS=hold_fast STAGE_INPUT=$(FLOW_BUILD)/grt/hold.odb STAGE_OUTPUT=$(FLOW_BUILD)/grt/hold_fast.odb \
	    $(GRT_SESSION) FLOW_CORNERS=fast $(GRT_SCRIPT) && \
	  GRT_PASS=hold_shift STAGE_INPUT=$(FLOW_BUILD)/grt/hold_fast.odb STAGE_OUTPUT=$(FLOW_BUILD)/grt/hold_shift.odb \
	    $(GRT_SESSION) FLOW_CORNERS=fast FUNC_SDC=$(SHIFT_SDC) $(GRT_SCRIPT) && \
	  GRT_PASS=final STAGE_INPUT=$(FLOW_BUILD)/grt/hold_shift.odb STAGE_OUTPUT=$(FLOW_BUILD)/grt/$(DESIGN_TOP).odb.new \
	    $(GRT_SESSION) $(GRT_SCRIPT))

# DETAILED ROUTING
$(FLOW_BUILD)/route/inputs.sha256: $(FLOW_BUILD)/grt/$(DESIGN_TOP).odb FORCE
	$(call content_stamp,$(ROUTE_INPUTS),)

$(FLOW_BUILD)/route/$(DESIGN_TOP).odb: $(FLOW_BUILD)/route/inputs.sha256
	$(call run_stage,route,$(DESIGN_TOP).odb,$(FLOW_ENV) STAGE_DIR=$(FLOW_BUILD)/route CLOCK_TREE_BUILT=1 \
	  STAGE_INPUT=$(FLOW_BUILD)/grt/$(DESIGN_TOP).odb STAGE_OUTPUT=$(FLOW_BUILD)/route/$(DESIGN_TOP).odb.new \
	  $(OPENROAD) $(FLOW_DIR)/route.tcl)

# TIMING ECO ON THE ROUTED DATABASE
# Both corners in one session: setup is repaired at SS and hold at FF on the extracted parasitics.
$(FLOW_BUILD)/eco/inputs.sha256: $(FLOW_BUILD)/route/$(DESIGN_TOP).odb FORCE
	$(call content_stamp,$(ECO_INPUTS),$(ECO_REPAIR))

$(FLOW_BUILD)/eco/$(DESIGN_TOP).odb: $(FLOW_BUILD)/eco/inputs.sha256
	$(call run_stage,eco,$(DESIGN_TOP).odb,$(FLOW_ENV) FLOW_CORNERS="slow fast" STAGE_DIR=$(FLOW_BUILD)/eco \
	  CLOCK_TREE_BUILT=1 STAGE_INPUT=$(FLOW_BUILD)/route/$(DESIGN_TOP).odb ECO_REPAIR=$(ECO_REPAIR) \
	  STAGE_OUTPUT=$(FLOW_BUILD)/eco/$(DESIGN_TOP).odb.new $(OPENROAD) $(FLOW_DIR)/eco.tcl)

# OUTBOUND LANE ECO: PORT BUFFER SIZES, THEIR ROUTING, AND THE LANE CENTRED AGAIN (outside the build, see above)
$(FLOW_BUILD)/lane/inputs.sha256: $(FLOW_BUILD)/eco/$(DESIGN_TOP).odb FORCE
	$(call content_stamp,$(LANE_INPUTS),$(LANE_SETTINGS))

$(FLOW_BUILD)/lane/$(DESIGN_TOP).odb: $(FLOW_BUILD)/lane/inputs.sha256
	$(call run_stage,lane,$(DESIGN_TOP).odb,\
	  STAGE_DIR=$(FLOW_BUILD)/lane STAGE_INPUT=$(FLOW_BUILD)/eco/$(DESIGN_TOP).odb LANE_LEAVES='$(LANE_LEAVES)' \
	    STAGE_OUTPUT=$(FLOW_BUILD)/lane/leaf.odb $(OPENROAD) $(FLOW_DIR)/lane_leaf.tcl && \
	  $(FLOW_ENV) STAGE_DIR=$(FLOW_BUILD)/lane CLOCK_TREE_BUILT=1 STAGE_INPUT=$(FLOW_BUILD)/lane/leaf.odb \
	    LANE_LANES='$(LANE_LANES)' LANE_SIZES='$(LANE_SIZES)' STAGE_OUTPUT=$(FLOW_BUILD)/lane/$(DESIGN_TOP).odb.new \
	    $(OPENROAD) $(FLOW_DIR)/lane.tcl)

# FINAL VIEWS AND GDS
$(FLOW_BUILD)/final/inputs.sha256: $(FLOW_BUILD)/eco/$(DESIGN_TOP).odb FORCE
	$(call content_stamp,$(FINAL_INPUTS),)

$(FLOW_BUILD)/final/$(DESIGN_TOP).odb: $(FLOW_BUILD)/final/inputs.sha256
	$(call run_stage,final,$(DESIGN_TOP).odb,$(FLOW_ENV) STAGE_DIR=$(FLOW_BUILD)/final CLOCK_TREE_BUILT=1 \
	  STAGE_INPUT=$(FLOW_BUILD)/eco/$(DESIGN_TOP).odb STAGE_OUTPUT=$(FLOW_BUILD)/final/$(DESIGN_TOP).odb.new \
	  $(OPENROAD) $(FLOW_DIR)/final.tcl && \
	  klayout -zz -rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt -rd def_file=$(FLOW_BUILD)/final/$(DESIGN_TOP).def \
	    -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" -rd top_name=$(DESIGN_TOP) \
	    -rd out_file=$(FLOW_BUILD)/final/$(DESIGN_TOP).gds -r $(FLOW_DIR)/stream_gds.py)

# CHECKS
check-floorplan: $(FLOW_BUILD)/place/$(DESIGN_TOP).odb
	$(FLOW_ENV) PLACED_DB=$< CORE_UTILIZATION=$(CORE_UTILIZATION) $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl

# One OpenROAD run per mode, so that CI can run the two side by side
check-constraints: check-constraints-func check-constraints-shift

check-constraints-func: $(FLOW_BUILD)/place/$(DESIGN_TOP).odb
	$(FLOW_ENV) PLACED_DB=$< CHECK_MODE=func CHECK_SDC=$(FUNC_SDC) $(OPENROAD) $(FLOW_DIR)/check_constraints.tcl

check-constraints-shift: $(FLOW_BUILD)/place/$(DESIGN_TOP).odb
	$(FLOW_ENV) PLACED_DB=$< CHECK_MODE=shift CHECK_SDC=$(SHIFT_SDC) $(OPENROAD) $(FLOW_DIR)/check_constraints.tcl

# HAND-OFF VIEWS
# GDS, LEF abstract, Liberty models at SS, TT and FF, netlists for simulation and LVS, SPEF per corner and SDC per
# mode, from the final layout into build/handoff, each read back by the tool that uses it. HANDOFF_DB can point at
# an earlier stage's database to try the views; its SPEF is then an estimate and the step fails.
HANDOFF_DIR := build/handoff
HANDOFF_DB := $(FLOW_BUILD)/final/$(DESIGN_TOP).odb
HANDOFF_GDS = $(dir $(HANDOFF_DB))$(DESIGN_TOP).gds
HANDOFF_THREADS := 8
HANDOFF_MACROS := fakeregfile_128x64 fakeram7_256x34 fakeram_256x128

.PHONY: handoff
handoff: $(HANDOFF_DB)
	rm -rf $(HANDOFF_DIR)
	python3 $(FLOW_DIR)/handoff.py --database $(HANDOFF_DB) --gds $(HANDOFF_GDS) --top $(DESIGN_TOP) \
	  --func-sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) --macros $(HANDOFF_MACROS) --threads $(HANDOFF_THREADS) \
	  --out $(HANDOFF_DIR)
