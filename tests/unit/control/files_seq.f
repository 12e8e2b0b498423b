rtl/mei_pkg.sv
rtl/mei_clock_gate.sv
rtl/mei_seq.sv
rtl/mei_result.sv
tests/unit/control/sg13g2_slgcp_1.sv
tests/unit/control/tb_seq.sv
