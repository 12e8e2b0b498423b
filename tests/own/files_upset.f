rtl/mei_pkg.sv
rtl/mei_sync2.sv
rtl/mei_reset_sync.sv
rtl/mei_regport.sv
rtl/mei_cfg.sv
rtl/mei_cfg_copy.sv
rtl/mei_clock_gate.sv
tests/unit/control/sg13g2_slgcp_1.sv
tests/own/tb_upset.sv
