include = "signoff/egret_cet.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/egret_cet.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/egret_cet.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egret_cet.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched by placement"

[power]
workload = "test=workload"
