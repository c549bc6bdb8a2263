include = ["signoff/cheadle_lsu.limits.toml", "signoff/cheadle_lsu.bumps.toml"]
design = "designs/cheadle_lsu.json"
patience = 4

# the top's flow variant whose results are judged (make signoff builds base)
[vars]
variant = "base"

[files]
synth = "build/flow/cheadle_lsu/results/asap7/cheadle_lsu/$variant/1_2_yosys.v"
odb = "build/flow/cheadle_lsu/results/asap7/cheadle_lsu/$variant/6_final.odb"
gds = "build/flow/cheadle_lsu/results/asap7/cheadle_lsu/$variant/6_final.gds"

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
gds = "build/flow/lsu_slice/results/asap7/lsu_slice/eco6/6_final.gds"
lib = { slow = "build/views/lsu_slice_slow.lib", typical = "build/views/lsu_slice_typical.lib", fast = "build/views/lsu_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# register port and resets, the schemes of the integration notes
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.core_acknowledge", "u_register_port.forward"]
reason = "four-phase handshake between reg_clk and clk: the request level into clk and the acknowledge level back into reg_clk, each through two flops"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset.u_register_clk.sync_meta", "u_reset.u_register_reg_clk.sync_meta"]
modes = ["func"]
reason = "register port reset, asynchronous at the pin, synchronized into each clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_clk.sync_meta", "u_reset.u_core_reg_clk.sync_meta"]
modes = ["func"]
reason = "core reset, asynchronous at the pin, synchronized into each clock"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.core_read_data"]
to = ["u_register_port.cfg_rdata"]
reason = "read data held in clk until the acknowledge, taken in reg_clk after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.forward_write", "u_register_port.forward_wdata", "u_register_port.forward_address"]
to = ["u_register_port.access_write", "u_register_port.access_wdata", "u_register_port.access_address"]
reason = "request fields held in reg_clk while the request is raised, taken in clk after the synchronized request"

# inputs that the interface leaves unread
[[allow]]
what = "unread_input"
names = ["iss_desc_base[0]", "iss_desc_base[1]", "iss_desc_base[2]", "iss_desc_base[3]", "iss_desc_base[4]", "iss_desc_base[5]"]
reason = "the surface base is a 64-byte line address, so its low six bits are ignored (doc/interface.rst, iss_desc_base)"

[[allow]]
what = "unread_input"
names = ["iss_desc_layer_stride[0]", "iss_desc_layer_stride[1]", "iss_desc_layer_stride[2]", "iss_desc_layer_stride[3]", "iss_desc_layer_stride[4]", "iss_desc_layer_stride[5]"]
reason = "the layer stride is a multiple of 64 bytes, so its low six bits are ignored (doc/interface.rst, iss_desc_layer_stride)"

[[allow]]
what = "unread_input"
names = ["iss_desc_pitch[0]", "iss_desc_pitch[1]", "iss_desc_pitch[2]", "iss_desc_pitch[3]"]
reason = "the pitch is a multiple of 16 bytes, so its low four bits are ignored (doc/interface.rst, iss_desc_pitch)"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[1]", "cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "CONTROL is the only writable register and holds bit 0 alone (doc/interface.rst, Registers)"

[[allow]]
what = "unread_input"
names = ["l1_rsp_tag[0]", "l1_rsp_tag[1]", "l1_rsp_tag[2]", "l1_rsp_tag[3]", "l1_rsp_tag[4]", "l1_rsp_write"]
reason = "the L1 answers in request order, so the outstanding queue gives each answer's request and kind; the tag is not used by the unit (doc/interface.rst, section L1)"
