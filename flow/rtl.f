rtl/pkg/pc_pkg.sv
rtl/ctrl/ctrl_pkg.sv
rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/reset_copies.sv
rtl/common/pulse_sync.sv
rtl/common/cdc_handshake.sv
rtl/common/async_fifo.sv
rtl/common/stream_slice.sv
rtl/common/dsp_mult.sv
rtl/common/cdc_regport.sv
rtl/common/settings_xfer.sv
rtl/common/chain_len_check.sv
rtl/ctrl/spi_slave.sv
rtl/ctrl/regbus.sv
rtl/ctrl/regfile.sv
rtl/ctrl/reset_ctrl.sv
rtl/ctrl/det_param_xfer.sv
rtl/ctrl/ctrl_core.sv
rtl/sensor/ebr_sdp.sv
rtl/sensor/ebr_table.sv
rtl/sensor/sensor_phy.sv
rtl/sensor/sensor_rx.sv
rtl/sensor/frame_cond.sv
rtl/sensor/sensor_datapath.sv
rtl/sensor/clock_monitor.sv
rtl/sensor/sensor_recovery.sv
rtl/sensor/sensor_ctrl.sv
rtl/sensor/sensor_link_test.sv
rtl/calib/calib_accum.sv
rtl/calib/calib.sv
rtl/trace/trace_cells_bb.sv
rtl/trace/trace_list_ram.sv
rtl/trace/trace_capture.sv
rtl/sdram/sdram_bit_reg.sv
rtl/sdram/sdram_relay.sv
rtl/sdram/sdram_pins.sv
rtl/sdram/sdram_ctrl.sv
rtl/sdram/sdram_port_mux.sv
rtl/sdram/sdram_test.sv
rtl/sdram/sdram_test_regs.sv
rtl/cornerturn/ct_fifo.sv
rtl/cornerturn/ct_split.sv
rtl/cornerturn/ct_slice.sv
rtl/cornerturn/ct_planner.sv
rtl/cornerturn/ct_engine.sv
rtl/detector/det_sdp_ram.sv
rtl/detector/det_emit.sv
rtl/detector/det_acs.sv
rtl/detector/det_traceback.sv
rtl/detector/det_record.sv
rtl/detector/det_pulse.sv
rtl/detector/det_status.sv
rtl/detector/det_lane.sv
rtl/common/ebr_ram.sv
rtl/net/net_ram.sv
rtl/net/rec_packetizer.sv
rtl/net/udp_tx.sv
rtl/net/mac_tx.sv
rtl/net/rgmii_tx.sv
rtl/net/mdio_master.sv
rtl/net/net_svc_pkg.sv
rtl/net/net_tx_arb.sv
rtl/net/net_reply.sv
rtl/net/net_loop_gen.sv
rtl/net/net_loop_check.sv
rtl/net/net_svc.sv
rtl/net/net_eth.sv
rtl/net/rgmii_rx_pins.sv
rtl/net/mac_rx.sv
rtl/net/net_rx.sv
rtl/net/net_top.sv
rtl/top/sensor_port.sv
rtl/top/clock_gen.sv
rtl/top/top.sv
