CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
CHECK_SEED ?= 1
CHECK_NETLIST ?= build/synth/llc_bank.v
LAYOUT_DEF ?= build/flow/4_place.def
LAYOUT_DIR := $(CHECKS_DIR)/layout
SCAN_NETLIST ?= build/flow/4_place.v
CAPTURE_REFERENCE ?= build/synth/llc_bank.v
CAPTURE_LAYOUT ?= build/flow/final.def
CAPTURE_SPEF_DIR ?= build/signoff/llc_bank_1150/parasitics
CAPTURE_SDC ?= constraints/capture.sdc
CAPTURE_RENAMED ?=
CAPTURE_PATTERNS ?= 4
FOUR_STATE_TESTS ?= basic core_reset
POWER_IDLE_LIMIT ?= 0.15
POWER_QUARTER_LIMIT ?= 0.40
POWER_OPEN_LIMIT ?= 0.20
POWER_FULL_LIMIT_MW ?=
MACRO_ENABLE_LIMIT ?= 3
POWER_SPEF ?=

# CHECK_LAYOUT=1 points the netlist checks at the placed layout, and gives power its wire loads
ifeq ($(CHECK_LAYOUT),1)
CHECK_NETLIST := $(LAYOUT_DIR)/llc_bank.v
POWER_DEF := $(LAYOUT_DIR)/llc_bank.def
CHECK_INPUTS := $(LAYOUT_DIR)/llc_bank.v
endif

.PHONY: four-state macro-enables power-ratios scan-shift scan-capture scan-capture-cases capture-timing shift-power checks-cases

# the scripts share a module, whose compiled copy stays out of the checkout
four-state macro-enables power-ratios scan-shift scan-capture scan-capture-cases shift-power checks-cases: export PYTHONDONTWRITEBYTECODE = 1

