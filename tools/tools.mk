SYNTH_THREADS := 4
LAYOUT_THREADS := 8

# $(call synthesize,out_dir,rtl_files)
synthesize = gatesyn --run-record $(1)/record.json tools/synth.tcl $(SYNTH_THREADS) $(1) $(2) > $(1)/synth.log 2>&1

# $(call synthesize_units,out_dir,rtl_files): the same synthesis with each module kept as a group
synthesize_units = gatesyn tools/synth_units.tcl $(SYNTH_THREADS) $(1) $(2) > $(1)/synth.log 2>&1

# $(call layout_stage,script,log)
layout_stage = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null

# checks of the netlists and the RTL
CHECK_THREADS := 4

# $(call equivalence,out_dir,netlist,liberty_files,rtl_files)
equivalence = EQCHECK_THREADS=$(CHECK_THREADS) bash tools/eqcheck.sh --out $(1) --netlist $(2) \
  $(foreach lib,$(3),--lib $(lib)) --wall 1800 $(4)

# $(call netlist_from_layout,script,log)
netlist_from_layout = laypnr -threads $(CHECK_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null

# four-state simulation of module tb, taking a file list after -f
simulate = poppy sim --threads $(CHECK_THREADS) --top tb -nospecify

# four-state simulation of the top module named first, then files and plusargs
simulate_top = poppy sim --threads $(CHECK_THREADS) -nospecify --timescale 1ns/1ps --top

# procedures over the layout tool's own commands, which the global routing stage sources
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS
