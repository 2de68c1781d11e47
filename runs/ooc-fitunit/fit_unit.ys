# ----------------------------------------------------------------------
# fit_unit.ys  Out-of-context synthesis of the fit unit without engines
# ----------------------------------------------------------------------
read_slang rtl/generated/tsf_tables_pkg.sv rtl/trigger/hit_geometry.sv rtl/fit/offer_queue.sv rtl/fit/vote_order_ram.sv rtl/fit/vote_order.sv runs/ooc-fitunit/fit_unit_ooc.sv --top fit_unit_ooc
synth_ecp5 -nowidelut -top fit_unit_ooc -json build/fitunit2/ooc/fit_unit_ooc.json
tee -q -o build/fitunit2/ooc/fit_unit_ooc_stat.txt stat
