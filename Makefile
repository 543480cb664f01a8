BLOCK ?= counter_slice
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export BLOCK THREADS FLOW_HOME
export TMPDIR ?= /tmp

OUT := build/$(BLOCK)
LIB := flow/lib
SETUP := flow/$(BLOCK)/setup.tcl
# views of the macros that a block reads besides the kit's
counter_engine_views := build/counter_slice/counter_slice.lef build/counter_slice/counter_slice_*.lib build/counter_slice/counter_slice_*.insertion views/core_pll/*
VIEWS := $(wildcard $($(BLOCK)_views))
# the slice's views from its last round, which the top's last round reads
FINAL_VIEWS := build/counter_slice/final/counter_slice.lef build/counter_slice/final/counter_slice_*.lib \
	build/counter_slice/final/counter_slice_*.insertion
# hardened blocks' own GDS, which the finished level takes in (flow/BLOCK/gds.tcl)
counter_engine_macro_gds := build/counter_slice/9_eco.gds
MACRO_GDS := $(LIB)/macro_gds.tcl $(wildcard flow/$(BLOCK)/gds.tcl) $($(BLOCK)_macro_gds)
COMMON := $(LIB)/kit.tcl $(LIB)/common.tcl $(SETUP) $(VIEWS)
SDC := $(sort $(wildcard constraints/$(BLOCK)_*.sdc))
# The stages up to the first ECO round read only the main mode's SDC, and
# the common one that it sources, so the test modes' SDCs are left out of
# their stamps.
MAIN_MODE := $(shell sed -n 's/^set main_mode //p' $(SETUP))
FLOW_SDC := $(wildcard constraints/$(BLOCK)_$(MAIN_MODE).sdc constraints/$(BLOCK)_common.sdc)
OPENROAD := openroad -no_init -exit

.PHONY: all synth floorplan pdn global place cts groute route route-more finish eco eco2 eco3 abstract ci ci-place ci-floorplan clean FORCE
.DELETE_ON_ERROR:

all: slice-abstract engine-place

synth: $(OUT)/synth.v
floorplan: $(OUT)/1_floorplan.odb
pdn: $(OUT)/2_pdn.odb
global: $(OUT)/3_1_global.odb
place: $(OUT)/3_place.odb
cts: $(OUT)/4_cts.odb
groute: $(OUT)/5_1_grt.odb
route: $(OUT)/5_route.odb
route-more: $(OUT)/5_2_route.odb
finish: $(OUT)/6_final.gds
eco: $(OUT)/eco.log
eco2: $(OUT)/eco2.log
eco3: $(OUT)/eco3.log
abstract: $(OUT)/$(BLOCK).lef

slice-%:
	$(MAKE) BLOCK=counter_slice $*

# the top reads the slice's views
engine-%: slice-abstract
	$(MAKE) BLOCK=counter_engine $*

# A stage is redone when the content of its inputs changes. Each stamp holds the
# hashes of a stage's inputs and is rewritten only when they differ, so that its
# date moves only then.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(wildcard $(1)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run,TOOL COMMAND,LOG): the stage's log, its own lines on success and its tail on failure
define run
	@echo "$(BLOCK): $(notdir $(basename $(2)))"
	@start=$$(date +%s); \
	if $(1) > $(2) 2>&1; then \
		grep -h "FLW-\|^$(BLOCK):" $(2) || true; \
		echo "$(BLOCK): $(notdir $(basename $(2))) took $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 30 $(2); exit 1; \
	fi
endef

# Every RTL file counts, so a block is synthesized again after a change to
# another block's RTL; the hash of its unchanged netlist then stops the rest.
$(OUT)/synth.hash: FORCE
	$(call stamp,$(LIB)/synth.tcl $(LIB)/kit.tcl $(SETUP) $(VIEWS) $(wildcard rtl/*.v))

$(OUT)/synth.v: $(OUT)/synth.hash
	$(call run,yosys -c $(LIB)/synth.tcl,$(OUT)/synth.log)

$(OUT)/floorplan.hash: $(OUT)/synth.v FORCE
	$(call stamp,$(LIB)/floorplan.tcl $(LIB)/scan_replace.tcl $(COMMON) flow/$(BLOCK)/floorplan.tcl $(OUT)/synth.v)

$(OUT)/1_floorplan.odb: $(OUT)/floorplan.hash
	$(call run,$(OPENROAD) $(LIB)/floorplan.tcl,$(OUT)/floorplan.log)

$(OUT)/pdn.hash: $(OUT)/1_floorplan.odb FORCE
	$(call stamp,$(LIB)/pdn.tcl $(COMMON) flow/$(BLOCK)/pdn.tcl $(OUT)/1_floorplan.odb)

$(OUT)/2_pdn.odb: $(OUT)/pdn.hash
	$(call run,$(OPENROAD) $(LIB)/pdn.tcl,$(OUT)/pdn.log)

$(OUT)/global.hash: $(OUT)/2_pdn.odb FORCE
	$(call stamp,$(LIB)/global_place.tcl $(LIB)/regions.tcl $(wildcard flow/$(BLOCK)/regions.tcl) $(LIB)/scan_stitch.tcl $(COMMON) $(FLOW_SDC) $(OUT)/2_pdn.odb)

$(OUT)/3_1_global.odb: $(OUT)/global.hash
	$(call run,$(OPENROAD) $(LIB)/global_place.tcl,$(OUT)/global_place.log)

$(OUT)/place.hash: $(OUT)/3_1_global.odb FORCE
	$(call stamp,$(LIB)/place.tcl $(LIB)/picture.py $(COMMON) $(FLOW_SDC) $(OUT)/3_1_global.odb)

$(OUT)/3_place.odb: $(OUT)/place.hash
	$(call run,$(OPENROAD) $(LIB)/place.tcl,$(OUT)/place.log)

$(OUT)/cts.hash: $(OUT)/3_place.odb FORCE
	$(call stamp,$(LIB)/cts.tcl $(LIB)/scan_reorder.tcl $(LIB)/port_registers.tcl $(COMMON) $(FLOW_SDC) flow/$(BLOCK)/clock.tcl $(OUT)/3_place.odb)

$(OUT)/4_cts.odb: $(OUT)/cts.hash
	$(call run,$(OPENROAD) $(LIB)/cts.tcl,$(OUT)/cts.log)

$(OUT)/route.hash: $(OUT)/4_cts.odb FORCE
	$(call stamp,$(LIB)/route.tcl $(LIB)/congestion_map.tcl $(LIB)/congestion_picture.py $(wildcard flow/$(BLOCK)/route.tcl) $(COMMON) $(FLOW_SDC) flow/$(BLOCK)/clock.tcl $(OUT)/4_cts.odb)

# ROUTE_TRIAL=1 routes a congested block as a trial (flow/lib/route.tcl).
# Both levels route in full. The setting is not in the stamp: clean the
# route stage after changing it.
ROUTE_TRIAL_counter_engine ?= 0
ROUTE_TRIAL_counter_slice ?= 0
# Setup repair on the top's global routes stood at its first iteration for
# 15 minutes. The top's setup misses are the paths of its scan ports across
# the die, which no repair mends, so the top routes without it.
ROUTE_GLOBAL_REPAIR_counter_engine ?= 0
ROUTE_GLOBAL_REPAIR_counter_slice ?= 1
# Hold repair on the global routes (flow/lib/route.tcl). At the top it updated
# the global routes after every buffer, and after 30 minutes it was still in
# its first pass over 1,813 endpoints, so the top routes without it.
ROUTE_GLOBAL_HOLD_counter_engine ?= 0
ROUTE_GLOBAL_HOLD_counter_slice ?= 0

# The top's global route runs in the stage's trial form (flow/lib/route.tcl):
# the clock nets' non-default rules off and two rounds against overflow. In
# full, with the rules on, it had not ended after 18 extra iterations on
# tree 10; in this form it ended without overflow, and the detailed route on
# it ended clean after five iterations (run "top clock tree 10, longer route
# and flavour swaps"). The trial only warns of overflow (FLW-0135), so the
# stage fails on that warning here unless the whole route is a trial
# (ROUTE_TRIAL). Like ROUTE_TRIAL, the setting is not in the stamp.
ROUTE_GLOBAL_TRIAL_counter_engine ?= 1
ROUTE_GLOBAL_TRIAL_counter_slice ?= 0
global_trial = $(if $(filter 1,$(ROUTE_TRIAL_$(BLOCK)) $(ROUTE_GLOBAL_TRIAL_$(BLOCK))),1,0)

$(OUT)/5_1_grt.odb: $(OUT)/route.hash
	$(call run,env ROUTE_TRIAL=$(global_trial) ROUTE_GLOBAL_REPAIR=$(ROUTE_GLOBAL_REPAIR_$(BLOCK)) ROUTE_GLOBAL_HOLD=$(ROUTE_GLOBAL_HOLD_$(BLOCK)) $(OPENROAD) $(LIB)/route.tcl,$(OUT)/route.log)
	@if [ "$(ROUTE_TRIAL_$(BLOCK))" != 1 ] && grep -q "FLW-0135" $(OUT)/route.log; then \
		echo "$(BLOCK): global route left overflow (FLW-0135 in $(OUT)/route.log)"; rm -f $@; exit 1; fi

# detailed route on the saved global routes; ROUTE_DETAIL_ITERATIONS_BLOCK
# caps its iterations after the first (empty: until clean or the router's
# own limit). The top's route took about 50 minutes an iteration on ten
# threads in the 78 um bays (trees 5 and 6); in the 116 um bays it stops after
# its fifth iteration and leaves any markers that remain to the report.
ROUTE_DETAIL_ITERATIONS_counter_engine ?= 4
ROUTE_DETAIL_ITERATIONS_counter_slice ?=
# the settings, in a file of their own that changes only with them
$(OUT)/droute.settings: FORCE
	@mkdir -p $(@D)
	@echo "ROUTE_DETAIL_ITERATIONS=$(ROUTE_DETAIL_ITERATIONS_$(BLOCK)) ROUTE_TRIAL=$(ROUTE_TRIAL_$(BLOCK))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(OUT)/droute.hash: $(OUT)/5_1_grt.odb $(OUT)/droute.settings FORCE
	$(call stamp,$(LIB)/detailed_route.tcl $(COMMON) flow/$(BLOCK)/clock.tcl $(OUT)/droute.settings $(OUT)/5_1_grt.odb)

$(OUT)/5_route.odb: $(OUT)/droute.hash
	$(call run,env ROUTE_TRIAL=$(ROUTE_TRIAL_$(BLOCK)) ROUTE_DETAIL_ITERATIONS=$(ROUTE_DETAIL_ITERATIONS_$(BLOCK)) $(OPENROAD) $(LIB)/detailed_route.tcl,$(OUT)/detailed_route.log)

# More iterations of the detailed route in a session of their own, on the
# routed database (flow/lib/detailed_route_more.tcl), into 5_2_route.odb,
# which the finish stage then reads; 0 leaves the stage out. On tree 8's
# two-iteration route the router's first iteration in such a session ripped
# up and routed every net again (5,714 markers before, 5,990 after, in
# 57 minutes), and the second changed none of them in 34 minutes, so both
# levels leave it out (runs/top_clock_tree_8.rst).
ROUTE_MORE_ITERATIONS_counter_engine ?= 0
ROUTE_MORE_ITERATIONS_counter_slice ?= 0
ROUTE_STAGE := $(if $(filter-out 0,$(ROUTE_MORE_ITERATIONS_$(BLOCK))),5_2_route,5_route)

$(OUT)/droute_more.settings: FORCE
	@mkdir -p $(@D)
	@echo "ROUTE_MORE_ITERATIONS=$(ROUTE_MORE_ITERATIONS_$(BLOCK))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(OUT)/droute_more.hash: $(OUT)/5_route.odb $(OUT)/droute_more.settings FORCE
	$(call stamp,$(LIB)/detailed_route_more.tcl $(COMMON) flow/$(BLOCK)/clock.tcl $(OUT)/droute_more.settings $(OUT)/5_route.odb)

$(OUT)/5_2_route.odb: $(OUT)/droute_more.hash
	$(call run,env ROUTE_MORE_ITERATIONS=$(ROUTE_MORE_ITERATIONS_$(BLOCK)) $(OPENROAD) $(LIB)/detailed_route_more.tcl,$(OUT)/detailed_route_more.log)

# the database, DEF, netlist and GDS of the finished block
$(OUT)/finish.hash: $(OUT)/$(ROUTE_STAGE).odb FORCE
	$(call stamp,$(LIB)/finish.tcl $(LIB)/port_registers.tcl $(LIB)/via_fix.tcl $(LIB)/cell_cuts.py $(LIB)/stream.py $(MACRO_GDS) $(COMMON) $(FLOW_SDC) $(OUT)/$(ROUTE_STAGE).odb)

$(OUT)/6_final.gds: $(OUT)/finish.hash
	$(call run,env ROUTE_STAGE=$(ROUTE_STAGE) $(OPENROAD) $(LIB)/finish.tcl,$(OUT)/finish.log)

# last repairs on the finished block, from its hook, into 7_eco.odb and .gds;
# a hook with nothing to do leaves only the log
$(OUT)/eco.hash: $(OUT)/6_final.gds FORCE
	$(call stamp,$(LIB)/eco.tcl $(LIB)/stream.py $(MACRO_GDS) $(COMMON) $(FLOW_SDC) flow/$(BLOCK)/eco.tcl $(OUT)/6_final.odb)

$(OUT)/eco.log: $(OUT)/eco.hash
	$(call run,$(OPENROAD) $(LIB)/eco.tcl,$(OUT)/eco.log.new)
	@mv $(OUT)/eco.log.new $@

# a second round on the first one's database and extracted wires, into
# 8_eco.odb, .gds, .v and .spef; the grid's V1 cuts that come too close to a
# cell's or the router's are taken out in this round at every level. The
# slice's round repairs on the placement's terms (flow/lib/eco2.tcl), the
# top's adds cells, routes their nets and swaps flavours on the new wires
# (flow/lib/routed_eco.tcl), reading the slice's final views.
eco2_script_counter_slice := $(LIB)/eco2.tcl
eco2_script_counter_engine := $(LIB)/routed_eco.tcl
eco2_inputs_counter_slice := $(LIB)/eco2.tcl $(LIB)/via_fix.tcl $(LIB)/signal_wires.tcl $(LIB)/cell_cuts.py $(LIB)/stream.py
eco2_inputs_counter_engine := $(LIB)/routed_eco.tcl $(LIB)/delay_cells.tcl $(LIB)/signal_wires.tcl $(LIB)/gate_views.tcl $(LIB)/flavour_swaps.tcl $(LIB)/final_views.tcl $(LIB)/via_fix.tcl \
	$(LIB)/cell_cuts.py $(LIB)/stream.py $(MACRO_GDS) $(wildcard $(FINAL_VIEWS)) flow/counter_engine/upper_grid.tcl $(OUT)/7_eco.spef
eco2_needs_counter_engine := build/counter_slice/final/counter_slice.lef
$(OUT)/eco2.hash: $(OUT)/eco.log $(eco2_needs_$(BLOCK)) FORCE
	$(call stamp,$(eco2_inputs_$(BLOCK)) $(COMMON) $(SDC) $(wildcard flow/$(BLOCK)/eco2.tcl) $(OUT)/7_eco.odb)

# the top's round runs its sessions one after the other (flow/lib/routed_eco.tcl).
# ECO2_MARKERS_KEEP=1 finishes the route with the markers that the route
# session left, for sign-off's routing and drc groups to judge, in place of
# the markers session's own route of their nets.
ECO2_MARKERS_KEEP ?= 0
eco2_phase = $(call run,env ECO2_PHASE=$(1) ECO2_MARKERS_KEEP=$(ECO2_MARKERS_KEEP) $(OPENROAD) $(eco2_script_$(BLOCK)),$(OUT)/eco2_$(1).log)
$(OUT)/eco2.log: $(OUT)/eco2.hash
ifeq ($(BLOCK),counter_engine)
	$(call eco2_phase,clock)
	$(call eco2_phase,test)
	$(call eco2_phase,edit)
	$(call eco2_phase,route)
	$(call eco2_phase,markers)
	$(call eco2_phase,extract)
	$(call eco2_phase,swap)
	@cat $(foreach phase,clock test edit route markers extract swap,$(OUT)/eco2_$(phase).log) > $@
else
	$(call run,$(OPENROAD) $(eco2_script_$(BLOCK)),$(OUT)/eco2.log.new)
	@mv $(OUT)/eco2.log.new $@
endif

# a third round on the second one's database and extracted wires, into
# 9_eco.odb, .gds, .v and .spef. The slice's splits the nets over the slew
# limit by new buffers and mends hold by delay cells and threshold flavour
# swaps (flow/lib/eco3.tcl); the top's adds, removes and moves cells after
# its second round's route, routes only the nets that they change, and swaps
# flavours on the new wires (flow/lib/routed_repair.tcl).
# ECO3_SPLIT=1 splits the nets over the slew limit and routes them again
# after a whole global route (flow/lib/eco3.tcl); ECO3_SPLIT=0 leaves them.
# The setting is kept in a file of its own that changes only with it.
ECO3_SPLIT ?= 1
$(OUT)/eco3.settings: FORCE
	@mkdir -p $(@D)
	@echo "ECO3_SPLIT=$(ECO3_SPLIT)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco3_inputs_counter_slice := $(LIB)/eco3.tcl $(LIB)/delay_cells.tcl $(LIB)/flavour_swaps.tcl $(LIB)/via_fix.tcl $(LIB)/signal_wires.tcl \
	$(LIB)/cell_cuts.py $(LIB)/stream.py $(COMMON) $(FLOW_SDC) flow/$(BLOCK)/clock.tcl $(OUT)/eco3.settings $(OUT)/8_eco.odb $(OUT)/8_eco.spef
eco3_inputs_counter_engine := $(LIB)/routed_repair.tcl $(LIB)/routed_procs.tcl $(LIB)/delay_cells.tcl $(LIB)/gate_views.tcl \
	$(LIB)/flavour_swaps.tcl $(LIB)/final_views.tcl $(LIB)/port_registers.tcl $(LIB)/via_fix.tcl $(LIB)/cell_cuts.py $(LIB)/stream.py \
	$(MACRO_GDS) $(wildcard $(FINAL_VIEWS)) $(COMMON) $(SDC) flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/eco3.tcl \
	$(OUT)/8_eco.odb $(OUT)/8_eco.spef
$(OUT)/eco3.hash: $(OUT)/eco2.log $(OUT)/eco3.settings FORCE
	$(call stamp,$(eco3_inputs_$(BLOCK)))

ifeq ($(BLOCK),counter_engine)
# The top's third round (flow/lib/routed_repair.tcl) runs its sessions one
# after the other: a survey of each mode at each corner, one corner a
# session as sign-off times them (four at a time), the clock session at SS
# alone, the hold sessions one mode and one corner each, the edit session
# at SS alone, then route, extract and swap.
eco3_phase = $(call run,env ECO3_PHASE=$(1) $(2) $(OPENROAD) $(LIB)/routed_repair.tcl,$(OUT)/eco3_$(3).log)
eco3_survey = env ECO3_PHASE=survey ECO3_MODE=$(1) CORNER=$(2) THREADS=2 $(OPENROAD) $(LIB)/routed_repair.tcl \
	> $(OUT)/eco3_survey_$(1)_$(2).log 2>&1
$(OUT)/eco3.log: $(OUT)/eco3.hash
	@echo "$(BLOCK): eco3 surveys"
	@rm -f $(OUT)/eco3_survey_*.log $(OUT)/9_eco_survey_*.txt; \
	$(call eco3_survey,func,SS) & $(call eco3_survey,func,FF) & $(call eco3_survey,shift,SS) & \
		$(call eco3_survey,shift,FF) & wait; \
	$(call eco3_survey,capture,SS) & $(call eco3_survey,capture,FF) & wait; \
	for log in $(OUT)/eco3_survey_*.log; do grep -q "FLW-0350" $$log || { tail -n 20 $$log; exit 1; }; done
	$(call eco3_phase,clock,CORNER=SS,clock)
	$(call eco3_phase,test,ECO3_MODE=func CORNER=FF,test_func_FF)
	$(call eco3_phase,test,ECO3_MODE=shift CORNER=SS,test_shift_SS)
	$(call eco3_phase,test,ECO3_MODE=shift CORNER=FF,test_shift_FF)
	$(call eco3_phase,test,ECO3_MODE=capture CORNER=SS,test_capture_SS)
	$(call eco3_phase,test,ECO3_MODE=capture CORNER=FF,test_capture_FF)
	$(call eco3_phase,edit,CORNER=SS,edit)
	$(call eco3_phase,route,,route)
	$(call eco3_phase,extract,,extract)
	$(call eco3_phase,swap,,swap)
	@cat $(foreach phase,survey_func_SS clock test_func_FF test_shift_SS test_shift_FF test_capture_SS test_capture_FF \
		edit route extract swap,$(OUT)/eco3_$(phase).log) > $@
else
$(OUT)/eco3.log: $(OUT)/eco3.hash
	$(call run,env ECO3_SPLIT=$(ECO3_SPLIT) $(OPENROAD) $(LIB)/eco3.tcl,$(OUT)/eco3.log.new)
	@mv $(OUT)/eco3.log.new $@
endif

# Views for the level above, one session a corner, from the stage that the
# block's setup names: the placed block until it is routed, then the final one.
# Continuous integration gives ABSTRACT_STAGE=3_place, so that the top's early
# sign-off has views without a routed slice.
ABSTRACT_STAGE ?= $(or $(shell sed -n 's/^set abstract_stage //p' $(SETUP)),3_place)
ABSTRACT_DB := $(OUT)/$(ABSTRACT_STAGE).odb
ifeq ($(ABSTRACT_STAGE),6_final)
ABSTRACT_DB := $(OUT)/6_final.gds
else ifeq ($(ABSTRACT_STAGE),7_eco)
ABSTRACT_DB := $(OUT)/eco.log
else ifeq ($(ABSTRACT_STAGE),8_eco)
ABSTRACT_DB := $(OUT)/eco2.log
endif

$(OUT)/abstract.hash: $(ABSTRACT_DB) FORCE
	$(call stamp,$(LIB)/abstract.tcl $(COMMON) $(FLOW_SDC) $(OUT)/$(ABSTRACT_STAGE).odb)

$(OUT)/$(BLOCK).lef: $(OUT)/abstract.hash
	$(call run,env CORNER=SS ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(OPENROAD) $(LIB)/abstract.tcl,$(OUT)/abstract_SS.log)
	$(call run,env CORNER=TT ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(OPENROAD) $(LIB)/abstract.tcl,$(OUT)/abstract_TT.log)
	$(call run,env CORNER=FF ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(OPENROAD) $(LIB)/abstract.tcl,$(OUT)/abstract_FF.log)

# The slice's views from its last round, for the top's last round and
# sign-off, in a folder of their own: the top's stages up to its first round
# were built on the views above, and a change to those would build them all
# again.
# Continuous integration writes them from the placed slice
# (SLICE_FINAL_STAGE=3_place) for the top's early sign-off.
SLICE_FINAL_STAGE ?= 9_eco
slice_stage_9_eco := build/counter_slice/eco3.log
slice_stage_3_place := build/counter_slice/3_place.odb
.PHONY: final-views
final-views: build/counter_slice/final/counter_slice.lef

build/counter_slice/final_views.hash: $(slice_stage_$(SLICE_FINAL_STAGE)) FORCE
	$(call stamp,$(LIB)/abstract.tcl $(LIB)/kit.tcl $(LIB)/common.tcl flow/counter_slice/setup.tcl constraints/counter_slice_func.sdc \
		constraints/counter_slice_common.sdc build/counter_slice/$(SLICE_FINAL_STAGE).odb)

final_views = env BLOCK=counter_slice CORNER=$(1) ABSTRACT_STAGE=$(SLICE_FINAL_STAGE) ABSTRACT_DIR=build/counter_slice/final \
	$(OPENROAD) $(LIB)/abstract.tcl
build/counter_slice/final/counter_slice.lef: build/counter_slice/final_views.hash
	$(call run,$(call final_views,SS),build/counter_slice/final_views_SS.log)
	$(call run,$(call final_views,TT),build/counter_slice/final_views_TT.log)
	$(call run,$(call final_views,FF),build/counter_slice/final_views_FF.log)

# protocol models, outside continuous integration
.PHONY: model
model:
	$(MAKE) -C model all

# the whole sign-off, outside continuous integration: both levels to GDS, then
# signoff at each level and the project's own checks on the final layouts,
# going on past a failure and failing at the end
SIGNOFF_JOBS ?= 8
.PHONY: signoff signoff-build signoff-checks signoff-slice signoff-engine
signoff:
	$(MAKE) signoff-build
	$(MAKE) -k signoff-checks

signoff-build:
	$(MAKE) BLOCK=counter_slice THREADS=$(SIGNOFF_JOBS) abstract
	$(MAKE) BLOCK=counter_slice THREADS=$(SIGNOFF_JOBS) eco3
	$(MAKE) BLOCK=counter_engine THREADS=$(SIGNOFF_JOBS) eco
	$(MAKE) THREADS=$(SIGNOFF_JOBS) final-views
	$(MAKE) BLOCK=counter_engine THREADS=$(SIGNOFF_JOBS) eco2
	$(MAKE) BLOCK=counter_engine THREADS=$(SIGNOFF_JOBS) eco3

signoff-checks: signoff-slice signoff-engine final-checks

signoff-slice:
	signoff run signoff/counter_slice.toml -j $(SIGNOFF_JOBS) --out build/signoff/counter_slice

signoff-engine:
	signoff run signoff/counter_engine.toml -j $(SIGNOFF_JOBS) --out build/signoff/counter_engine

# continuous integration
ci:
	signoff lock
	signoff run signoff/counter_slice.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_slice
	signoff run signoff/counter_engine.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_engine
	$(MAKE) ci-place
	$(MAKE) BLOCK=counter_slice CHECK_STAGE=3_1_global check-floorplan
	signoff run signoff/counter_slice.toml --early build/counter_slice/3_1_global.odb --out build/signoff/ci_slice_early
	$(MAKE) BLOCK=counter_slice THREADS=4 ABSTRACT_STAGE=3_place abstract
	$(MAKE) THREADS=4 SLICE_FINAL_STAGE=3_place final-views
	$(MAKE) BLOCK=counter_engine THREADS=4 synth
	signoff run signoff/counter_engine.toml --early build/counter_engine/synth.v --out build/signoff/ci_engine_early
	$(MAKE) ci-floorplan

# The top's floorplan on the placed slice's views, its floorplan items and its
# two bad floorplans. ABSTRACT_STAGE=3_place keeps the cases on those views,
# since their prerequisite engine-floorplan would otherwise build the slice to
# 6_final. The top's grid and global placement would add about nine minutes,
# so its chains and the cells near the PLL are left to make checks.
ci-floorplan:
	$(MAKE) BLOCK=counter_engine THREADS=4 floorplan
	$(MAKE) BLOCK=counter_engine CHECK_STAGE=1_floorplan SLICE_DB=build/counter_slice/3_place.odb check-floorplan
	$(MAKE) ABSTRACT_STAGE=3_place THREADS=4 case-engine_slice_unflipped case-engine_cell_near_pll

# the slice through global placement, which stops on an unconstrained endpoint,
# a name in the SDC that matches nothing, an illegal macro or an open supply
ci-place:
	$(MAKE) BLOCK=counter_slice THREADS=4 global

clean:
	rm -rf $(OUT)

include checks.mk
