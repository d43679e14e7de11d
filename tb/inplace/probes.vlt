`verilator_config
// Unit boundaries inside bedrock_top that the in-place checks read, and the decoder input they write
public_flat_rd -module "bedrock_top" -var "clk_sys"
public_flat_rd -module "bedrock_top" -var "clk_dac"
public_flat_rd -module "rx_frontend" -var "rst"
public_flat_rd -module "rx_frontend" -var "rst_power_on"
public_flat_rd -module "rx_frontend" -var "i0"
public_flat_rd -module "rx_frontend" -var "q0"
public_flat_rd -module "rx_frontend" -var "i1"
public_flat_rd -module "rx_frontend" -var "q1"
public_flat_rd -module "rx_frontend" -var "pair_valid"
public_flat_rd -module "rx_frontend" -var "pair_ready"
public_flat_rd -module "rx_frontend" -var "timing_hold"
public_flat_rd -module "rx_frontend" -var "timing_track"
public_flat_rd -module "rx_frontend" -var "timing_both"
public_flat_rd -module "rx_frontend" -var "agc_hold"
public_flat_rd -module "rx_frontend" -var "agc_settle"
public_flat_rd -module "rx_frontend" -var "frequency0"
public_flat_rd -module "rx_frontend" -var "frequency1"
public_flat_rd -module "rx_frontend" -var "z_valid"
public_flat_rd -module "rx_frontend" -var "z_strobe"
public_flat_rd -module "rx_frontend" -var "z0_re"
public_flat_rd -module "rx_frontend" -var "z0_im"
public_flat_rd -module "rx_frontend" -var "z1_re"
public_flat_rd -module "rx_frontend" -var "z1_im"
public_flat_rd -module "rx_frontend" -var "mu"
public_flat_rd -module "rx_frontend" -var "agc_power0"
public_flat_rd -module "rx_frontend" -var "agc_power1"
public_flat_rd -module "rx_frontend" -var "x_valid"
public_flat_rd -module "rx_frontend" -var "x0_re"
public_flat_rd -module "rx_frontend" -var "x0_im"
public_flat_rd -module "rx_frontend" -var "x1_re"
public_flat_rd -module "rx_frontend" -var "x1_im"
public_flat_rd -module "rx_frontend" -var "symbol_strobe"
public_flat_rd -module "rx_frontend" -var "fir_swap_latch"
public_flat_rd -module "rx_frontend" -var "fir_active_bank"
public_flat_rd -module "rx_frontend" -var "coef_write"
public_flat_rd -module "rx_frontend" -var "coef_address"
public_flat_rd -module "rx_frontend" -var "coef_wdata"
public_flat_rd -module "frame_sync" -var "rst"
public_flat_rd -module "frame_sync" -var "in_valid"
public_flat_rd -module "frame_sync" -var "in_strobe"
public_flat_rd -module "frame_sync" -var "z0r"
public_flat_rd -module "frame_sync" -var "z0i"
public_flat_rd -module "frame_sync" -var "z1r"
public_flat_rd -module "frame_sync" -var "z1i"
public_flat_rd -module "frame_sync" -var "arm"
public_flat_rd -module "frame_sync" -var "arm_strobe"
public_flat_rd -module "frame_sync" -var "stop"
public_flat_rd -module "frame_sync" -var "step_valid"
public_flat_rd -module "frame_sync" -var "step_strobe"
public_flat_rd -module "frame_sync" -var "failed"
public_flat_rd -module "frame_sync" -var "confirmed"
public_flat_rd -module "frame_sync" -var "slip"
public_flat_rd -module "frame_sync" -var "aligned"
public_flat_rd -module "frame_sync" -var "check_done"
public_flat_rd -module "frame_sync" -var "check_hit"
public_flat_rd -module "frame_sync" -var "step_pos_valid"
public_flat_rd -module "frame_sync" -var "step_pos"
public_flat_rd -module "frame_sync" -var "step_metric0"
public_flat_rd -module "frame_sync" -var "step_metric1"
public_flat_rd -module "freq_est" -var "rst"
public_flat_rd -module "freq_est" -var "strobe"
public_flat_rd -module "freq_est" -var "pos_valid"
public_flat_rd -module "freq_est" -var "pos"
public_flat_rd -module "freq_est" -var "x0r"
public_flat_rd -module "freq_est" -var "x0i"
public_flat_rd -module "freq_est" -var "x1r"
public_flat_rd -module "freq_est" -var "x1i"
public_flat_rd -module "freq_est" -var "start_coarse"
public_flat_rd -module "freq_est" -var "invalidate"
public_flat_rd -module "freq_est" -var "prediction"
public_flat_rd -module "freq_est" -var "block_end"
public_flat_rd -module "freq_est" -var "busy"
public_flat_rd -module "freq_est" -var "coarse_count"
public_flat_rd -module "freq_est" -var "coarse_angles"
public_flat_rd -module "freq_est" -var "fine_valid"
public_flat_rd -module "freq_est" -var "fine_step0"
public_flat_rd -module "freq_est" -var "fine_step1"
public_flat_rd -module "freq_est" -var "fine_stream"
public_flat_rd -module "stream_rot" -var "rst"
public_flat_rd -module "stream_rot" -var "sym_valid"
public_flat_rd -module "stream_rot" -var "sym_clear"
public_flat_rd -module "stream_rot" -var "sym_freq"
public_flat_rd -module "stream_rot" -var "yr"
public_flat_rd -module "stream_rot" -var "yi"
public_flat_rd -module "stream_rot" -var "out_valid"
public_flat_rd -module "stream_rot" -var "outr"
public_flat_rd -module "stream_rot" -var "outi"
public_flat_rd -module "stream_rot" -var "ref_valid"
public_flat_rd -module "stream_rot" -var "ref_tag"
public_flat_rd -module "stream_rot" -var "refr"
public_flat_rd -module "stream_rot" -var "refi"
public_flat_rd -module "stream_rot" -var "ref_out_valid"
public_flat_rd -module "stream_rot" -var "ref_out_tag"
public_flat_rd -module "stream_rot" -var "ref_outr"
public_flat_rd -module "stream_rot" -var "ref_outi"
public_flat_rd -module "carrier" -var "rst"
public_flat_rd -module "carrier" -var "cfg_mode"
public_flat_rd -module "carrier" -var "cfg_kp"
public_flat_rd -module "carrier" -var "cfg_ki"
public_flat_rd -module "carrier" -var "cfg_kp_pilot"
public_flat_rd -module "carrier" -var "cfg_ki_pilot"
public_flat_rd -module "carrier" -var "cfg_lock_on"
public_flat_rd -module "carrier" -var "cfg_lock_off"
public_flat_rd -module "carrier" -var "sym_valid"
public_flat_rd -module "carrier" -var "sym_clear"
public_flat_rd -module "carrier" -var "yr"
public_flat_rd -module "carrier" -var "yi"
public_flat_rd -module "carrier" -var "pos_valid"
public_flat_rd -module "carrier" -var "pos"
public_flat_rd -module "carrier" -var "out_valid"
public_flat_rd -module "carrier" -var "zr"
public_flat_rd -module "carrier" -var "zi"
public_flat_rd -module "carrier" -var "bits"
public_flat_rd -module "carrier" -var "ref_valid"
public_flat_rd -module "carrier" -var "refr"
public_flat_rd -module "carrier" -var "refi"
public_flat_rd -module "carrier" -var "phase"
public_flat_rd -module "carrier" -var "locked"
public_flat_rd -module "rx_backend" -var "rst"
public_flat_rd -module "rx_backend" -var "fir_valid"
public_flat_rd -module "rx_backend" -var "fir_x0r"
public_flat_rd -module "rx_backend" -var "fir_x0i"
public_flat_rd -module "rx_backend" -var "fir_x1r"
public_flat_rd -module "rx_backend" -var "fir_x1i"
public_flat_rd -module "rx_backend" -var "um_sym_valid"
public_flat_rd -module "rx_backend" -var "um_sym_upd"
public_flat_rd -module "rx_backend" -var "um_x1r"
public_flat_rd -module "rx_backend" -var "um_x1i"
public_flat_rd -module "rx_backend" -var "um_x2r"
public_flat_rd -module "rx_backend" -var "um_x2i"
public_flat_rd -module "rx_backend" -var "um_init"
public_flat_rd -module "rx_backend" -var "um_enable"
public_flat_rd -module "rx_backend" -var "um_ref_valid"
public_flat_rd -module "rx_backend" -var "um_ref1r"
public_flat_rd -module "rx_backend" -var "um_ref1i"
public_flat_rd -module "rx_backend" -var "um_ref2r"
public_flat_rd -module "rx_backend" -var "um_ref2i"
public_flat_rd -module "rx_backend" -var "acq_state"
public_flat_rd -module "symbol_bytes" -var "rst"
public_flat_rd -module "symbol_bytes" -var "sym_valid"
public_flat_rd -module "symbol_bytes" -var "bits0"
public_flat_rd -module "symbol_bytes" -var "bits1"
public_flat_rd -module "symbol_bytes" -var "pos_valid"
public_flat_rd -module "symbol_bytes" -var "pos"
public_flat_rd -module "symbol_bytes" -var "decode"
public_flat_rd -module "symbol_bytes" -var "byte_valid"
public_flat_rd -module "symbol_bytes" -var "byte_start"
public_flat_rd -module "symbol_bytes" -var "byte_data"
public_flat_rd -module "fec_receive" -var "rst"
public_flat_rd -module "fec_receive" -var "in_valid"
public_flat_rd -module "fec_receive" -var "in_start"
public_flat_rd -module "fec_receive" -var "in_data"
public_flat_rd -module "fec_receive" -var "out_valid"
public_flat_rd -module "fec_receive" -var "out_data"
public_flat_rd -module "fec_receive" -var "out_start"
public_flat_rd -module "fec_receive" -var "out_last"
public_flat_rd -module "fec_receive" -var "out_uncorrectable"
public_flat_rd -module "fec_receive" -var "out_corrected"
public_flat_rd -module "rs_decoder" -var "rst"
public_flat_rd -module "rs_decoder" -var "in_valid"
public_flat_rd -module "rs_decoder" -var "in_data"
public_flat_rd -module "rs_decoder" -var "out_valid"
public_flat_rd -module "rs_decoder" -var "out_data"
public_flat_rd -module "rs_decoder" -var "out_start"
public_flat_rd -module "rs_decoder" -var "out_last"
public_flat_rd -module "rs_decoder" -var "out_uncorrectable"
public_flat_rd -module "rs_decoder" -var "out_corrected"
public_flat_rd -module "tx_chain" -var "rst"
public_flat_rd -module "tx_chain" -var "framer_reset"
public_flat_rd -module "tx_chain" -var "pair_valid"
public_flat_rd -module "tx_chain" -var "pair_data0"
public_flat_rd -module "tx_chain" -var "pair_data1"
public_flat_rd -module "tx_chain" -var "pair_first"
public_flat_rd -module "tx_chain" -var "sample_take"
public_flat_rd -module "tx_chain" -var "sample_phase"
public_flat_rd -module "tx_chain" -var "i0"
public_flat_rd -module "tx_chain" -var "q0"
public_flat_rd -module "tx_chain" -var "i1"
public_flat_rd -module "tx_chain" -var "q1"
public_flat_rd -module "tx_chain" -var "running"
public_flat_rd -module "eth_ingress" -var "rst_eth_rx"
public_flat_rd -module "eth_ingress" -var "rst_dac"
public_flat_rd -module "eth_ingress" -var "out_valid"
public_flat_rd -module "eth_ingress" -var "out_data0"
public_flat_rd -module "eth_ingress" -var "out_data1"
public_flat_rd -module "eth_ingress" -var "out_first"
public_flat_rd -module "eth_ingress" -var "out_last"
public_flat_rd -module "eth_ingress" -var "frame_start"
public_flat_rd -module "eth_ingress" -var "frame_time"
public_flat_rd -module "eth_ingress" -var "time_now"
public_flat_rd -module "eth_ingress" -var "start_valid"
public_flat_rd -module "eth_ingress" -var "start_time"
public_flat_rd -module "eth_egress" -var "rst_sys"
public_flat_rd -module "eth_egress" -var "in_valid"
public_flat_rd -module "eth_egress" -var "in_data"
public_flat_rd -module "eth_egress" -var "in_start"
public_flat_rd -module "eth_egress" -var "in_uncorrectable"
public_flat_rd -module "eth_egress" -var "in_stamp"
public_flat_rd -module "eth_egress" -var "lock_lost"
public_flat_rd -module "eth_egress" -var "time_now"
public_flat_rd -module "eth_egress" -var "eth_txc"
public_flat_rd -module "eth_egress" -var "eth_txd"
public_flat_rd -module "eth_egress" -var "eth_tx_ctl"
public_flat_rd -module "host_block" -var "rst_sys"
public_flat_rd -module "host_block" -var "domain_in_reset"
public_flat_rd -module "host_block" -var "pair_valid"
public_flat_rd -module "host_block" -var "pair_i0"
public_flat_rd -module "host_block" -var "pair_q0"
public_flat_rd -module "host_block" -var "pair_i1"
public_flat_rd -module "host_block" -var "pair_q1"
public_flat_rd -module "host_block" -var "snap_arm"
public_flat_rd -module "host_block" -var "snap_trigger"
public_flat_rd -module "host_block" -var "snap_source"
public_flat_rd -module "host_block" -var "snap_post"
public_flat_rd -module "host_block" -var "ingress_gray"
public_flat_rd -module "host_block" -var "egress_events"
public_flat_rd -module "host_block" -var "rs_codeword"
public_flat_rd -module "host_block" -var "rs_corrected_0"
public_flat_rd -module "host_block" -var "rs_corrected_1"
public_flat_rd -module "host_block" -var "rs_uncorrectable"
public_flat_rd -module "host_block" -var "rls_counts"
public_flat_rd -module "host_block" -var "acq_events"
public_flat_rd -module "host_block" -var "coef_write"
public_flat_rd -module "host_block" -var "coef_address"
public_flat_rd -module "host_block" -var "coef_wdata"
public_flat_rd -module "host_block" -var "fir_swap_latch"
public_flat_rd -module "counter_bank" -var "latch"
public_flat_rd -module "counter_bank" -var "latch_clear"
public_flat_rd -module "unmixer" -var "rst"
public_flat_rd -module "unmixer" -var "init"
public_flat_rd -module "unmixer" -var "cfg_enable"
public_flat_rd -module "unmixer" -var "cfg_k"
public_flat_rd -module "unmixer" -var "cfg_e_delta"
public_flat_rd -module "unmixer" -var "cfg_e_limit"
public_flat_rd -module "unmixer" -var "cfg_floor"
public_flat_rd -module "unmixer" -var "sym_valid"
public_flat_rd -module "unmixer" -var "sym_upd"
public_flat_rd -module "unmixer" -var "sym_first"
public_flat_rd -module "unmixer" -var "fade"
public_flat_rd -module "unmixer" -var "x1r"
public_flat_rd -module "unmixer" -var "x1i"
public_flat_rd -module "unmixer" -var "x2r"
public_flat_rd -module "unmixer" -var "x2i"
public_flat_rd -module "unmixer" -var "ref_valid"
public_flat_rd -module "unmixer" -var "ref1r"
public_flat_rd -module "unmixer" -var "ref1i"
public_flat_rd -module "unmixer" -var "ref2r"
public_flat_rd -module "unmixer" -var "ref2i"
public_flat_rd -module "unmixer" -var "y_valid"
public_flat_rd -module "unmixer" -var "y1r"
public_flat_rd -module "unmixer" -var "y1i"
public_flat_rd -module "unmixer" -var "y2r"
public_flat_rd -module "unmixer" -var "y2i"
public_flat_rd -module "unmixer" -var "upd_done"
public_flat_rd -module "unmixer" -var "w_latest"
public_flat_rw -module "interleaver" -var "out_data"
public_flat_rd -module "interleaver" -var "out_valid"
public_flat_rd -module "host_block" -var "bus_select"
public_flat_rd -module "host_block" -var "rst_host"
public_flat_rd -module "host_block" -var "loss_of_signal"
