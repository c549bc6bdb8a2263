include = "signoff/lsu_slice.limits.toml"
design = "designs/lsu_slice.json"

# B0 stepping: the A0 slice's final database with the ECO rounds of make slice-b0 to slice-b0r5; the A0 database that
# it starts from with -D start=...
[vars]
results = "build/flow/lsu_slice/results/asap7/lsu_slice/b0r5"
start = "build/flow/lsu_slice/results/asap7/lsu_slice/eco6/6_final.odb"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The B0 rules (hold uncertainty 10 ps, data transition 90 ps) are in the B0 constraints, whose
# uncertainty and transition limit the timing checks read; the limits file keeps the base values
# as the least that any constraint may set.

# the clock tree, SRAM placement, pins and scan order of A0 stay; only new cells are placed
[frozen]
start = "$start"
keep = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["flow/constraints/lsu_slice_func_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lsu_slice_shift_b0.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# partition budget: the store line gets 55% of the period in the slice, every other
# boundary path 40%, the rest belongs to the top
[[allow]]
what = "unread_input"
names = ["iss_pitch[0]", "iss_pitch[1]", "iss_pitch[2]", "iss_pitch[3]"]
reason = "the pitch is a multiple of 16 bytes, so its low four bits are ignored (doc/interface.rst, iss_desc_pitch)"

[[allow]]
what = "unread_input"
names = ["layer_base[0]", "layer_base[1]", "layer_base[2]", "layer_base[3]", "layer_base[4]", "layer_base[5]"]
reason = "the layer base is a 64-byte line address, so its low six bits are taken as zero (doc/interface.rst, iss_desc_base)"

[[timing.port]]
name = "sl_*"
modes = ["func"]
input_ns = [0.0, 0.424]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Each SRAM is charged 3.5 mW on top of its Liberty power at the workload's activity, so that it
# counts at least the budget and more where its own figure is higher.
[power]
mode = "func"
macro_mw.fakeram7_64x256 = 3.5
