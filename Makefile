THREADS ?= 8

# the includes define rules too, so the default goal is named here
.DEFAULT_GOAL := layout
SYNTH_DIR := build/synth
FLOW_DIR := build/flow

include tools/tools.mk
include tools/checks.mk
include model/model.mk

RTL_FILES := rtl/llc_pkg.sv $(filter-out rtl/llc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# the modes that the flow and the views read; capture is timed by a check of its own
# the layout is built for the 1.15 GHz grade, and signed off at both grades
PERIOD_PS := 870
PERIOD_NS := 0.870
FUNC_SDC := constraints/func_1150.sdc
SIGNOFF_CONFIG := signoff/llc_bank_1150.toml
SLOWER_CONFIG := signoff/llc_bank.toml
CONSTRAINTS := constraints/bank.sdc constraints/functional.sdc constraints/func.sdc constraints/func_1150.sdc constraints/shift.sdc
SYNTH_INPUTS := tools/synth.tcl constraints/bank_regs.sdc scripts/join_netlist.py
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl flow/setup.tcl flow/checks.tcl $(CONSTRAINTS)

.PHONY: synth floorplan global_place spares stitch place check check-case early FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_DIR)/llc_bank.v
floorplan: $(FLOW_DIR)/1_floorplan.odb
global_place: $(FLOW_DIR)/2_global_place.odb
spares: $(FLOW_DIR)/2_spares.odb
stitch: $(FLOW_DIR)/3_scan_stitch.odb
place: $(FLOW_DIR)/4_place.odb

# each stage keeps a list of its inputs' sums, rewritten only when one of them changes, and runs again only then
define update_sums
	@mkdir -p $(@D)
	@{ echo "threads $(THREADS)"; echo "grade $(FUNC_SDC)"; echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# timing model of the register bank for the synthesis of the bank around it, from the unit's budgets alone
# (outputs 0.4 of the period after the edge, inputs due 0.6 after it), so that enables that come from
# the unit count as timed and get clock gates
$(SYNTH_DIR)/bank_regs.lib: rtl/bank_regs.sv scripts/box_model.py
	@mkdir -p $(@D)
	python3 scripts/box_model.py $< bank_regs $@ --period-ps $(PERIOD_PS) --output-fraction 0.4 --input-fraction 0.4 --untimed rst_n

$(SYNTH_DIR)/synth.sums: $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_INPUTS) $(SYNTH_DIR)/bank_regs.lib FORCE
	$(call update_sums,$(SYNTHESIS_VERSION))

$(SYNTH_DIR)/llc_bank.v: $(SYNTH_DIR)/synth.sums
	$(synthesize)
	@$(synthesis_summary) | tee -a $(SYNTH_DIR)/history.tsv

$(FLOW_DIR)/1_floorplan.sums: $(SYNTH_DIR)/llc_bank.v $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl \
		flow/pins.tcl flow/grid.tcl flow/scan_swap.tcl flow/guides.tcl FORCE
	$(call update_sums,$(LAYOUT_VERSION))

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.sums
	$(call layout,floorplan,FLOW_NETLIST=$(SYNTH_DIR)/llc_bank.v FLOW_SDC=$(FUNC_SDC) FLOW_OUTPUT=$(basename $@))

