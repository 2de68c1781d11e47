# ----------------------------------------------------------------------
# lane_rx.ys  Out-of-context synthesis of one receiver and buffer
# ----------------------------------------------------------------------
read_verilog -lib +/ecp5/cells_bb.v
read_slang rtl/link/lane_rx.sv rtl/link/elastic_buffer.sv --top lane_rx
hierarchy -top lane_rx

# nextpnr places DELAYF and IDDRX2F only next to a pad, so out of context
# they are cut away and their fabric nets become ports
delete lane_rx/input_delay lane_rx/deserializer
expose -input w:nibble
expose w:delay_loadn w:delay_move w:delay_direction

synth_ecp5 -top lane_rx -json build/link-rtl/ooc/lane_rx.json
tee -o build/link-rtl/ooc/lane_rx_stat.txt stat
