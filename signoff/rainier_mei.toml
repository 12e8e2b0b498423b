include = ["signoff/rainier_mei.limits.toml", "signoff/variant_$variant.toml"]
design = "design.json"

# The released block, the same block with the kit's extra DRC rules, or a
# metal-only change on a copy of it (signoff run ... -D variant=NAME).
[vars]
variant = "release"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# The same bench with a checker bound into both SRAM macro types: every macro
# enable is low through a core reset from the step that disables the macros,
# and otherwise shows only a read or a write. It reaches macro pins, which
# the design bench may not name, so it runs as a bench of its own.
[[extra_bench]]
top = "rainier_mei_tb"
files = ["tb/rainier_mei_tb.sv"]
defines = ["MEI_MACRO_PINS"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=reset_core"]

# CAPTURE CLOCKS
# Scan capture runs on the tester's clocks, as shift does.
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# PORTS IN THE MODES THAT THE LOCKED LIMITS LEAVE OPEN
# In func the scan ports keep the pixel port's budget. In shift and capture
# the functional ports keep their own, and in capture the scan ports keep
# the shift budget. Clocks and resets only need their driver.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pix_*"
modes = ["capture"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "res_*"
modes = ["capture"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["capture"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# CROSSINGS
# The register front end is the only place where clk_reg and clk_core meet.
# In capture, scan_mode hands both reset ports straight to their flops.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["capture"]
reason = "scan capture bypasses both reset synchronizers; the tester holds the resets inactive while it pulses the clocks and drives them only with the clocks stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_level", "u_regport.ack_level"]
reason = "request and acknowledge levels of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_addr", "u_regport.hold_we", "u_regport.hold_wdata"]
reason = "address, write flag and data held by the front end until it sees the acknowledge low; the core loads them only on an accept that follows from its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.rdata_hold"]
reason = "read data held by the core until it sees the request low; the front end loads reg_rdata only when its acknowledge synchronizer shows the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
modes = ["func"]
reason = "core reset port, sampled by the first two flops of its reset chain for assertion and release alike"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
modes = ["func"]
reason = "register-port reset port, asserted asynchronously and released through its own two-flop synchronizer"
