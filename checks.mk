CHECK_STAGE ?= 3_place
CHECK_OPENROAD := openroad -no_init -no_splash -exit
CASES := build/checks/cases

.PHONY: checks check-floorplan check-scan check-slvt check-reset check-bumps check-scan-shift test-checks test-checks-engine test-checks-scan-shift

checks: slice-check-floorplan engine-check-floorplan slice-check-scan engine-check-scan check-slvt check-reset

# the slice's database: SLICE_DB, or the slice's stage of the same name
CHECK_SLICE_DB = $(or $(SLICE_DB),build/counter_slice/$(CHECK_STAGE).odb)

check-floorplan:
	CHECK_STAGE=$(CHECK_STAGE) CHECK_DB=build/$(BLOCK)/$(CHECK_STAGE).odb SLICE_DB=$(CHECK_SLICE_DB) \
		$(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-scan:
	CHECK_DB=build/$(BLOCK)/$(CHECK_STAGE).odb SLICE_DB=$(CHECK_SLICE_DB) \
		$(CHECK_OPENROAD) scripts/check_scan_chains.tcl

check-slvt:
	SLICE_DB=$(CHECK_SLICE_DB) ENGINE_DB=build/counter_engine/$(CHECK_STAGE).odb \
		$(CHECK_OPENROAD) scripts/check_slvt.tcl

check-reset:
	scripts/reset_xcheck

# the feed points in the sign-off configuration are the power grid stage's
BUMPS_COPY ?= signoff/counter_engine.bumps.toml
check-bumps:
	@mkdir -p $(CASES)
	@test -f build/counter_engine/reports/bumps.toml || { echo "CHECK FAIL bumps: build/counter_engine/reports/bumps.toml missing"; exit 1; }
	@sed -n '/^\[power\]$$/,$$p' $(BUMPS_COPY) | tail -n +2 > $(CASES)/bumps_committed.toml
	@if cmp -s $(CASES)/bumps_committed.toml build/counter_engine/reports/bumps.toml; then \
		echo "CHECK PASS bumps: $(BUMPS_COPY) matches the power grid stage"; \
	else \
		echo "CHECK FAIL bumps: $(BUMPS_COPY) differs from build/counter_engine/reports/bumps.toml"; exit 1; \
	fi

# bad inputs: each check must fail on its own, and on the item that the input breaks

# $(call caught,CASE,CHECK COMMAND,EXPECTED LINE)
define caught
	@mkdir -p $(CASES)
	@if $(2) > $(CASES)/$(1).log 2>&1; then \
		tail -n 3 $(CASES)/$(1).log; echo "$(1): not caught, the check passed"; exit 1; \
	fi
	@if ! grep -q -e "$(3)" $(CASES)/$(1).log; then \
		tail -n 8 $(CASES)/$(1).log; echo "$(1): the check failed, but not with '$(3)'"; exit 1; \
	fi
	@echo "$(1): caught: $$(grep -m 1 -e "$(3)" $(CASES)/$(1).log)"
endef

# $(call edited,CASE,DATABASE): the database with the case's edit applied
define edited
	@mkdir -p $(CASES)
	CASE_INPUT=$(2) CASE_OUTPUT=$(CASES)/$(1).odb $(CHECK_OPENROAD) tests/cases/$(1).tcl
endef

SLICE_CASES := slice_sram_flipped slice_routing_layers slice_chain_broken slice_chain_too_long slice_chain_gate_bad slice_chain_gate_good slice_slvt_share
ENGINE_CASES := engine_slice_unflipped engine_cell_near_pll engine_bumps_moved
.PHONY: $(addprefix case-,$(SLICE_CASES) $(ENGINE_CASES) xcheck_write_flags_unreset)

test-checks: $(addprefix case-,$(SLICE_CASES)) case-xcheck_write_flags_unreset
	@echo "test-checks: every check failed on its bad inputs"

test-checks-engine: $(addprefix case-,$(ENGINE_CASES))
	@echo "test-checks-engine: every check failed on its bad inputs"

$(addprefix case-,$(SLICE_CASES)): slice-global
$(addprefix case-,$(ENGINE_CASES)): engine-floorplan

# the tree stage's chain restitch on the placed top: moving each chain's
# last link from its first pin, which can be a buffer with functional loads,
# must stop it (FLW-0174); its own choice must pass
.PHONY: case-scan_reorder_first_tail case-scan_reorder_dedicated_tail
REORDER_CASE := env BLOCK=counter_engine CORNER=SS THREADS=1 CASE_INPUT=build/counter_engine/3_place.odb $(CHECK_OPENROAD) tests/cases/scan_reorder.tcl

case-scan_reorder_first_tail:
	$(call caught,scan_reorder_first_tail,env SCAN_REORDER_FIRST_TAIL=1 $(REORDER_CASE),FLW-0174)

case-scan_reorder_dedicated_tail:
	@mkdir -p $(CASES)
	$(REORDER_CASE) > $(CASES)/scan_reorder_dedicated_tail.log 2>&1
	@grep -m 1 "FLW-0131" $(CASES)/scan_reorder_dedicated_tail.log

FLOORPLAN_CHECK := $(CHECK_OPENROAD) scripts/check_floorplan.tcl
SCAN_CHECK := $(CHECK_OPENROAD) scripts/check_scan_chains.tcl
SLVT_CHECK := $(CHECK_OPENROAD) scripts/check_slvt.tcl

case-slice_sram_flipped:
	$(call edited,slice_sram_flipped,build/counter_slice/1_floorplan.odb)
	$(call caught,slice_sram_flipped,BLOCK=counter_slice CHECK_DB=$(CASES)/slice_sram_flipped.odb FLOORPLAN_DB=$(CASES)/slice_sram_flipped.odb $(FLOORPLAN_CHECK),CHECK FAIL counter_slice SRAM placement)

case-slice_routing_layers:
	$(call caught,slice_routing_layers,BLOCK=counter_slice CHECK_SETUP=tests/cases/slice_routing_layers.tcl CHECK_DB=build/counter_slice/3_1_global.odb $(FLOORPLAN_CHECK),CHECK FAIL counter_slice routing layers)

case-slice_chain_broken:
	$(call edited,slice_chain_broken,build/counter_slice/3_1_global.odb)
	$(call caught,slice_chain_broken,BLOCK=counter_slice CHECK_DB=$(CASES)/slice_chain_broken.odb $(SCAN_CHECK),chain   5: broken)

case-slice_chain_too_long:
	$(call edited,slice_chain_too_long,build/counter_slice/3_1_global.odb)
	$(call caught,slice_chain_too_long,BLOCK=counter_slice CHECK_DB=$(CASES)/slice_chain_too_long.odb $(SCAN_CHECK),CHECK FAIL counter_slice scan chains: .* 1 too long)

# a scan output gate on chain 5: the trace passes it only where its other
# input is the scan enable
case-slice_chain_gate_bad:
	@mkdir -p $(CASES)
	CASE_KIND=bad CASE_INPUT=build/counter_slice/3_1_global.odb CASE_OUTPUT=$(CASES)/slice_chain_gate_bad.odb $(CHECK_OPENROAD) tests/cases/slice_chain_gate.tcl
	$(call caught,slice_chain_gate_bad,BLOCK=counter_slice CHECK_DB=$(CASES)/slice_chain_gate_bad.odb $(SCAN_CHECK),chain   5: broken)

case-slice_chain_gate_good:
	@mkdir -p $(CASES)
	CASE_KIND=good CASE_INPUT=build/counter_slice/3_1_global.odb CASE_OUTPUT=$(CASES)/slice_chain_gate_good.odb $(CHECK_OPENROAD) tests/cases/slice_chain_gate.tcl
	BLOCK=counter_slice CHECK_DB=$(CASES)/slice_chain_gate_good.odb $(SCAN_CHECK)

case-slice_slvt_share:
	$(call edited,slice_slvt_share,build/counter_slice/3_1_global.odb)
	$(call caught,slice_slvt_share,SLICE_DB=$(CASES)/slice_slvt_share.odb ENGINE_DB=build/counter_engine/$(CHECK_STAGE).odb $(SLVT_CHECK),CHECK FAIL counter_slice SLVT)

case-xcheck_write_flags_unreset:
	rm -rf $(CASES)/xcheck_rtl
	mkdir -p $(CASES)/xcheck_rtl
	cp rtl/*.v $(CASES)/xcheck_rtl/
	patch -s -p2 -d $(CASES)/xcheck_rtl < tests/cases/xcheck_write_flags_unreset.patch
	$(call caught,xcheck_write_flags_unreset,XCHECK_OUT=$(CASES)/xcheck scripts/reset_xcheck $(CASES)/xcheck_rtl,CHECK FAIL reset xcheck: .*s_axi_awready)

case-engine_bumps_moved:
	@mkdir -p $(CASES)
	sed 's/13\.880, 7\.500/13.880, 8.500/' signoff/counter_engine.bumps.toml > $(CASES)/engine_bumps_moved.toml
	$(call caught,engine_bumps_moved,$(MAKE) --no-print-directory check-bumps BUMPS_COPY=$(CASES)/engine_bumps_moved.toml,CHECK FAIL bumps)

case-engine_slice_unflipped:
	$(call edited,engine_slice_unflipped,build/counter_engine/1_floorplan.odb)
	$(call caught,engine_slice_unflipped,BLOCK=counter_engine CHECK_STAGE=1_floorplan CHECK_DB=$(CASES)/engine_slice_unflipped.odb $(FLOORPLAN_CHECK),CHECK FAIL counter_engine slice rows)

case-engine_cell_near_pll:
	$(call edited,engine_cell_near_pll,build/counter_engine/1_floorplan.odb)
	$(call caught,engine_cell_near_pll,BLOCK=counter_engine CHECK_STAGE=1_floorplan CHECK_DB=$(CASES)/engine_cell_near_pll.odb $(FLOORPLAN_CHECK),CHECK FAIL counter_engine PLL keep-out: 1 standard cells within 8 um)

# scan shift simulation on the final netlists
SLICE_NETLIST ?= build/counter_slice/6_final.v
ENGINE_NETLIST ?= build/counter_engine/9_eco.v
SCAN_SHIFT := scripts/scan_shift.py --threads $(THREADS)
counter_slice_shift_netlists = $(SLICE_NETLIST)
counter_engine_shift_netlists = $(ENGINE_NETLIST) $(SLICE_NETLIST)

check-scan-shift:
	$(SCAN_SHIFT) --top $(BLOCK) --out build/scan_shift/$(BLOCK) $($(BLOCK)_shift_netlists)

SCAN_SHIFT_CASES := scan_shift_se_tied scan_shift_si_tied scan_shift_gate_bad scan_shift_gate_good
.PHONY: $(addprefix case-,$(SCAN_SHIFT_CASES))

test-checks-scan-shift: $(addprefix case-,$(SCAN_SHIFT_CASES))
	@echo "test-checks-scan-shift: the scan shift simulation failed on its bad inputs"

# $(call shift_edited,CASE): the slice netlist with the case's edit applied
define shift_edited
	@mkdir -p $(CASES)
	python3 tests/cases/$(1).py $(SLICE_NETLIST) $(CASES)/$(1).v
endef

case-scan_shift_se_tied:
	$(call shift_edited,scan_shift_se_tied)
	$(call caught,scan_shift_se_tied,$(SCAN_SHIFT) --top counter_slice --out $(CASES)/scan_shift_se_tied $(CASES)/scan_shift_se_tied.v,CHECK FAIL counter_slice scan shift chain   5: .* differs from the pattern)

case-scan_shift_si_tied:
	$(call shift_edited,scan_shift_si_tied)
	$(call caught,scan_shift_si_tied,$(SCAN_SHIFT) --top counter_slice --out $(CASES)/scan_shift_si_tied $(CASES)/scan_shift_si_tied.v,CHECK FAIL counter_slice scan shift chain   5: cannot be traced)

# a scan output gate on chain 5 whose other input is not the scan enable stops
# the trace; one on the scan enable passes the chain, and the run passes
case-scan_shift_gate_bad:
	@mkdir -p $(CASES)
	python3 tests/cases/scan_shift_gate.py $(SLICE_NETLIST) $(CASES)/scan_shift_gate_bad.v bad
	$(call caught,scan_shift_gate_bad,$(SCAN_SHIFT) --top counter_slice --out $(CASES)/scan_shift_gate_bad $(CASES)/scan_shift_gate_bad.v,CHECK FAIL counter_slice scan shift chain   5: cannot be traced)

case-scan_shift_gate_good:
	@mkdir -p $(CASES)
	python3 tests/cases/scan_shift_gate.py $(SLICE_NETLIST) $(CASES)/scan_shift_gate_good.v good
	$(SCAN_SHIFT) --top counter_slice --out $(CASES)/scan_shift_gate_good $(CASES)/scan_shift_gate_good.v

# proof of the functional-mode setup false path from the scan inputs
# (counter_engine_func.sdc), on the final netlists of both levels
SCAN_INPUTS := python3 scripts/scan_input_cone.py
.PHONY: check-scan-inputs test-checks-scan-inputs
check-scan-inputs:
	$(SCAN_INPUTS) --top $(BLOCK) $($(BLOCK)_shift_netlists)

SCAN_INPUTS_CASES := scan_inputs_gate scan_inputs_enable_inverted
.PHONY: $(addprefix case-,$(SCAN_INPUTS_CASES))

test-checks-scan-inputs: $(addprefix case-,$(SCAN_INPUTS_CASES))
	@echo "test-checks-scan-inputs: the scan input proof failed on its bad inputs"

case-scan_inputs_gate:
	$(call shift_edited,scan_inputs_gate)
	$(call caught,scan_inputs_gate,$(SCAN_INPUTS) --top counter_slice $(CASES)/scan_inputs_gate.v,CHECK FAIL scan inputs counter_slice: 1 faults)

case-scan_inputs_enable_inverted:
	$(call shift_edited,scan_inputs_enable_inverted)
	$(call caught,scan_inputs_enable_inverted,$(SCAN_INPUTS) --top counter_slice $(CASES)/scan_inputs_enable_inverted.v,driven from the scan_enable port$$(printf '\054') inverted)

# the project's checks on the final layouts, for make signoff; the slice is
# judged after its three ECO rounds, and the top reads the finished slice's views
FINAL_SLICE := 9_eco
# the top after its third ECO round (cells added, removed and moved after
# its second round's route, a route of the nets that they change and
# flavour swaps on the new wires)
FINAL_ENGINE := 9_eco
.PHONY: final-checks
final-checks:
	$(MAKE) BLOCK=counter_slice CHECK_STAGE=$(FINAL_SLICE) check-floorplan
	$(MAKE) BLOCK=counter_engine CHECK_STAGE=$(FINAL_ENGINE) SLICE_DB=build/counter_slice/$(FINAL_SLICE).odb check-floorplan
	$(MAKE) BLOCK=counter_slice CHECK_STAGE=$(FINAL_SLICE) check-scan
	$(MAKE) BLOCK=counter_engine CHECK_STAGE=$(FINAL_ENGINE) SLICE_DB=build/counter_slice/$(FINAL_SLICE).odb check-scan
	$(MAKE) CHECK_STAGE=$(FINAL_ENGINE) SLICE_DB=build/counter_slice/$(FINAL_SLICE).odb check-slvt
	$(MAKE) check-reset
	$(MAKE) check-bumps
	$(MAKE) BLOCK=counter_slice SLICE_NETLIST=build/counter_slice/$(FINAL_SLICE).v check-scan-shift
	$(MAKE) BLOCK=counter_engine SLICE_NETLIST=build/counter_slice/$(FINAL_SLICE).v check-scan-shift
	$(MAKE) BLOCK=counter_slice SLICE_NETLIST=build/counter_slice/$(FINAL_SLICE).v check-scan-inputs
	$(MAKE) BLOCK=counter_engine SLICE_NETLIST=build/counter_slice/$(FINAL_SLICE).v check-scan-inputs
	$(MAKE) flat-timing
	$(MAKE) clock-arrival

# flat timing and clock arrival across both levels, on the final netlists and SPEFs
FLAT_ENGINE_NETLIST ?= build/counter_engine/9_eco.v
FLAT_SLICE_NETLIST ?= build/counter_slice/$(FINAL_SLICE).v
FLAT_ENGINE_SPEF ?= build/counter_engine/$(FINAL_ENGINE).spef
FLAT_SLICE_SPEF ?= build/counter_slice/$(FINAL_SLICE).spef
export FLAT_ENGINE_NETLIST FLAT_SLICE_NETLIST FLAT_ENGINE_SPEF FLAT_SLICE_SPEF

.PHONY: flat-timing clock-arrival

flat-timing:
	scripts/flat_timing timing

clock-arrival:
	scripts/flat_timing arrival

# bad inputs of the flat scripts, at SS in func mode only
FLAT_CASES := flat_slice_spef_missing flat_slice_missing flat_spef_truncated flat_slice_clock_open flat_placed_top
# $(call flat_case,CASE): the sessions of a case, in a folder of its own
flat_case = FLAT_CORNERS=SS FLAT_MODES=func FLAT_OUT=$(CASES)/$(1)
.PHONY: test-checks-flat $(addprefix case-,$(FLAT_CASES))

test-checks-flat: $(addprefix case-,$(FLAT_CASES))
	@echo "test-checks-flat: every check failed on its bad inputs"

# $(call copy_spef,COPY,FILE): the slice SPEF for every copy but one, which gets FILE
copy_spef = $(foreach copy,0 1 2 3 4 5 6 7,$(if $(filter $(1),$(copy)),$(2),$(FLAT_SLICE_SPEF)))

case-flat_slice_spef_missing:
	$(call caught,flat_slice_spef_missing,FLAT_SLICE_SPEF="$(call copy_spef,5,$(CASES)/flat_slice_spef_missing.spef)" $(call flat_case,flat_slice_spef_missing) scripts/flat_timing timing,CHECK FAIL flat SS func parasitics: no SPEF for u_slice5)

case-flat_slice_missing:
	@mkdir -p $(CASES)
	CASE_INPUT=$(FLAT_ENGINE_NETLIST) CASE_OUTPUT=$(CASES)/flat_slice_missing.v $(CHECK_OPENROAD) tests/cases/flat_slice_missing.tcl
	$(call caught,flat_slice_missing,FLAT_ENGINE_NETLIST=$(CASES)/flat_slice_missing.v $(call flat_case,flat_slice_missing) scripts/flat_timing timing,CHECK FAIL flat SS func link: .*u_slice3 missing)

case-flat_spef_truncated:
	@mkdir -p $(CASES)
	CASE_INPUT=$(FLAT_SLICE_SPEF) CASE_OUTPUT=$(CASES)/flat_spef_truncated.spef $(CHECK_OPENROAD) tests/cases/flat_spef_truncated.tcl
	$(call caught,flat_spef_truncated,FLAT_SLICE_SPEF="$(call copy_spef,2,$(CASES)/flat_spef_truncated.spef)" $(call flat_case,flat_spef_truncated) scripts/flat_timing timing,CHECK FAIL flat SS func parasitics: .* loaded nets unannotated)

case-flat_slice_clock_open:
	@mkdir -p $(CASES)
	CASE_INPUT=$(FLAT_ENGINE_NETLIST) CASE_OUTPUT=$(CASES)/flat_slice_clock_open.v $(CHECK_OPENROAD) tests/cases/flat_slice_clock_open.tcl
	$(call caught,flat_slice_clock_open,FLAT_ENGINE_NETLIST=$(CASES)/flat_slice_clock_open.v $(call flat_case,flat_slice_clock_open) scripts/flat_timing timing,CHECK FAIL flat SS func parasitics: .*u_slice6 not connected to net)

# The placement's estimated SPEF leaves 577 loaded nets unannotated in the
# flat design on the rebuilt top (the PLL's clock pin the first), which stops
# the script at its parasitics item; the case lifts that item's limit, so
# that it reaches the insertion item that it is for.
case-flat_placed_top:
	@mkdir -p $(CASES)
	CASE_INPUT=build/counter_engine/3_place.odb CASE_OUTPUT=$(CASES)/flat_placed_top.v $(CHECK_OPENROAD) tests/cases/flat_placed_top.tcl
	$(call caught,flat_placed_top,FLAT_UNANNOTATED_LIMIT=100000 FLAT_ENGINE_NETLIST=$(CASES)/flat_placed_top.v FLAT_ENGINE_SPEF=$(CASES)/flat_placed_top.spef $(call flat_case,flat_placed_top) scripts/flat_timing arrival,CHECK FAIL clock arrival SS func insertion at every sink)
