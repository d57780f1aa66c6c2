SYNTH_THREADS := 4
LAYOUT_THREADS := 8

# $(call synthesize,out_dir,rtl_files)
synthesize = gatesyn --run-record $(1)/record.json tools/synth.tcl $(SYNTH_THREADS) $(1) $(2) > $(1)/synth.log 2>&1

# $(call layout_stage,script,log)
layout_stage = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null
