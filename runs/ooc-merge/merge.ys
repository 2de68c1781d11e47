# ----------------------------------------------------------------------
# merge.ys  Out-of-context synthesis of the merge unit
# ----------------------------------------------------------------------
read_slang rtl/trigger/merge_pkg.sv rtl/trigger/merge_check.sv rtl/trigger/merge_arrival.sv rtl/trigger/merge_select.sv rtl/trigger/trigger_frame.sv rtl/trigger/merge_unit.sv runs/ooc-merge/merge_ports.sv --top merge_ports
synth_ecp5 -nowidelut -top merge_ports -json build/merge/ooc/merge_unit.json
tee -q -o build/merge/ooc/merge_unit_stat.txt stat
