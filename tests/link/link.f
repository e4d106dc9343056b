../../rtl/xdb_pkg.sv
../../rtl/xdb_sram_256x128.sv
../../tb/fakeram_256x128.sv
../../rtl/xdb_link_train.sv
../../rtl/xdb_link_rx.sv
../../rtl/xdb_replay.sv
../../rtl/xdb_link_tx.sv
../../rtl/xdb_link.sv
link_tb.sv