$(FLOW_DIR)/2_global_place.sums: $(FLOW_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/global_place.tcl FORCE
	$(call update_sums,$(LAYOUT_VERSION))

$(FLOW_DIR)/2_global_place.odb: $(FLOW_DIR)/2_global_place.sums
	$(call layout,global_place,FLOW_INPUT=$(FLOW_DIR)/1_floorplan.odb FLOW_SDC=$(FUNC_SDC) FLOW_OUTPUT=$(basename $@))

# the spare pool joins the placed units, ahead of the scan stitch that puts its flops on chains
$(FLOW_DIR)/2_spares.sums: $(FLOW_DIR)/2_global_place.odb $(FLOW_COMMON) flow/spares.tcl FORCE
	$(call update_sums,$(LAYOUT_VERSION))

$(FLOW_DIR)/2_spares.odb: $(FLOW_DIR)/2_spares.sums
	$(call layout,spares,FLOW_INPUT=$(FLOW_DIR)/2_global_place.odb FLOW_SDC=$(FUNC_SDC) FLOW_OUTPUT=$(basename $@))
	@grep '^spare' $(FLOW_DIR)/logs/spares.log

$(FLOW_DIR)/3_scan_stitch.sums: $(FLOW_DIR)/2_spares.odb $(FLOW_COMMON) flow/scan_stitch.tcl FORCE
	$(call update_sums,$(LAYOUT_VERSION))

$(FLOW_DIR)/3_scan_stitch.odb: $(FLOW_DIR)/3_scan_stitch.sums
	$(call layout,scan_stitch,FLOW_INPUT=$(FLOW_DIR)/2_spares.odb FLOW_SDC=$(FUNC_SDC) FLOW_OUTPUT=$(basename $@))

$(FLOW_DIR)/4_place.sums: $(FLOW_DIR)/3_scan_stitch.odb $(FLOW_COMMON) flow/detail_place.tcl FORCE
	$(call update_sums,$(LAYOUT_VERSION))

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.sums
	$(call layout,detail_place,FLOW_INPUT=$(FLOW_DIR)/3_scan_stitch.odb FLOW_SDC=$(FUNC_SDC) FLOW_OUTPUT=$(basename $@))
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
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_place.def --out build/signoff/early

# equivalence of the placed netlist with the RTL
.PHONY: equiv function figures unit ci
equiv: $(FLOW_DIR)/4_place.v
	$(call equivalence,$(FLOW_DIR)/4_place.v,place)

$(FLOW_DIR)/4_place.v: $(FLOW_DIR)/4_place.odb flow/write_netlist.tcl
	$(call layout_netlist,$<,$@)

# testbench, its mutants and the design description
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# flip-flops behind clock gates and SLVT share of the placed netlist
figures: $(FLOW_DIR)/4_place.v
	python3 scripts/netlist_figures.py $(FLOW_DIR)/4_place.v

unit:
	bash tests/unit/run_ecc.sh
	bash tests/unit/run_bank_regs.sh build/unit/bank_regs
	SIM_THREADS=$(THREADS) bash tests/unit/run_reset.sh build/unit/reset

ci: function unit place check check-case equiv early figures

# clock tree, routing, fill, the scripted ECO, the threshold voltage swap and the GDS
LATE_COMMON := flow/settings.tcl flow/corners.tcl flow/setup.tcl flow/checks.tcl flow/reports.tcl $(CONSTRAINTS)

.PHONY: cts route finish eco gds layout
cts: $(FLOW_DIR)/5_cts.odb
route: $(FLOW_DIR)/7_detail_route.odb
finish: $(FLOW_DIR)/8_finish.odb $(FLOW_DIR)/8_finish.v
eco: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v
gds: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png
layout: eco gds

$(FLOW_DIR)/5_cts.sums: $(FLOW_DIR)/4_place.odb $(LATE_COMMON) flow/cts.tcl scripts/clock_report.tcl tools/layout_hooks.tcl FORCE
	$(call update_sums,$(LAYOUT_VERSION))

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_cts.sums
	$(call layout,cts,FLOW_INPUT=$(FLOW_DIR)/4_place.odb FLOW_SDC=$(FUNC_SDC) FLOW_OUTPUT=$(basename $@))
	@cat $(FLOW_DIR)/reports/5_cts.summary.rpt

$(FLOW_DIR)/6_global_route.sums: $(FLOW_DIR)/5_cts.odb $(LATE_COMMON) flow/global_route.tcl scripts/clock_report.tcl FORCE
	$(call update_sums,$(LAYOUT_VERSION))

$(FLOW_DIR)/6_global_route.odb: $(FLOW_DIR)/6_global_route.sums
	$(call layout,global_route,FLOW_INPUT=$(FLOW_DIR)/5_cts.odb FLOW_SDC=$(FUNC_SDC) FLOW_OUTPUT=$(basename $@))
	@cat $(FLOW_DIR)/reports/6_global_route.summary.rpt

$(FLOW_DIR)/7_detail_route.sums: $(FLOW_DIR)/6_global_route.odb $(LATE_COMMON) flow/detail_route.tcl scripts/clock_report.tcl FORCE
	$(call update_sums,$(LAYOUT_VERSION))

$(FLOW_DIR)/7_detail_route.odb: $(FLOW_DIR)/7_detail_route.sums
	$(call layout,detail_route,FLOW_INPUT=$(FLOW_DIR)/6_global_route.odb FLOW_SDC=$(FUNC_SDC) FLOW_OUTPUT=$(basename $@))
	@cat $(FLOW_DIR)/reports/7_detail_route.summary.rpt

$(FLOW_DIR)/8_finish.sums: $(FLOW_DIR)/7_detail_route.odb $(LATE_COMMON) flow/finish.tcl scripts/clock_report.tcl FORCE
	$(call update_sums,$(LAYOUT_VERSION))

$(FLOW_DIR)/8_finish.odb: $(FLOW_DIR)/8_finish.sums
	$(call layout,finish,FLOW_INPUT=$(FLOW_DIR)/7_detail_route.odb FLOW_SDC=$(FUNC_SDC) FLOW_OUTPUT=$(basename $@))
	@cat $(FLOW_DIR)/reports/8_finish.summary.rpt

# signoff's extraction steers the ECO when ECO_SPEF_DIR names its folder, such as build/signoff/llc_bank/parasitics
ECO_SPEF_DIR ?=
ECO_SPEF := $(if $(ECO_SPEF_DIR),$(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef)

$(FLOW_DIR)/9_eco.sums: $(FLOW_DIR)/8_finish.odb $(FLOW_DIR)/8_finish.spef $(LATE_COMMON) flow/eco.tcl scripts/clock_report.tcl \
		tools/layout_hooks.tcl $(ECO_SPEF) FORCE
	$(call update_sums,$(LAYOUT_VERSION))

$(FLOW_DIR)/9_eco.odb: $(FLOW_DIR)/9_eco.sums
	$(call layout,eco,FLOW_INPUT=$(FLOW_DIR)/8_finish.odb FLOW_SDC=$(FUNC_SDC) FLOW_OUTPUT=$(basename $@) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
		ECO_FINISH_SPEF=$(FLOW_DIR)/8_finish.spef)
	@cat $(FLOW_DIR)/reports/9_eco.summary.rpt

# cells off the critical paths move to a higher threshold voltage; the stage times the grade's functional
# constraints and the shift constraints
$(FLOW_DIR)/10_vt_swap.sums: $(FLOW_DIR)/9_eco.odb $(LATE_COMMON) flow/vt_swap.tcl flow/leakage.tcl scripts/clock_report.tcl FORCE
	$(call update_sums,$(LAYOUT_VERSION))

$(FLOW_DIR)/10_vt_swap.odb: $(FLOW_DIR)/10_vt_swap.sums
	$(call layout,vt_swap,FLOW_INPUT=$(FLOW_DIR)/9_eco.odb FLOW_SDC=$(FUNC_SDC) FLOW_OUTPUT=$(basename $@))
	@cat $(FLOW_DIR)/reports/10_vt_swap.vt_swap.rpt

# the swap's leakage pricing must stop on a power report with one line damaged
VT_SWAP_CASE_LAYOUT ?= $(FLOW_DIR)/final.odb
.PHONY: vt-swap-case
vt-swap-case: $(VT_SWAP_CASE_LAYOUT) flow/leakage.tcl tests/cases/leakage_damaged.tcl
	@mkdir -p $(FLOW_DIR)/logs
	! $(call layout_script,tests/cases/leakage_damaged.tcl,CASE_INPUT=$<) > $(FLOW_DIR)/logs/leakage_damaged.log 2>&1
	grep '^intact report: ' $(FLOW_DIR)/logs/leakage_damaged.log
	grep 'leakage: .* cells priced at TT, 1 without a line that parses' $(FLOW_DIR)/logs/leakage_damaged.log

$(FLOW_DIR)/%.v: $(FLOW_DIR)/%.odb flow/write_netlist.tcl
	$(call layout_netlist,$<,$@)

# the files that signoff/llc_bank.toml names
$(FLOW_DIR)/final.%: $(FLOW_DIR)/10_vt_swap.%
	cp $< $@

$(FLOW_DIR)/8_finish.spef: $(FLOW_DIR)/8_finish.odb
$(FLOW_DIR)/9_eco.def $(FLOW_DIR)/9_eco.spef: $(FLOW_DIR)/9_eco.odb
$(FLOW_DIR)/10_vt_swap.def $(FLOW_DIR)/10_vt_swap.spef: $(FLOW_DIR)/10_vt_swap.odb

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,fakeram7_256x256 fakeram7_256x32 fakeram_256x64 fakeram7_64x256))
CELL_LAYOUTS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# GDS of the final DEF with the kit's cells as instances; the SRAMs have no layout and stay empty
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(LAYOUT_LEFS)) \
		$(addprefix --cells ,$(CELL_LAYOUTS)) --empty '^fakeram' $< $@

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def scripts/layout_picture.py
	$(call layout_picture,floorplan $< $@,$(FLOW_DIR)/logs/picture.log)

