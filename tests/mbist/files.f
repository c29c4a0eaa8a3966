rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/jtag_tap.sv
rtl/mbist_ctrl.sv
tb/models/fakeram7_256x256.v
tb/models/fakeram7_256x32.v
tests/mbist/stuck_bit_sram.sv
tests/mbist/mbist_tb.sv
