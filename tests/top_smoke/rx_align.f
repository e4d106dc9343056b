--top rx_align_tb
../../rtl/xdb_pkg.sv
../../rtl/xdb_sync.sv
../../rtl/xdb_rx_align.sv
rx_align_tb.sv