# hand-off views: abstract, netlist and parasitics of the final layout, a timing model for each mode and corner
# from a router run of its own, a stand-alone SDC for each mode, the GDS, and the pins of all of them held to
# the layout
# the views are made from the layout in VIEW_LAYOUT
VIEW_LAYOUT ?= $(FLOW_DIR)
VIEWS_DIR ?= build/views
VIEW_MODES := func shift
VIEW_CORNERS := slow typical fast
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/llc_bank_$(mode)_$(corner).lib))
VIEW_CONSTRAINTS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/llc_bank_$(mode).sdc)
VIEW_FILES := $(VIEWS_DIR)/llc_bank.gds $(VIEWS_DIR)/llc_bank.lef $(VIEWS_DIR)/llc_bank.v \
	$(foreach corner,SS TT FF,$(VIEWS_DIR)/llc_bank_$(corner).spef) $(VIEW_MODELS) $(VIEW_CONSTRAINTS)
.PHONY: views views-trial views-case
views: $(VIEWS_DIR)/pins.txt

$(VIEWS_DIR)/llc_bank.lef $(VIEWS_DIR)/llc_bank.v $(VIEWS_DIR)/llc_bank.spef &: $(VIEW_LAYOUT)/final.odb scripts/view_abstract.tcl \
		flow/settings.tcl
	@mkdir -p $(@D)
	$(call layout_script,scripts/view_abstract.tcl,FLOW_INPUT=$< VIEW_DIR=$(@D)) > $(@D)/abstract.log 2>&1 \
		|| { tail -20 $(@D)/abstract.log; exit 1; }

