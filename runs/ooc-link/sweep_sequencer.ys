# ----------------------------------------------------------------------
# sweep_sequencer.ys  Out-of-context synthesis of the side sweep schedule
# ----------------------------------------------------------------------
read_slang rtl/link/sweep_sequencer.sv --top sweep_sequencer
hierarchy -top sweep_sequencer
synth_ecp5 -top sweep_sequencer -json build/link-rtl/ooc/sweep_sequencer.json
tee -o build/link-rtl/ooc/sweep_sequencer_stat.txt stat
