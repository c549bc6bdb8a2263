include = ["signoff/cheadle_lsu.limits.toml", "signoff/cheadle_lsu.bumps.toml"]
design = "designs/cheadle_lsu.json"
patience = 4

[files]
synth = "build/flow/cheadle_lsu/results/asap7/cheadle_lsu/base/1_2_yosys.v"
odb = "build/flow/cheadle_lsu/results/asap7/cheadle_lsu/base/6_final.odb"
gds = "build/flow/cheadle_lsu/results/asap7/cheadle_lsu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/cheadle_lsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/cheadle_lsu_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "lsu_slice"
lef = "build/views/lsu_slice.lef"
gds = "build/flow/lsu_slice/results/asap7/lsu_slice/base/6_final.gds"
lib = { slow = "build/views/lsu_slice_slow.lib", typical = "build/views/lsu_slice_typical.lib", fast = "build/views/lsu_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