# the constraints of a mode $(1), the grade's in func
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),constraints/$(1).sdc)

# the stem is the mode and the corner, such as func_slow
$(VIEWS_DIR)/llc_bank_%.lib: $(VIEW_LAYOUT)/final.odb $(VIEWS_DIR)/llc_bank.spef flow/views.tcl flow/settings.tcl $(CONSTRAINTS)
	$(call layout_script,flow/views.tcl,FLOW_INPUT=$< VIEW_SPEF=$(@D)/llc_bank.spef VIEW_DIR=$(@D) \
		VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
		VIEW_SDC=$(call mode_sdc,$(word 1,$(subst _, ,$*)))) > $(@D)/$*.log 2>&1 \
		|| { tail -20 $(@D)/$*.log; exit 1; }

# each mode's SDC takes the clock arrivals that its models' runs measured
$(VIEWS_DIR)/llc_bank_%.sdc: $(CONSTRAINTS) scripts/view_sdc.py \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/llc_bank_%_$(corner).lib)
	python3 scripts/view_sdc.py $(call mode_sdc,$*) $@ $(foreach corner,$(VIEW_CORNERS),--arrival $(corner)=$(@D)/llc_bank_$*_$(corner).arrival)

# the kit has one set of extraction rules, and sign-off's SS, TT and FF parasitics are the same file, so each
# corner's name links to the one extraction
$(foreach corner,SS TT FF,$(VIEWS_DIR)/llc_bank_$(corner).spef): $(VIEWS_DIR)/llc_bank.spef
	ln -f $< $@

# the layout's SRAM cells are empty, since the kit has no SRAM layout, so the view gives them the kit's abstracts
$(VIEWS_DIR)/llc_bank.gds: $(VIEW_LAYOUT)/final.gds scripts/view_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/view_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(firstword $(LAYOUT_LEFS)) \
		$(addprefix --lef ,$(filter-out $(firstword $(LAYOUT_LEFS)) %_1x_220121a.lef,$(LAYOUT_LEFS))) $< $@

