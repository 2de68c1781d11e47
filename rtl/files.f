rtl/clocking/bit_sync.sv
rtl/clocking/reset_sync.sv
rtl/clocking/presence_counter.sv
rtl/clocking/clock_monitor.sv
rtl/clocking/crossing_pll.sv
rtl/clocking/local_pll.sv
rtl/clocking/gear_clock.sv
rtl/clocking/reset_controller.sv
rtl/clocking/frame_phase_check.sv
rtl/clocking/side_phase_probe.sv
rtl/clocking/count_master.sv
rtl/clocking/count_follower.sv
rtl/clocking/core_count.sv
rtl/clocking/clock_reset.sv
rtl/link/elastic_buffer.sv
rtl/link/sweep_sequencer.sv
rtl/link/lane_rx.sv
rtl/link/fcmd_rx.sv
rtl/link/lane_tx.sv
rtl/top/tsf_top.sv
