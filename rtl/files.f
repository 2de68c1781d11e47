rtl/generated/tsf_tables_pkg.sv
rtl/trigger/hit_geometry.sv
rtl/readout/readout_pkg.sv
rtl/trigger/merge_pkg.sv
rtl/control/control_pkg.sv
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
rtl/trigger/hit_lane.sv
rtl/trigger/hit_window.sv
rtl/trigger/segment_finder.sv
rtl/trigger/segment_select.sv
rtl/trigger/hit_segments.sv
rtl/fit/fit_engine.sv
rtl/fit/offer_queue.sv
rtl/fit/vote_order_ram.sv
rtl/fit/vote_order.sv
rtl/fit/fit_unit.sv
rtl/hough/hough_ebr.sv
rtl/hough/hough_vote_map.sv
rtl/hough/hough_bank.sv
rtl/hough/hough_row.sv
rtl/hough/hough_peaks.sv
rtl/hough/hough_unit.sv
rtl/trigger/merge_arrival.sv
rtl/trigger/merge_select.sv
rtl/trigger/merge_check.sv
rtl/trigger/trigger_frame.sv
rtl/trigger/merge_unit.sv
rtl/readout/latency_buffer.sv
rtl/readout/candidate_ring.sv
rtl/readout/derandomizer.sv
rtl/readout/event_builder.sv
rtl/readout/readout_lanes.sv
rtl/readout/readout_unit.sv
rtl/readout/maxima_handshake.sv
rtl/control/gray_count.sv
rtl/control/clock_meter.sv
rtl/control/counter_bank.sv
rtl/control/rgmii_rx.sv
rtl/control/rgmii_tx.sv
rtl/control/rx_frame_fifo.sv
rtl/control/udp_rx.sv
rtl/control/udp_tx.sv
rtl/control/request_engine.sv
rtl/control/register_port_master.sv
rtl/control/register_port_target.sv
rtl/control/register_bank.sv
rtl/control/spy_buffer.sv
rtl/control/flash_control.sv
rtl/control/control_unit.sv
rtl/top/tsf_top.sv