view_pins = $(PYTHON_EXE) scripts/view_pins.py --def $(VIEW_LAYOUT)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--power signoff/llc_bank.common.toml --gds $(1)/llc_bank.gds --lef $(1)/llc_bank.lef --netlist $(1)/llc_bank.v \
	$(foreach model,$(VIEW_MODELS),--liberty $(1)/$(notdir $(model)))

$(VIEWS_DIR)/pins.txt: $(VIEW_FILES) $(VIEW_LAYOUT)/final.def scripts/view_pins.py signoff/llc_bank.common.toml
	$(call view_pins,$(@D)) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# the integrator's trial: the bank as one cell from its abstract and models, in a die of its own size, and the
# routed netlist with its parasitics, each timed from the stand-alone SDC at every corner in both modes against
# the layout's own port slack
TRIAL_DIR ?= build/views_trial
views-trial: $(VIEWS_DIR)/pins.txt scripts/integrator_trial.tcl
	@mkdir -p $(TRIAL_DIR)
	@for view in model netlist; do for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		$(call layout_script,scripts/integrator_trial.tcl,VIEW_DIR=$(VIEWS_DIR) TRIAL_DIR=$(TRIAL_DIR) TRIAL_VIEW=$$view \
			TRIAL_MODE=$$mode TRIAL_CORNER=$$corner) > $(TRIAL_DIR)/$${view}_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(TRIAL_DIR)/$${view}_$${mode}_$$corner.log; exit 1; }; \
	done; done; done
	@awk 'FNR > 1 || NR == 1' $(foreach view,model netlist,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
		$(TRIAL_DIR)/llc_bank_$(mode)_$(corner)_$(view).tsv))) > $(TRIAL_DIR)/ports.tsv
	@awk 'FNR > 1 || NR == 1' $(foreach view,model netlist,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
		$(TRIAL_DIR)/llc_bank_$(mode)_$(corner)_$(view).ports.tsv))) > $(TRIAL_DIR)/port_slack.tsv
	@column -t $(TRIAL_DIR)/ports.tsv
	@cat $(foreach view,model netlist,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
		$(TRIAL_DIR)/$(view)_$(mode)_$(corner).log))) | grep '^largest change'

# the pin check and the trial must fail on views that were damaged on purpose
VIEWS_CASE_DIR ?= build/views_case
views-case: $(VIEWS_DIR)/pins.txt tests/cases/views_damaged.py scripts/integrator_trial.tcl
	rm -rf $(VIEWS_CASE_DIR)
	$(PYTHON_EXE) tests/cases/views_damaged.py $(VIEWS_DIR) $(VIEWS_CASE_DIR)
	! $(call view_pins,$(VIEWS_CASE_DIR)) > $(VIEWS_CASE_DIR)/pins.txt
	cat $(VIEWS_CASE_DIR)/pins.txt
	@test $$(grep -c '^FAIL names\|^FAIL directions\|^FAIL buses\|^FAIL abstract\|^FAIL supplies' $(VIEWS_CASE_DIR)/pins.txt) = 5
	! $(call layout_script,scripts/integrator_trial.tcl,VIEW_DIR=$(VIEWS_CASE_DIR) TRIAL_DIR=$(VIEWS_CASE_DIR) TRIAL_VIEW=model \
		TRIAL_MODE=func TRIAL_CORNER=slow) > $(VIEWS_CASE_DIR)/trial.log 2>&1
	grep 'negative slack from the model of func at slow' $(VIEWS_CASE_DIR)/trial.log
	! $(call layout_script,scripts/integrator_trial.tcl,VIEW_DIR=$(VIEWS_CASE_DIR)/optimistic \
		TRIAL_DIR=$(VIEWS_CASE_DIR)/optimistic TRIAL_VIEW=model TRIAL_MODE=shift TRIAL_CORNER=fast) \
		> $(VIEWS_CASE_DIR)/optimistic/trial.log 2>&1
	grep '^optimistic' $(VIEWS_CASE_DIR)/optimistic/trial.log
	@test "$$(grep '^optimistic' $(VIEWS_CASE_DIR)/optimistic/trial.log)" = \
		"$$(grep '^optimistic model: rsp_ready setup in shift at fast: +' $(VIEWS_CASE_DIR)/optimistic/trial.log)"

