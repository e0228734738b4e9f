include = ["signoff/ortho_engine.limits.toml", "signoff/power_sources.toml", "signoff/libraries.toml"]
design = "eco/design.json"
patience = 4

# The base revision's final database, which the layout ECO starts from (make's GUARD_BASE_DB)
[vars]
base_db = "build/final/ortho_engine.odb"

[files]
synth = "build/guard/synth/LANES2/ortho_engine.v"
odb = "build/guard/final/ortho_engine.odb"
gds = "build/guard/final/ortho_engine.gds"
def = "build/guard/final/ortho_engine.def"

# Data transitions stay under the slow tables' 1.263 ns point, as the SDC of both modes sets them
[timing]
max_slew_ns = 1.2

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Scan ports in the functional mode, where scan_en is held low: chains 0 to 6 on clk_core and chain 7 on
# clk_hk, with a quarter of each period outside the block
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.786]
output_ns = [0.0, 1.786]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_hk_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through ore_reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_hk_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so in shift the reset pins reach the flops directly and are held inactive by the tester"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_hk_reg", "u_regs.ack_core_reg"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bus_we_reg", "u_regs.bus_addr[*]_reg", "u_regs.bus_wdata[*]_reg", "u_regs.read_core[*]_reg"]
reason = "bus and read-data registers hold still while the synchronized request or acknowledge qualifies them"

[[allow]]
what = "constant_output"
names = ["pix_tdata[12]", "pix_tdata[13]", "pix_tdata[14]", "pix_tdata[15]"]
reason = "output pixels are 12 bits wide and the upper four bits of the 16-bit field are zero by the interface definition"

[[allow]]
what = "unread_input"
names = ["fill_tdata[12]", "fill_tdata[13]", "fill_tdata[14]", "fill_tdata[15]", "fill_tdata[28]", "fill_tdata[29]", "fill_tdata[30]", "fill_tdata[31]", "fill_tdata[44]", "fill_tdata[45]", "fill_tdata[46]", "fill_tdata[47]", "fill_tdata[60]", "fill_tdata[61]", "fill_tdata[62]", "fill_tdata[63]"]
reason = "fill beats carry four 12-bit pixels in 16-bit lanes, and the upper four bits of each lane are not used"

# The layout ECO patches the base revision's final database and keeps its ports, pin shapes and order,
# outline and clock tree. The two STRIP_CTRL flops are added on an existing clk_core leaf of the register
# port, which the tree left at six sinks or fewer for them.
[frozen]
start = "$base_db"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.cfg_guard[0]_reg", "u_regs.cfg_guard[1]_reg"]
reason = "the STRIP_CTRL flops of the guard revision join an existing clk_core leaf of the register port; no clock cell is added or moved"

# The late change allows at most 300 cells of the base layout to move
[[goal]]
figure = "cells_moved"
max = 300

# Hand-off views of the guard revision, committed by make publish-views-guard
[[rebuilt]]
committed = "views/guard/ortho_engine.lef"
built = "build/guard/views/ortho_engine.lef"

[[rebuilt]]
committed = "views/guard/ortho_engine_slow_1p08V_125C.lib"
built = "build/guard/views/ortho_engine_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/guard/ortho_engine_typ_1p20V_25C.lib"
built = "build/guard/views/ortho_engine_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/guard/ortho_engine_fast_1p32V_m40C.lib"
built = "build/guard/views/ortho_engine_fast_1p32V_m40C.lib"
