SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

# synthesis: netlist, stages and hints for the equivalence checker, reference and cell counts
# in two parts, the bank with the register bank as a black box and the register bank alone, joined into one
# flat netlist; the cell counts are those of the joined netlist
synth_part = mkdir -p $(SYNTH_DIR)/$(1) && SYNTH_BOX_MODEL=$(SYNTH_DIR)/bank_regs.lib SYNTH_SDC=$(FUNC_SDC) gatesyn --run-record $(SYNTH_DIR)/$(1)/synth.run.json tools/synth.tcl $(1) \
	$(SYNTH_DIR)/$(1) $(THREADS) $(RTL_FILES) > $(SYNTH_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/$(1)/synth.log; exit 1; }
synthesize = $(call synth_part,top) && $(call synth_part,bank_regs) && \
	python3 scripts/join_netlist.py $(SYNTH_DIR)/top/llc_bank.v $(SYNTH_DIR)/bank_regs/bank_regs.v u_bank_regs $(SYNTH_DIR)/joined.v && \
	gatesyn counts $(foreach file,$(SYNTH_LIBRARIES),--lib $(file)) --top llc_bank -o $(SYNTH_DIR)/cell_counts.txt $(SYNTH_DIR)/joined.v \
		> $(SYNTH_DIR)/counts.log 2>&1 && mv $(SYNTH_DIR)/joined.v $(SYNTH_DIR)/llc_bank.v
SYNTH_LIBRARIES = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
	$(foreach macro,fakeram7_256x256 fakeram7_256x32 fakeram_256x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# layout stage $(1) in a session of its own, with the stage's variables in $(2)
layout = mkdir -p $(FLOW_DIR)/logs && env $(2) LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -threads $(THREADS) -no_splash -exit flow/$(1).tcl \
	> $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }

# a script $(1) on a layout, with its variables in $(2)
layout_script = env $(2) laypnr -threads 1 -no_splash -exit $(1)

# one line for each synthesis: time, sum of the inputs, cells, area and SLVT share
synthesis_summary = awk -v when="$$(date -u +%Y-%m-%dT%H:%MZ)" -v inputs="$$(sha256sum < $(SYNTH_DIR)/synth.sums | cut -c1-12)" \
	'/ cells$$/ && !total {total = $$1; area = $$2} /ASAP7_75t_/ {cells += $$1; if ($$3 ~ /_SL$$/) slvt += $$1} \
	END {printf "%s\tinputs %s\tcells %d\tarea %.0f um2\tSLVT %.1f%%\n", when, inputs, total, area, 100 * slvt / cells}' \
	$(SYNTH_DIR)/cell_counts.txt

# equivalence of a netlist $(1) with the RTL in EQUIV_RTL, named $(2)
EQUIV_RTL ?= $(RTL_FILES)
EQUIV_SYNTH ?= $(SYNTH_DIR)/llc_bank.v
equivalence = EQUIV_SYNTH=$(EQUIV_SYNTH) tools/equivalence.sh $(1) $(2) $(THREADS) $(EQUIV_RTL)

# equivalence of a final netlist, after the clock tree, hold repair and the ECO; the base's unless named
EQUIV_NETLIST ?= $(FLOW_DIR)/final.v
.PHONY: equiv-final
equiv-final: $(EQUIV_NETLIST)
	$(call equivalence,$<,final)

# netlist of a layout database, without taps
layout_netlist = env FLOW_INPUT=$(1) FLOW_OUTPUT=$(2) laypnr -threads 1 -no_splash -exit flow/write_netlist.tcl \
	> $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
