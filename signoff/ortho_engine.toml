include = "signoff/ortho_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/LANES2/ortho_engine.v"
odb = "build/final/ortho_engine.odb"
gds = "build/final/ortho_engine.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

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
from = ["u_regs.req_hk", "u_regs.ack_core"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bus_we", "u_regs.bus_addr", "u_regs.bus_wdata", "u_regs.read_core"]
reason = "bus and read-data registers hold still while the synchronized request or acknowledge qualifies them"
