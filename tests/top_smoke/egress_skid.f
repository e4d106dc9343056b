--top egress_skid_tb
../../rtl/xdb_pkg.sv
../../rtl/xdb_clock_gate.sv
../../rtl/xdb_change_bank.sv
../../rtl/xdb_egress_skid.sv
icg_model.sv
egress_skid_tb.sv
