rtl/pkg/recorder_pkg.sv
rtl/common/ram_sdp.sv
rtl/common/ram_sdp_dc.sv
rtl/common/sync_bits.sv
rtl/common/level_filter.sv
rtl/common/reset_sync.sv
rtl/common/reset_copy.sv
rtl/common/pulse_sync.sv
rtl/common/sync_fifo.sv
rtl/common/async_fifo.sv
rtl/port/rgmii_rx_io.sv
rtl/port/rgmii_tx_io.sv
rtl/port/rx_mac.sv
rtl/port/rx_stamp.sv
rtl/port/rx_frame_fifo.sv
rtl/port/rx_clock_monitor.sv
rtl/port/tx_mac.sv
rtl/port/capture_port.sv
rtl/port/time_base.sv
rtl/sdram/sdram_round_robin.sv
rtl/sdram/sdram_arbiter.sv
rtl/sdram/sdram_write_buffer.sv
rtl/sdram/sdram_read_buffer.sv
rtl/sdram/sdram_ring_port.sv
rtl/sdram/sdram_phy.sv
rtl/sdram/sdram_controller.sv
rtl/sdram/sdram_device.sv
rtl/sdram/sdram_subsystem.sv
rtl/bch/generated/bch_code_pkg.sv
rtl/flash/flash_pkg.sv
rtl/log/log_pkg.sv
rtl/bch/bch_berlekamp_massey.sv
rtl/bch/bch_chien_stage.sv
rtl/bch/bch_decoder.sv
rtl/bch/bch_encoder.sv
rtl/bch/bch_gf_multiplier.sv
rtl/bch/bch_output_stage.sv
rtl/bch/bch_syndrome_stage.sv
rtl/bch/generated/bch_chien_evaluate.sv
rtl/bch/generated/bch_chien_update.sv
rtl/bch/generated/bch_encoder_step.sv
rtl/bch/generated/bch_gf_square.sv
rtl/bch/generated/bch_syndrome_step.sv
rtl/bridge/bridge_engine.sv
rtl/bridge/counter_bank.sv
rtl/bridge/host_bridge.sv
rtl/bridge/register_file.sv
rtl/bridge/usb_clock.sv
rtl/bridge/usb_clock_monitor.sv
rtl/bridge/usb_fifo_port.sv
rtl/flash/channel_mover.sv
rtl/flash/decode_path.sv
rtl/flash/decoder_pool.sv
rtl/flash/decoder_share.sv
rtl/flash/encode_path.sv
rtl/flash/flash_channel.sv
rtl/flash/onfi_bus.sv
rtl/flash/onfi_controller.sv
rtl/flash/onfi_io.sv
rtl/flash/ring_page_reader.sv
rtl/flash/ring_page_writer.sv
rtl/log/log_datapath.sv
rtl/log/log_reader.sv
rtl/log/log_writer.sv
rtl/log/port_mover.sv
rtl/log/record_walker.sv
rtl/manager/block_table.sv
rtl/manager/flash_manager.sv
rtl/manager/mode_control.sv
rtl/manager/page_engine.sv
rtl/manager/stamp_index.sv
rtl/top/clock_reset.sv
rtl/top/recorder_top.sv