# the README's picture, that of the shipped layout
.PHONY: picture
picture: doc/layout.png
doc/layout.png: $(FLOW_DIR)/final.png
	cp $< $@

# supply grid picture, and IR maps from the voltages of the sign-off run in SIGNOFF_DIR
# the maps stop unless PICTURE_DEF is the layout that this run read
SIGNOFF_DIR ?= build/signoff/llc_bank_1150
PICTURE_DEF ?= $(FLOW_DIR)/final.def
PICTURE_CONFIG ?= $(SIGNOFF_CONFIG)
PICTURE_LOGS := build/pictures

# a mode of the picture script with its arguments in $(1), logged to $(2)
layout_picture = mkdir -p $(dir $(2)) && QT_QPA_PLATFORM=offscreen openroad -python -no_splash -exit scripts/layout_picture.py \
	$(addprefix --lef ,$(LAYOUT_LEFS)) $(1) > $(2) 2>&1 || { tail -5 $(2); exit 1; }

.PHONY: grid-picture ir-maps
grid-picture: doc/supply_grid.png
doc/supply_grid.png: $(PICTURE_DEF) $(PICTURE_CONFIG) signoff/llc_bank.common.toml scripts/layout_picture.py
	$(call layout_picture,--width 840 grid --config $(PICTURE_CONFIG) $< $@,$(PICTURE_LOGS)/grid.log)

ir-maps: doc/ir_vdd.png doc/ir_vss.png
doc/ir_vdd.png: IR_NET := VDD
doc/ir_vss.png: IR_NET := VSS
doc/ir_vdd.png: $(SIGNOFF_DIR)/ir/VDD.voltage.csv
doc/ir_vss.png: $(SIGNOFF_DIR)/ir/VSS.voltage.csv
doc/ir_vdd.png doc/ir_vss.png: $(SIGNOFF_DIR)/report.json $(PICTURE_DEF) $(PICTURE_CONFIG) signoff/llc_bank.common.toml \
		$(SIGNOFF_CONFIG:.toml=.limits.toml) scripts/layout_picture.py
	$(call layout_picture,--width 560 ir --config $(PICTURE_CONFIG) --limits $(SIGNOFF_CONFIG:.toml=.limits.toml) --signoff-dir $(SIGNOFF_DIR) --net $(IR_NET) \
		$(PICTURE_DEF) $@,$(PICTURE_LOGS)/ir_$(IR_NET).log)

# every level from a clean checkout to GDS, the views, the sign-off runs of both grades on the one layout and
# the project's checks; SIGNOFF_FLAGS applies to both runs (--record writes each grade's figures to
# runs/signoff.csv, whose row for a grade must come from the same layout before its record check can pass).
# The 1.06 GHz grade's run goes beside the project's checks, which read the first run's parasitics.
.PHONY: signoff own-checks
SIGNOFF_FLAGS ?=
SLOWER_LOG := build/signoff/llc_bank.log
signoff: layout
	$(MAKE) views
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	@mkdir -p $(dir $(SLOWER_LOG))
	signoff run $(SLOWER_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) > $(SLOWER_LOG) 2>&1 & slower=$$!; \
		$(MAKE) own-checks; checks=$$?; \
		wait $$slower; slower_status=$$?; \
		cat $(SLOWER_LOG); echo "own checks: exit $$checks, $(SLOWER_CONFIG): exit $$slower_status"; \
		test $$checks -eq 0 && test $$slower_status -eq 0
	$(MAKE) picture grid-picture ir-maps

# the project's checks on the signed-off layout
OWN_LAYOUT ?= $(FLOW_DIR)
OWN_SIGNOFF ?= build/signoff/llc_bank_1150
OWN_CHECKS ?= build/checks
own_check_layout = CHECKS_DIR=$(OWN_CHECKS) SCAN_NETLIST=$(OWN_LAYOUT)/final.v CAPTURE_REFERENCE=$(SYNTH_DIR)/llc_bank.v \
	CAPTURE_LAYOUT=$(OWN_LAYOUT)/final.def CAPTURE_SPEF_DIR=$(OWN_SIGNOFF)/parasitics

