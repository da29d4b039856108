rtl/common/extender_pkg.sv
rtl/common/secded_pkg.sv
rtl/control/control_pkg.sv
rtl/common/tmr_cell.sv
rtl/common/tmr_reg.sv
rtl/common/tmr_vote.sv
rtl/common/secded_enc.sv
rtl/common/secded_dec.sv
rtl/common/ram_sdp.sv
rtl/control/sync_chain.sv
rtl/control/sync_tmr.sv
rtl/control/tree_node.sv
rtl/control/strobe_tree.sv
rtl/control/sequencer_copy.sv
rtl/control/sequencer_trees.sv
rtl/control/sequencer.sv
rtl/control/reference_copy.sv
rtl/control/reference_select.sv
rtl/control/clock_monitor_copy.sv
rtl/control/clock_monitor.sv
rtl/control/spi_slave.sv
rtl/control/counter_tmr.sv
rtl/control/config_register.sv
rtl/control/control_regs.sv
rtl/control/table_port.sv
rtl/control/table_port_copy.sv
rtl/control/spy_buffer.sv
rtl/control/control.sv
