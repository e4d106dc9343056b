--top rx_buffer_tb
../../rtl/xdb_pkg.sv
../../rtl/xdb_sync.sv
../../rtl/xdb_reset_sync.sv
../../rtl/xdb_clock_mux.sv
../../rtl/xdb_clock_gate.sv
../../rtl/xdb_sram_256x128.sv
../../rtl/xdb_change_bank.sv
../../rtl/xdb_top_clocks.sv
../../rtl/xdb_rx_buffer.sv
../../tb/fakeram_256x128.sv
icg_model.sv
rx_buffer_tb.sv
