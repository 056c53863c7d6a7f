include = "signoff/rsmp.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/flow/results/sky130hd/rsmp/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/rsmp/base/6_final.odb"
gds = "build/flow/results/sky130hd/rsmp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rsmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rsmp_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL carries the scan ports with scan_out tied low"
