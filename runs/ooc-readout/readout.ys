# ----------------------------------------------------------------------
# readout.ys  Out-of-context synthesis of the readout unit
# ----------------------------------------------------------------------
read_slang rtl/trigger/hit_geometry.sv rtl/readout/readout_pkg.sv rtl/readout/latency_buffer.sv rtl/readout/candidate_ring.sv rtl/readout/derandomizer.sv rtl/readout/event_builder.sv rtl/readout/readout_lanes.sv rtl/readout/readout_unit.sv --top readout_unit
synth_ecp5 -top readout_unit -json build/readout-rtl/ooc/readout_unit.json
tee -q -o build/readout-rtl/ooc/readout_unit_stat.txt stat