# the power targets of release 1.3, tighter than the specification's limits; full load may rise with the clock
# from release 1.2's 22.18 mW at 943 ps, but not its energy per request (22.18 x 943 / 870)
RELEASE_POWER := POWER_IDLE_LIMIT=0.05 POWER_QUARTER_LIMIT=0.35 POWER_OPEN_LIMIT=0.10 POWER_FULL_LIMIT_MW=24.04
RELEASE_GATED_PCT := 99
# no more standard-cell leakage at TT than release 1.2 had before its threshold swap
RELEASE_LEAKAGE_UW := 65.7

# every check runs, also after one has failed, and the target fails at the end if any did
OWN_FAILED = $(OWN_CHECKS)/failed.txt
own_check = { $(1); } || echo '$(2)' >> $(OWN_FAILED)
own_check_netlist = $(own_check_layout) CHECK_LAYOUT=1 LAYOUT_DEF=$(OWN_LAYOUT)/final.def \
	POWER_SPEF=$(OWN_LAYOUT)/final.spef $(RELEASE_POWER)

own-checks: $(OWN_LAYOUT)/final.v $(OWN_LAYOUT)/final.spef
	@mkdir -p $(OWN_CHECKS); rm -f $(OWN_FAILED)
	@$(call own_check,python3 scripts/netlist_figures.py $(OWN_LAYOUT)/final.v --min-gated-pct $(RELEASE_GATED_PCT),netlist figures)
	@$(call own_check,python3 scripts/leakage_limit.py $(OWN_LAYOUT)/reports/10_vt_swap.vt_swap.rpt --max-uw $(RELEASE_LEAKAGE_UW),leakage)
	@$(call own_check,python3 scripts/leakage_limit.py $(OWN_LAYOUT)/reports/10_vt_swap.vt_swap.rpt --max-uw 1 \
		> $(OWN_CHECKS)/leakage_case.txt; status=$$?; cat $(OWN_CHECKS)/leakage_case.txt; test $$status -eq 1 \
		&& grep -q '^FAIL standard-cell leakage' $(OWN_CHECKS)/leakage_case.txt,leakage bad input)
	@$(call own_check,$(MAKE) four-state $(own_check_netlist),four-state)
	@$(call own_check,$(MAKE) macro-enables $(own_check_netlist),macro-enables)
	@$(call own_check,$(MAKE) power-ratios $(own_check_netlist),power-ratios)
	@$(call own_check,$(MAKE) shift-power $(own_check_netlist),shift-power)
	@$(call own_check,$(MAKE) power-breakdown,power-breakdown)
	@$(call own_check,$(MAKE) scan-shift scan-capture capture-timing $(own_check_layout),scan)
	@$(call own_check,$(MAKE) checks-cases $(own_check_layout),checks-cases)
	@$(call own_check,$(MAKE) views-trial views-case VIEW_LAYOUT=$(OWN_LAYOUT),views)
	@$(call own_check,$(MAKE) vt-swap-case VT_SWAP_CASE_LAYOUT=$(OWN_LAYOUT)/final.odb,vt-swap-case)
	@$(call own_check,$(MAKE) proof-strobe proof-strobe-case proof-stage-gates proof-stage-gates-case proof-mbist-gate proof-mbist-gate-case,proofs)
	@$(call own_check,$(MAKE) equiv-final EQUIV_NETLIST=$(OWN_LAYOUT)/final.v,equiv-final)
	@$(call own_check,$(MAKE) equiv-case EQUIV_NETLIST=$(OWN_LAYOUT)/final.v,equiv-case)
	@if [ -s $(OWN_FAILED) ]; then echo "own checks failed:"; sed 's/^/  /' $(OWN_FAILED); exit 1; fi
	@echo "own checks: every check passed"

# standard-cell power of the power ratios' phases by section of the clock network, clocking of each flop,
# unit and threshold flavour, which must add up to the check's totals
BREAKDOWN_DIR ?= $(OWN_CHECKS)/breakdown
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	$(call layout_script,scripts/power_breakdown.tcl,POWER_SDC=$(FUNC_SDC) POWER_DEF=$(OWN_CHECKS)/layout/llc_bank.def \
		POWER_SPEF=$(OWN_LAYOUT)/final.spef POWER_ACTIVITY_DIR=$(OWN_CHECKS)/power POWER_BREAKDOWN_DIR=$(BREAKDOWN_DIR)) \
		> $(BREAKDOWN_DIR)/breakdown.log 2>&1 || { grep '^FAIL' $(BREAKDOWN_DIR)/breakdown.log; exit 1; }
	python3 scripts/power_breakdown_table.py $(BREAKDOWN_DIR) > $(BREAKDOWN_DIR)/tables.rst
	@grep '^BREAKDOWN' $(BREAKDOWN_DIR)/breakdown.log

