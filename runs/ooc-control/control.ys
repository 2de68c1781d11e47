# ----------------------------------------------------------------------
# control.ys  Out-of-context synthesis of the control unit
# ----------------------------------------------------------------------
read_verilog -lib +/ecp5/cells_bb.v
read_slang rtl/clocking/bit_sync.sv rtl/control/control_pkg.sv rtl/control/gray_count.sv rtl/control/clock_meter.sv rtl/control/counter_bank.sv rtl/control/rgmii_rx.sv rtl/control/rgmii_tx.sv rtl/control/rx_frame_fifo.sv rtl/control/udp_rx.sv rtl/control/udp_tx.sv rtl/control/request_engine.sv rtl/control/register_port_master.sv rtl/control/register_port_target.sv rtl/control/register_bank.sv rtl/control/spy_buffer.sv rtl/control/flash_control.sv rtl/control/control_unit.sv --top control_unit
hierarchy -top control_unit

# nextpnr places IDDRX1F and ODDRX1F only next to a pad, and USRMCLK only
# at the configuration block, so out of context they are cut away and
# their fabric nets become ports
delete t:IDDRX1F t:ODDRX1F t:USRMCLK
expose -input w:receive_pins.rise w:receive_pins.fall
expose w:transmit_pins.valid_q w:transmit_pins.data_q w:flash_clock

synth_ecp5 -top control_unit -json build/control/ooc/control_unit.json
tee -o build/control/ooc/control_unit_stat.txt stat
