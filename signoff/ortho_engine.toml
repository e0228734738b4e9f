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