CHECK_RTL := rtl/llc_pkg.sv $(filter-out rtl/llc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECK_MODELS := $(sort $(wildcard tb/models/*.sv))
CHECK_BENCH := $(CHECK_MODELS) tb/llc_fault_pkg.sv tb/llc_ref_pkg.sv tb/llc_bank_tb.sv
MACRO_HARNESS := tests/harness/macro_probe_pkg.sv tests/harness/macro_probe.sv tests/harness/macro_enable_top.sv

# kit cell models under the names of all three threshold flavours
CELL_MODELS := $(CHECKS_DIR)/cells
CELL_SOURCES := $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_*.v empty.v))
CELL_LIBRARIES = $(foreach model,$(wildcard $(CELL_MODELS)/*.v),--library $(model))

$(CELL_MODELS)/stamp: $(CELL_SOURCES)
	@test -n "$(CELL_SOURCES)" || { echo "no cell models under $(FLOW_HOME)"; exit 1; }
	@mkdir -p $(@D)
	@for source in $(CELL_SOURCES); do \
		for flavour in R L SL; do \
			sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$source > $(@D)/$$(basename $$source .v)_$$flavour.v; \
		done; \
	done
	@touch $@

# netlist of the placed layout, written from a copy of its DEF
$(LAYOUT_DIR)/llc_bank.v: $(LAYOUT_DEF)
	@mkdir -p $(@D)
	@cp $< $(LAYOUT_DIR)/llc_bank.def
	@$(call layout_script,scripts/layout_netlist.tcl,LAYOUT_DEF=$(LAYOUT_DIR)/llc_bank.def LAYOUT_NETLIST=$@) \
		> $(LAYOUT_DIR)/netlist.log 2>&1 || { tail -5 $(LAYOUT_DIR)/netlist.log; exit 1; }

# a simulation in folder $(1) of top $(2), with hook options in $(3) and files and plusargs in $(4)
simulate = SIM_THREADS=$(CHECK_THREADS) SIM_CACHE=$(CHECKS_DIR)/cache tools/simulate.sh $(1) $(2) $(3) -- $(4)

# netlist $(1) copied into folder $(2), so that a run keeps to one netlist while the flow writes a new one,
# and the checks never make the flow's netlists, since that would start its stages
snapshot = { test -f $(1) || { echo "no netlist $(1)"; exit 1; }; } && rm -rf $(2) && mkdir -p $(2) && cp $(1) $(2)/llc_bank.v \
	&& echo "netlist $(1) sha256 $$(sha256sum $(1) | cut -c1-16)" | tee $(2)/netlist.txt

# four-state runs in folder $(1) of harness top $(2) with more files $(3), on designs $(4) and bench tests $(5)
define four_state
$(call snapshot,$(CHECK_NETLIST),$(1)) && failed=0 && \
for test in $(5); do \
	for design in $(4); do \
		run=$(1)/$${design}_$$test; \
		if [ $$design = rtl ]; then sources="$(CHECK_RTL)"; else sources="rtl/llc_pkg.sv $(1)/llc_bank.v"; fi; \
		$(call simulate,$$run,$(2),$(CELL_LIBRARIES),$$sources $(CHECK_BENCH) tests/harness/four_state_top.sv $(3) +test=$$test) \
			|| echo "$$design $$test: simulation failed, see $$run/sim.log"; \
		awk '/^FIGURE|^FAIL/ || (/^UNKNOWN/ && ++unknown <= 3)' $$run/sim.log | sed "s/^/$$design $$test: /"; \
		if grep -q '^FOUR-STATE PASS' $$run/sim.log; then echo "$$design $$test: PASS"; \
		else echo "$$design $$test: FAIL"; failed=1; fi; \
	done; \
done; \
exit $$failed
endef

# macro enables in folder $(1) of harness top $(2) with more files $(3), on designs $(4)
define macro_enables
$(call snapshot,$(CHECK_NETLIST),$(1)) && failed=0 && \
for design in $(4); do \
	run=$(1)/$$design; \
	if [ $$design = rtl ]; then sources="$(CHECK_RTL)"; else sources="rtl/llc_pkg.sv $(1)/llc_bank.v"; fi; \
	$(call simulate,$$run,$(2),$(CELL_LIBRARIES) --random-start $(CHECK_SEED),$$sources $(CHECK_MODELS) tb/llc_fault_pkg.sv $(MACRO_HARNESS) $(3) +limit=$(MACRO_ENABLE_LIMIT)) \
		|| echo "$$design: simulation failed, see $$run/sim.log"; \
	grep '^FIGURE\|^FAIL\|^ERROR\| enabled at edge' $$run/sim.log | sed "s/^/$$design: /"; \
	if grep -q '^MACRO-ENABLES PASS' $$run/sim.log; then echo "$$design: PASS"; \
	else echo "$$design: FAIL"; failed=1; fi; \
done; \
exit $$failed
endef

# power of the load run's phases in folder $(1), from harness top $(2) with more files $(3) and the
# design at scope $(4), where each phase gets a run of its own that records activity from its start
# and ends at its end, once a first run has printed the phases
define power_ratios
$(call snapshot,$(CHECK_NETLIST),$(1)) && \
sources="rtl/llc_pkg.sv $(1)/llc_bank.v $(CHECK_BENCH) tests/harness/activity_top.sv $(3)" && \
$(call simulate,$(1)/load,$(2),$(CELL_LIBRARIES) --random-start $(CHECK_SEED),$$sources +test=load +period_ns=$(PERIOD_NS)) \
	&& scripts/load_phases.py windows $(1)/load/sim.log > $(1)/windows.txt \
	|| { tail -5 $(1)/load/sim.log; exit 1; }; \
while read phase start end; do \
	echo "phase $$phase from $$start to $$end ns"; \
	from_ps=$$(awk "BEGIN { printf \"%d\", $$start * 1000 }"); \
	open=""; if [ $$phase = open ]; then open="+open_from_ns=$$start"; fi; \
	$(call simulate,$(1)/$$phase,$(2),$(CELL_LIBRARIES) --random-start $(CHECK_SEED) --activity $(subst /,.,$(4)) $$from_ps,$$sources +test=load +period_ns=$(PERIOD_NS) +start_ns=$$start +stop_ns=$$end $$open) \
		|| { tail -5 $(1)/$$phase/sim.log; exit 1; }; \
	scripts/saif_pins.py $(1)/llc_bank.v $(1)/$$phase/activity.saif $(1)/$$phase.saif --scope $(4) || exit 1; \
	scripts/macro_activity.py $(1)/llc_bank.v $(1)/$$phase/activity.saif --scope $(4) --name $$phase --config $(SIGNOFF_CONFIG) \
		--period-ns $(PERIOD_NS) > $(1)/$$phase.macros.txt \
		|| { grep '^FAIL' $(1)/$$phase.macros.txt; exit 1; }; \
	grep '^FIGURE' $(1)/$$phase.macros.txt; \
done < $(1)/windows.txt && \
scripts/load_phases.py marks $(1)/full/sim.log $(1)/quarter/sim.log $(1)/idle/sim.log $(1)/open/sim.log && \
{ $(call layout_script,scripts/power_ratios.tcl,POWER_SDC=$(FUNC_SDC) POWER_NETLIST=$(1)/llc_bank.v POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
	POWER_ACTIVITY_DIR=$(1) POWER_SCOPE=$(4) POWER_IDLE_LIMIT=$(POWER_IDLE_LIMIT) \
	POWER_QUARTER_LIMIT=$(POWER_QUARTER_LIMIT) POWER_OPEN_LIMIT=$(POWER_OPEN_LIMIT) \
	POWER_FULL_LIMIT_MW=$(POWER_FULL_LIMIT_MW)) > $(1)/power.log 2>&1; \
	status=$$?; \
	grep '^FIGURE\|^FAIL\|^POWER\|^wire loads' $(1)/power.log; \
	grep -q '^POWER PASS' $(1)/power.log && exit $$status; exit 1; }
endef

# trace and shift of every chain of netlist $(2), in folder $(1)
define scan_shift
$(call snapshot,$(2),$(1)) && \
scripts/scan_chains.py $(1)/llc_bank.v > $(1)/chains.txt; status=$$?; \
grep '^FIGURE\|^FAIL' $(1)/chains.txt; \
chains=$$(awk '$$1 == "chain" { printf "+chain_%s=%s,%s,%s ", $$2, $$4, $$5, $$3 }' $(1)/chains.txt); \
$(call simulate,$(1)/shift,scan_shift_top,$(CELL_LIBRARIES),rtl/llc_pkg.sv $(1)/llc_bank.v $(CHECK_MODELS) tb/llc_fault_pkg.sv tests/harness/scan_shift_top.sv $$chains) \
	|| echo "simulation failed, see $(1)/shift/sim.log"; \
grep '^FIGURE\|^ERROR\|^chain' $(1)/shift/sim.log; \
if [ $$status -eq 0 ] && grep -q '^SCAN-SHIFT PASS' $(1)/shift/sim.log; then echo "scan shift: PASS"; \
else echo "scan shift: FAIL"; exit 1; fi
endef

# captures of every chain of netlist $(2) in folder $(1), random patterns each followed by its complement, each
# against the same capture of reference netlist $(3), and the clock gate enables that they observe together
CAPTURE_HARNESS := tests/harness/scan_capture_pkg.sv tests/harness/scan_capture_top.sv

define scan_capture
$(call snapshot,$(2),$(1)) && \
{ test -f $(3) || { echo "no reference netlist $(3)"; exit 1; }; } && \
echo "reference $(3) sha256 $$(sha256sum $(3) | cut -c1-16)" | tee -a $(1)/netlist.txt && \
scripts/scan_chains.py $(1)/llc_bank.v --order $(1)/order.txt > $(1)/chains.txt; status=$$?; \
grep '^FAIL' $(1)/chains.txt; \
scripts/scan_capture.py prepare $(1)/order.txt $(1)/llc_bank.v $(3) --out $(1) --seed $(CHECK_SEED) \
	--patterns $(CAPTURE_PATTERNS) $(if $(CAPTURE_RENAMED),--renamed $(CAPTURE_RENAMED)) > $(1)/prepare.txt || status=1; \
grep '^FIGURE\|^FAIL\|^spare\|^reference\|^renamed\|^left out' $(1)/prepare.txt; \
test -s $(1)/reference.v || { echo "FAIL no reference was written"; exit 1; }; \
reports=""; \
for pattern in $$(seq 0 $$(($(CAPTURE_PATTERNS) - 1))); do \
	$(call simulate,$(1)/netlist_$$pattern,scan_capture_probe,$(CELL_LIBRARIES),$(1)/llc_bank.v $(CHECK_MODELS) tb/llc_fault_pkg.sv \
		$(CAPTURE_HARNESS) $(1)/probe.sv +mode=netlist +input=$(1)/load_$$pattern.txt +output=$(1)/unload_$$pattern.txt \
		+samples=$(1)/samples_$$pattern.txt) || echo "simulation failed, see $(1)/netlist_$$pattern/sim.log"; \
	grep '^ERROR\|^LOADED\|^CAPTURED\|^UNLOADED' $(1)/netlist_$$pattern/sim.log | sed "s/^/netlist $$pattern: /"; \
	grep -q '^CAPTURE RUN DONE' $(1)/netlist_$$pattern/sim.log || status=1; \
	$(call simulate,$(1)/reference_$$pattern,scan_capture_top,$(CELL_LIBRARIES),$(1)/reference.v $(CHECK_MODELS) tb/llc_fault_pkg.sv \
		tests/harness/scan_capture_pkg.sv tests/harness/scan_capture_cells.sv tests/harness/scan_capture_top.sv \
		+mode=reference +input=$(1)/state_$$pattern.txt +output=$(1)/captured_$$pattern.txt) \
		|| echo "simulation failed, see $(1)/reference_$$pattern/sim.log"; \
	grep '^ERROR\|^LOADED\|^CAPTURED' $(1)/reference_$$pattern/sim.log | sed "s/^/reference $$pattern: /"; \
	grep -q '^CAPTURE RUN DONE' $(1)/reference_$$pattern/sim.log || status=1; \
	scripts/scan_capture.py compare $(1)/order.txt $(1)/state_$$pattern.txt $(1)/captured_$$pattern.txt $(1)/spares.txt \
		$(1)/unload_$$pattern.txt $(1)/gates.json $(1)/samples_$$pattern.txt --gate-report $(1)/gates_$$pattern.txt \
		$(if $(CAPTURE_RENAMED),--renamed $(CAPTURE_RENAMED)) > $(1)/compare_$$pattern.txt || status=1; \
	grep '^FIGURE\|^FAIL' $(1)/compare_$$pattern.txt | sed "s/^/pattern $$pattern: /"; \
	grep -q '^SCAN-CAPTURE PASS' $(1)/compare_$$pattern.txt || status=1; \
	reports="$$reports $(1)/gates_$$pattern.txt"; \
done; \
scripts/scan_capture.py observed $(1)/gates.json $$reports > $(1)/observed.txt || status=1; \
grep '^FIGURE\|^FAIL\|^gate\|^never' $(1)/observed.txt; \
if [ $$status -eq 0 ] && grep -q '^CAPTURE GATES PASS' $(1)/observed.txt; then echo "scan capture: PASS"; \
else echo "scan capture: FAIL"; exit 1; fi
endef

# functional set-up ahead of the shift, which must end by this time: resets, the boot BIST and a read of
# every macro, about 4.6 us at the core clock, so that the macro outputs hold a value when scan_en rises
SHIFT_SETUP_NS := 8000

# shift power in folder $(1) of netlist $(2), from harness top $(3) with more files $(4) and the design at
# scope $(5): both clocks at 100 MHz with scan_en and test_mode at 1 from SHIFT_SETUP_NS on, and activity
# recorded from 16 cycles after the longest chain has filled to the end of the shift
define shift_power
$(call snapshot,$(2),$(1)) && \
{ scripts/scan_chains.py $(1)/llc_bank.v > $(1)/chains.txt || { grep '^FAIL' $(1)/chains.txt; exit 1; }; } && \
chains=$$(awk '$$1 == "chain" { printf "+chain_%s=%s,%s,%s ", $$2, $$4, $$5, $$3 }' $(1)/chains.txt) && \
from_ns=$$(awk '$$1 == "chain" && $$4 > longest { longest = $$4 } END { print $(SHIFT_SETUP_NS) + 10 * (longest + 16) }' $(1)/chains.txt) && \
$(call simulate,$(1)/shift,$(3),$(CELL_LIBRARIES) --random-start $(CHECK_SEED) --activity $(subst /,.,$(5)) $$((from_ns * 1000)),rtl/llc_pkg.sv $(1)/llc_bank.v $(CHECK_MODELS) tb/llc_fault_pkg.sv tests/harness/scan_shift_top.sv $(4) $$chains +setup_ns=$(SHIFT_SETUP_NS) +window_from_ns=$$from_ns) \
	|| { tail -5 $(1)/shift/sim.log; exit 1; }; \
grep '^SHIFT SETUP\|^SHIFT WINDOW\|^ERROR' $(1)/shift/sim.log; \
grep -q '^SCAN-SHIFT PASS' $(1)/shift/sim.log || { echo "FAIL the set-up or the shift of the power run failed"; exit 1; }; \
scripts/saif_pins.py $(1)/llc_bank.v $(1)/shift/activity.saif $(1)/shift.saif --scope $(5) \
	> $(1)/pins.txt || { cat $(1)/pins.txt; exit 1; }; \
grep '^FIGURE\|^pins' $(1)/pins.txt; \
scripts/macro_activity.py $(1)/llc_bank.v $(1)/shift/activity.saif --scope $(5) --name shift --config $(SIGNOFF_CONFIG) \
	--period-ns 10 --held scan_en=1 --held test_mode=1 --max-enabled-pct 0 > $(1)/shift.macros.txt; status=$$?; \
grep '^FIGURE\|^FAIL' $(1)/shift.macros.txt; [ $$status -eq 0 ] || exit 1; \
$(call layout_script,scripts/shift_power.tcl,POWER_NETLIST=$(1)/llc_bank.v POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
	POWER_ACTIVITY=$(1)/shift.saif POWER_SCOPE=$(5)) > $(1)/power.log 2>&1; status=$$?; \
grep '^FIGURE\|^FAIL\|^SHIFT POWER\|^wire loads' $(1)/power.log; \
grep -q '^SHIFT POWER PASS' $(1)/power.log && exit $$status; exit 1
endef

# no control output unknown after reset, on the RTL and on the netlist
four-state: $(CELL_MODELS)/stamp $(CHECK_INPUTS)
	@$(call four_state,$(CHECKS_DIR)/four_state,four_state_top,,rtl netlist,$(FOUR_STATE_TESTS))

# macros enabled by each clean read hit, alone and in a stream
macro-enables: $(CELL_MODELS)/stamp $(CHECK_INPUTS)
	@$(call macro_enables,$(CHECKS_DIR)/macro_enables,macro_enable_top,,rtl netlist)

# standard-cell power of the load run's phases at the typical corner, from the netlist's own activity
power-ratios: $(CELL_MODELS)/stamp $(CHECK_INPUTS)
	@$(call power_ratios,$(CHECKS_DIR)/power,activity_top,,activity_top/bench/dut)

# shift through every chain of the stitched netlist, with lengths and parities traced from it
scan-shift: $(CELL_MODELS)/stamp
	@$(call scan_shift,$(CHECKS_DIR)/scan,$(SCAN_NETLIST))

# one capture cycle through every chain of the stitched netlist, compared flip-flop by flip-flop with the
# synthesized netlist before scan
scan-capture: $(CELL_MODELS)/stamp
	@$(call scan_capture,$(CHECKS_DIR)/capture,$(SCAN_NETLIST),$(CAPTURE_REFERENCE))

# capture paths that the functional constraints leave untimed, in folder $(1) with constraints $(2): setup at
# the slow corner and hold at the fast one, each corner in a session of its own
define capture_timing
mkdir -p $(1) && status=0 && \
for corner in slow fast; do \
	$(call layout_script,scripts/capture_timing.tcl,CAPTURE_CORNER=$$corner CAPTURE_LAYOUT=$(CAPTURE_LAYOUT) \
		CAPTURE_SPEF_DIR=$(CAPTURE_SPEF_DIR) CAPTURE_SDC=$(2)) > $(1)/$$corner.log 2>&1 || status=1; \
	grep '^FIGURE\|^FAIL\|^worst\|WARNING STA\|ERROR\|^Error' $(1)/$$corner.log | sed "s/^/$$corner: /"; \
	if grep -q 'WARNING STA\|ERROR\|^Error' $(1)/$$corner.log; then echo "$$corner: FAIL the session warned"; status=1; fi; \
	grep -q '^CAPTURE TIMING PASS' $(1)/$$corner.log || status=1; \
done; \
if [ $$status -eq 0 ]; then echo "capture timing: PASS"; else echo "capture timing: FAIL"; exit 1; fi
endef

# setup and hold of the capture cycle on the final layout with the sign-off parasitics
capture-timing:
	@$(call capture_timing,$(CHECKS_DIR)/capture_timing,$(CAPTURE_SDC))

# standard-cell power in scan shift, on the layout's netlist and wire loads
shift-power: $(CELL_MODELS)/stamp $(CHECK_INPUTS)
	@test -n "$(POWER_DEF)" || { echo "FAIL shift power is taken on a layout: give CHECK_LAYOUT=1 and LAYOUT_DEF"; exit 1; }
	@$(call shift_power,$(CHECKS_DIR)/shift_power,$(CHECK_NETLIST),scan_shift_top,,scan_shift_top/dut)

# each check on its bad input from tests/cases, where it must fail and say why
CASES_DIR := $(CHECKS_DIR)/cases

# the capture cases read the figures and gate states of make scan-capture on the good netlist
define capture_cases
@test -f $(CHECKS_DIR)/capture/prepare.txt -a -f $(CHECKS_DIR)/capture/gates_0.txt \
	|| { echo "FAIL the capture cases read the results of make scan-capture, which has not run"; exit 1; }
@echo "scan-capture: clock gates held open by test_mode, a flip-flop without data, a spare that is none, two more true spares"
@mkdir -p $(CASES_DIR)/capture_input
@tests/cases/capture_damaged.py $(SCAN_NETLIST) $(CASES_DIR)/capture_input/llc_bank.v
@! ( $(call scan_capture,$(CASES_DIR)/capture,$(CASES_DIR)/capture_input/llc_bank.v,$(CAPTURE_REFERENCE)) ) > $(CASES_DIR)/capture.log 2>&1
@spares=$$(awk '/^FIGURE capture_spare_flops/ {print $$3; exit}' $(CHECKS_DIR)/capture/prepare.txt); \
	grep -m 1 "^FIGURE capture_spare_flops $$((spares + 2))$$" $(CASES_DIR)/capture.log
@grep -m 1 '^pattern 0: FIGURE capture_gate_enables_held_open 20$$' $(CASES_DIR)/capture.log
@grep -m 2 '^pattern 0: FAIL gate clockgate\$$_[0-9]* is held open by its test enable' $(CASES_DIR)/capture.log
@grep '^FAIL spare_case_flop_2 is in no reference' $(CASES_DIR)/capture.log
@grep -m 1 '^pattern [0-9]*: FAIL chain [0-9]*: u_rsp_queue.rsp_status\[0\]\$$_SDFFE_PP0P_ unloaded as x' $(CASES_DIR)/capture.log
@! grep 'FAIL.*spare_case_flop_[01]\b' $(CASES_DIR)/capture.log
@echo "scan-capture: the enable of a clock gate that the good capture found shut tied high"
@mkdir -p $(CASES_DIR)/capture_stuck_input
@tests/cases/capture_stuck_enable.py $(SCAN_NETLIST) $(CASES_DIR)/capture_stuck_input/llc_bank.v $(CHECKS_DIR)/capture/gates_*.txt \
	| tee $(CASES_DIR)/capture_stuck.txt
@! ( $(call scan_capture,$(CASES_DIR)/capture_stuck,$(CASES_DIR)/capture_stuck_input/llc_bank.v,$(CAPTURE_REFERENCE)) ) \
	> $(CASES_DIR)/capture_stuck.log 2>&1
@pattern=$$(awk '{print $$NF}' $(CASES_DIR)/capture_stuck.txt); \
	grep "^pattern $$pattern: FIGURE capture_wrong_bits [1-9]" $(CASES_DIR)/capture_stuck.log \
	&& grep -m 2 "^pattern $$pattern: FAIL chain [0-9]*: .* captured [01], [01] expected" $(CASES_DIR)/capture_stuck.log
@! grep '^pattern [0-9]*: FIGURE capture_gate_enables_held_open [1-9]' $(CASES_DIR)/capture_stuck.log
endef

# both capture cases alone
scan-capture-cases: $(CELL_MODELS)/stamp
	$(capture_cases)

checks-cases: $(CELL_MODELS)/stamp $(CHECK_INPUTS)
	@mkdir -p $(CASES_DIR)
	@echo "four-state: the east status register without its reset"
	@! ( $(call four_state,$(CASES_DIR)/four_state,four_state_lost_reset,tests/cases/four_state_lost_reset.sv,rtl,basic) ) \
		> $(CASES_DIR)/four_state.log 2>&1
	@grep -m 2 '^rtl basic: UNKNOWN .* rsp_status' $(CASES_DIR)/four_state.log
	@echo "macro-enables: a BCH macro enabled with every data read of its tile"
	@! ( $(call macro_enables,$(CASES_DIR)/macro_enables,macro_extra_enable,tests/cases/macro_extra_enable.sv,rtl) ) \
		> $(CASES_DIR)/macro_enables.log 2>&1
	@grep '^rtl: FAIL a clean read enabled' $(CASES_DIR)/macro_enables.log
	@echo "power-ratios: every clock gate held open"
	@! ( $(call power_ratios,$(CASES_DIR)/power,power_gates_open,tests/cases/power_gates_open.sv,power_gates_open/harness/bench/dut) ) \
		> $(CASES_DIR)/power.log 2>&1
	@grep '^FAIL idle_power_ratio_pct' $(CASES_DIR)/power.log
	@echo "power-ratios: a full-load cap of 1 mW, on the phases of the run above and the netlist's pin loads"
	@mkdir -p $(CASES_DIR)/power_cap && cp $(CHECKS_DIR)/power/*.saif $(CASES_DIR)/power_cap/
	@! $(call layout_script,scripts/power_ratios.tcl,POWER_SDC=$(FUNC_SDC) POWER_NETLIST=$(CHECKS_DIR)/power/llc_bank.v POWER_DEF= POWER_SPEF= \
		POWER_ACTIVITY_DIR=$(CASES_DIR)/power_cap POWER_SCOPE=activity_top/bench/dut POWER_IDLE_LIMIT=$(POWER_IDLE_LIMIT) \
		POWER_QUARTER_LIMIT=$(POWER_QUARTER_LIMIT) POWER_OPEN_LIMIT=$(POWER_OPEN_LIMIT) POWER_FULL_LIMIT_MW=1) \
		> $(CASES_DIR)/power_cap.log 2>&1
	@grep '^FAIL full-load power .* is above 1.00 mW' $(CASES_DIR)/power_cap.log
	@echo "shift-power: the macro limit of shift on the full-load phase, whose reads enable macros"
	@! scripts/macro_activity.py $(CHECKS_DIR)/power/llc_bank.v $(CHECKS_DIR)/power/full/activity.saif \
		--scope activity_top/bench/dut --name full --config $(SIGNOFF_CONFIG) --period-ns $(PERIOD_NS) --max-enabled-pct 0 \
		> $(CASES_DIR)/macro_limit.log 2>&1
	@grep -m 1 '^FAIL macro .* is enabled .* above 0%' $(CASES_DIR)/macro_limit.log
	@echo "scan-shift: a broken chain, a missing chain, mixed clocks and a gate shut in shift"
	@mkdir -p $(CASES_DIR)/scan_input
	@test -f $(SCAN_NETLIST) || { echo "no netlist $(SCAN_NETLIST)"; exit 1; }
	@tests/cases/scan_damaged.py $(SCAN_NETLIST) $(CASES_DIR)/scan_input/llc_bank.v
	@! ( $(call scan_shift,$(CASES_DIR)/scan,$(CASES_DIR)/scan_input/llc_bank.v) ) > $(CASES_DIR)/scan.log 2>&1
	@grep '^FAIL chain 3:\|^FAIL chain 9:\|^FAIL chain 15: mixes' $(CASES_DIR)/scan.log
	@test $$(grep -c '^FAIL chain 3:\|^FAIL chain 9:\|^FAIL chain 15: mixes' $(CASES_DIR)/scan.log) = 3
	@grep -m 2 '^ERROR clk alone\|^ERROR both clocks' $(CASES_DIR)/scan.log
	$(capture_cases)
	@echo "capture-timing: clk delayed by 4.99 ns, which takes away the stagger of the capture edges"
	@! ( $(call capture_timing,$(CASES_DIR)/capture_timing,tests/cases/capture_skewed.sdc) ) > $(CASES_DIR)/capture_timing.log 2>&1
	@grep '^slow: FAIL max clk_to_ring_clk slack -' $(CASES_DIR)/capture_timing.log
	@echo "shift-power: the chains shifted at 125 MHz"
	@! ( $(call shift_power,$(CASES_DIR)/shift_power,$(SCAN_NETLIST),shift_power_fast,tests/cases/shift_power_fast.sv,shift_power_fast/harness/dut) ) \
		> $(CASES_DIR)/shift_power.log 2>&1
	@grep '^FAIL clk toggles at a period of [78]\.[0-9]* ns, 10.0 ns expected' $(CASES_DIR)/shift_power.log
	@echo "shift-power: a shift from power-up, with no read of the macros ahead of it"
	@! ( $(call shift_power,$(CASES_DIR)/shift_power_unread,$(SCAN_NETLIST),shift_power_unread,tests/cases/shift_power_unread.sv,shift_power_unread/harness/dut) ) \
		> $(CASES_DIR)/shift_power_unread.log 2>&1
	@grep '^error: pins are unknown .* of the time, more than 1.0%' $(CASES_DIR)/shift_power_unread.log
	@echo "every check failed on its bad input"
