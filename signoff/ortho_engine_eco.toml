include = ["signoff/ortho_engine.limits.toml"]
design = "eco/design.json"
patience = 4

[files]
synth = "build/guard/synth/LANES2/ortho_engine.v"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[allow]]
what = "constant_output"
names = ["pix_tdata[12]", "pix_tdata[13]", "pix_tdata[14]", "pix_tdata[15]"]
reason = "output pixels are 12 bits wide and the upper four bits of the 16-bit field are zero by the interface definition"

[[allow]]
what = "unread_input"
names = ["fill_tdata[12]", "fill_tdata[13]", "fill_tdata[14]", "fill_tdata[15]", "fill_tdata[28]", "fill_tdata[29]", "fill_tdata[30]", "fill_tdata[31]", "fill_tdata[44]", "fill_tdata[45]", "fill_tdata[46]", "fill_tdata[47]", "fill_tdata[60]", "fill_tdata[61]", "fill_tdata[62]", "fill_tdata[63]"]
reason = "fill beats carry four 12-bit pixels in 16-bit lanes, and the upper four bits of each lane are not used"
