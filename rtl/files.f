rtl/common/extender_pkg.sv
rtl/common/secded_pkg.sv
rtl/control/control_pkg.sv
rtl/lane/lane_pkg.sv
rtl/common/ram_dual_clock.sv
rtl/common/ram_lut.sv
rtl/common/ram_sdp.sv
rtl/common/ram_tdp.sv
rtl/common/secded_dec.sv
rtl/common/secded_enc.sv
rtl/common/tmr_cell.sv
rtl/common/tmr_reg.sv
rtl/common/tmr_vote.sv
rtl/control/clock_monitor.sv
rtl/control/clock_monitor_copy.sv
rtl/control/config_register.sv
rtl/control/control.sv
rtl/control/control_regs.sv
rtl/control/counter_tmr.sv
rtl/control/reference_copy.sv
rtl/control/reference_select.sv
rtl/control/sequencer.sv
rtl/control/sequencer_copy.sv
rtl/control/sequencer_trees.sv
rtl/control/spi_slave.sv
rtl/control/spy_buffer.sv
rtl/control/strobe_tree.sv
rtl/control/sync_chain.sv
rtl/control/sync_tmr.sv
rtl/control/table_port.sv
rtl/control/table_port_copy.sv
rtl/control/tree_node.sv
rtl/core/back_pulse.sv
rtl/core/back_ram.sv
rtl/core/back_secded.sv
rtl/core/extender_core.sv
rtl/core/frame_builder.sv
rtl/core/match_engine.sv
rtl/core/projection_unit.sv
rtl/core/ranker.sv
rtl/core/router.sv
rtl/core/seed_engine.sv
rtl/lane/crc8.sv
rtl/lane/dec_8b10b.sv
rtl/lane/dec_8b10b_resolve.sv
rtl/lane/dec_8b10b_table.sv
rtl/lane/lane_timer.sv
rtl/lane/rx_align.sv
rtl/lane/rx_framer.sv
rtl/lane/rx_gearbox.sv
rtl/lane/rx_lane.sv
rtl/lane/rx_lane_core.sv
rtl/lane/side_reference.sv
rtl/lane/strobe_relay.sv
rtl/lane/strobe_sync.sv
rtl/lane/tx_lane.sv
rtl/lane/tx_side.sv
rtl/lane/tx_frame_copy.sv
rtl/lane/tx_side_core.sv
rtl/top/clocking.sv
rtl/top/extender_top.sv
rtl/top/reset_sync.sv
