THREADS ?= 8
SYNTH_DIR := build/synth
FLOW_DIR := build/flow

include tools/tools.mk

RTL_FILES := rtl/llc_pkg.sv $(filter-out rtl/llc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl flow/setup.tcl flow/checks.tcl $(CONSTRAINTS)

.PHONY: synth floorplan global_place stitch place check check-case early FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_DIR)/llc_bank.v
floorplan: $(FLOW_DIR)/1_floorplan.odb
global_place: $(FLOW_DIR)/2_global_place.odb
stitch: $(FLOW_DIR)/3_scan_stitch.odb
place: $(FLOW_DIR)/4_place.odb

# each stage keeps a list of its inputs' sums, rewritten only when one of them changes, and runs again only then
define update_sums
	@mkdir -p $(@D)
	@{ echo "threads $(THREADS)"; echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

$(SYNTH_DIR)/synth.sums: $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl FORCE
	$(call update_sums,$(SYNTHESIS_VERSION))

$(SYNTH_DIR)/llc_bank.v: $(SYNTH_DIR)/synth.sums
	$(synthesize)
	@$(synthesis_summary) | tee -a $(SYNTH_DIR)/history.tsv

$(FLOW_DIR)/1_floorplan.sums: $(SYNTH_DIR)/llc_bank.v $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl \
		flow/pins.tcl flow/grid.tcl flow/scan_swap.tcl flow/guides.tcl FORCE
	$(call update_sums,$(LAYOUT_VERSION))

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.sums
	$(call layout,floorplan,FLOW_NETLIST=$(SYNTH_DIR)/llc_bank.v FLOW_SDC=constraints/func.sdc FLOW_OUTPUT=$(basename $@))

$(FLOW_DIR)/2_global_place.sums: $(FLOW_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/global_place.tcl FORCE
	$(call update_sums,$(LAYOUT_VERSION))

$(FLOW_DIR)/2_global_place.odb: $(FLOW_DIR)/2_global_place.sums
	$(call layout,global_place,FLOW_INPUT=$(FLOW_DIR)/1_floorplan.odb FLOW_SDC=constraints/func.sdc FLOW_OUTPUT=$(basename $@))

$(FLOW_DIR)/3_scan_stitch.sums: $(FLOW_DIR)/2_global_place.odb $(FLOW_COMMON) flow/scan_stitch.tcl FORCE
	$(call update_sums,$(LAYOUT_VERSION))

$(FLOW_DIR)/3_scan_stitch.odb: $(FLOW_DIR)/3_scan_stitch.sums
	$(call layout,scan_stitch,FLOW_INPUT=$(FLOW_DIR)/2_global_place.odb FLOW_SDC=constraints/func.sdc FLOW_OUTPUT=$(basename $@))

$(FLOW_DIR)/4_place.sums: $(FLOW_DIR)/3_scan_stitch.odb $(FLOW_COMMON) flow/detail_place.tcl FORCE
	$(call update_sums,$(LAYOUT_VERSION))

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.sums
	$(call layout,detail_place,FLOW_INPUT=$(FLOW_DIR)/3_scan_stitch.odb FLOW_SDC=constraints/func.sdc FLOW_OUTPUT=$(basename $@))
	@cat $(FLOW_DIR)/reports/4_place.summary.rpt $(FLOW_DIR)/reports/4_place.area.rpt

# floorplan and scan targets on the placed design, and once on a damaged copy that must fail
check: $(FLOW_DIR)/4_place.odb
	@$(call layout_script,scripts/floorplan_check.tcl,CHECK_DEF=$(FLOW_DIR)/4_place.def) \
		> $(FLOW_DIR)/reports/floorplan_check.txt 2>&1; status=$$?; \
		grep -v '^\[INFO\|^read ' $(FLOW_DIR)/reports/floorplan_check.txt; exit $$status

check-case: $(FLOW_DIR)/4_place.odb
	$(call layout_script,tests/cases/floorplan_damaged.tcl,CASE_DEF=$(FLOW_DIR)/4_place.def CASE_OUTPUT=$(FLOW_DIR)/damaged.def) \
		> $(FLOW_DIR)/logs/damaged.log 2>&1
	! $(call layout_script,scripts/floorplan_check.tcl,CHECK_DEF=$(FLOW_DIR)/damaged.def) \
		> $(FLOW_DIR)/reports/floorplan_check_damaged.txt 2>&1
	grep '^FAIL macro_orientation\|^FAIL pin_edges\|^FAIL scan_chains' $(FLOW_DIR)/reports/floorplan_check_damaged.txt
	@test $$(grep -c '^FAIL macro_orientation\|^FAIL pin_edges\|^FAIL scan_chains' $(FLOW_DIR)/reports/floorplan_check_damaged.txt) = 3

# constraints and taps of the placed design, before routing
early: $(FLOW_DIR)/4_place.odb
	signoff run signoff/llc_bank.toml --early $(FLOW_DIR)/4_place.def

# equivalence of the placed netlist with the RTL
.PHONY: equiv function figures unit ci
equiv: $(FLOW_DIR)/4_place.v
	$(call equivalence,$(FLOW_DIR)/4_place.v,place)

$(FLOW_DIR)/4_place.v: $(FLOW_DIR)/4_place.odb flow/write_netlist.tcl
	$(call layout_netlist,$<,$@)

# testbench, its mutants and the design description
function:
	signoff run signoff/llc_bank.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/function

# flip-flops behind clock gates and SLVT share of the placed netlist
figures: $(FLOW_DIR)/4_place.v
	python3 scripts/netlist_figures.py $(FLOW_DIR)/4_place.v

unit:
	bash tests/unit/run_ecc.sh

ci: function place check check-case equiv early figures
