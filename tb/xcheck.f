rtl/fte_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/cdc_handshake.sv
rtl/regfile_32x46.sv
rtl/rx_front.sv
rtl/rx_history.sv
rtl/rx_tap_select.sv
rtl/rx_canceler.sv
rtl/rx_seq.sv
rtl/corr_shift.sv
rtl/corr_bank.sv
rtl/place_mult.sv
rtl/place_ctrl.sv
rtl/tx_front.sv
rtl/tx_history.sv
rtl/tx_tap_select.sv
rtl/tx_fir.sv
rtl/cfg_regs.sv
rtl/pkt_port.sv
rtl/fte.sv
tb/models/fakeregfile_32x46.sv
tb/fte_xcheck_tb.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
