--timescale 1ns/1ps
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/macros/fakeram_256x128.sv
rtl/macros/fakeregfile_64x64.sv
rtl/arboga_iwf.sv
rtl/clock_gate.sv
rtl/fifo_ram.sv
rtl/iwf_builder.sv
rtl/iwf_fifo.sv
rtl/iwf_lookup.sv
rtl/iwf_mgmt.sv
rtl/iwf_parser.sv
rtl/iwf_parser_chain.sv
rtl/iwf_parser_hash.sv
rtl/iwf_profile.sv
rtl/iwf_realign.sv
rtl/iwf_regs.sv
rtl/map_ram.sv
rtl/profile_ram.sv
rtl/reset_sync.sv
rtl/sync_bit.sv
tb/tb_arboga_iwf.sv