# the team's equivalence check must find the final netlist different from RTL that inverts the response
# status at the port; a change deep in the register bank left the check without an answer rather than a
# difference
EQUIV_CASE_DIR := build/equiv_case
.PHONY: equiv-case
equiv-case: $(EQUIV_NETLIST) tests/cases/equiv_status.patch
	rm -rf $(EQUIV_CASE_DIR) && mkdir -p $(EQUIV_CASE_DIR)
	cp -r rtl $(EQUIV_CASE_DIR)/
	patch -d $(EQUIV_CASE_DIR) -p1 --quiet < tests/cases/equiv_status.patch
	! $(MAKE) equiv-final EQUIV_RTL="$(patsubst rtl/%,$(EQUIV_CASE_DIR)/rtl/%,$(RTL_FILES))" EQUIV_DIR=$(EQUIV_CASE_DIR)/run \
		> $(EQUIV_CASE_DIR).log 2>&1
	grep '^equivalence final (rtl_synth) exit 1$$' $(EQUIV_CASE_DIR).log

# each unit with one of its stage gates held open equals the unit as built, from reset, and with the last
# term of that gate's enable dropped it must be found different (exit 1)
# mbist's gate has a proof of its own (proof-mbist-gate), since this one found no relation between the
# registers of the two copies within 2,541 s
STAGE_GATES := tag_lookup:pipeline tag_lookup:state issue_control:stage sector_check:stage rmw_merge:stage
.PHONY: proof-stage-gates proof-stage-gates-case
proof-stage-gates:
	@mkdir -p $(PROOF_DIR)
	@for gate in $(STAGE_GATES); do \
		name=$$(echo $$gate | tr : _); \
		tests/proofs/stage_gate.sh $${gate%:*} $${gate#*:} open $(PROOF_DIR)/gate_$$name $(THREADS) \
			> $(PROOF_DIR)/gate_$$name.log 2>&1; \
		status=$$?; echo "gate $$gate held open: exit $$status"; test $$status -eq 0 || exit 1; \
	done

proof-stage-gates-case:
	@mkdir -p $(PROOF_DIR)
	@for gate in $(STAGE_GATES); do \
		name=$$(echo $$gate | tr : _); \
		tests/proofs/stage_gate.sh $${gate%:*} $${gate#*:} dropped $(PROOF_DIR)/gate_dropped_$$name $(THREADS) \
			> $(PROOF_DIR)/gate_dropped_$$name.log 2>&1; \
		status=$$?; echo "gate $$gate with its last term dropped: exit $$status"; test $$status -eq 1 || exit 1; \
	done

# no register of mbist changes in a cycle in which its stage gate is shut, in every state reachable
# from reset; with the reset term taken out of the enable it must be found to change (exit 1)
.PHONY: proof-mbist-gate proof-mbist-gate-case
proof-mbist-gate:
	@mkdir -p $(PROOF_DIR)
	python3 tests/proofs/mbist_gate.py $(PROOF_DIR)/mbist_gate

proof-mbist-gate-case:
	@mkdir -p $(PROOF_DIR)
	python3 tests/proofs/mbist_gate.py $(PROOF_DIR)/mbist_gate_dropped --drop '~rst_n'; \
		status=$$?; echo "mbist gate with ~rst_n dropped: exit $$status"; test $$status -eq 1

# tag_lookup with a term of the strobe enable stuck at 1 equals the RTL from reset, and a copy
# with a term dropped must be found different (exit 1)
PROOF_DIR := build/proofs
.PHONY: proof-strobe proof-strobe-case
proof-strobe:
	tests/proofs/strobe_enable.sh stuck $(PROOF_DIR)/strobe_stuck $(THREADS)

proof-strobe-case:
	tests/proofs/strobe_enable.sh dropped $(PROOF_DIR)/strobe_dropped $(THREADS); \
		status=$$?; echo "strobe enable with a term dropped: exit $$status"; test $$status -eq 1
