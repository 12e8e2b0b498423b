rtl/mei_pkg.sv
rtl/mei_sync2.sv
rtl/mei_reset_sync.sv
rtl/mei_regport.sv
rtl/mei_cfg.sv
tests/own/tb_upset.sv
