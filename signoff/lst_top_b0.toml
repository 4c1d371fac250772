# lst_top, stepping B0: the A0 top with the no-entry flag, over the B0 bank and the A0 port unit
include = ["signoff/lst_top.limits.toml", "signoff/lst_top.feed.toml"]
# The design files name the patched copies of the RTL and testbench that
# make b0-sources writes
design = "build/b0/designs/lst_top.json"

# The layout that a run judges; -D layout=FOLDER points it at a copy
[vars]
layout = "build/b0/lst_top"

[[mode]]
name = "func"
sdc = ["constraints/lst_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lst_top.shift.sdc"]

# Scan ports carry nothing in functional mode. There scan_en is held at 0 by
# case analysis and is not timed, and the scan inputs and outputs get a small
# budget only so that they are timed. Shift holds no port constant and times
# every scan port, scan_en to every scan enable that it reaches, with a fifth
# of its period.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Functional ports keep their budgets in shift
[[timing.port]]
name = ["mesh_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["cxl_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Hardened partitions: the B0 bank and the reused port unit, with their B0
# views and the whole sign-off runs of their B0 configurations
[[macro]]
name = "lst_bank"
lef = "build/b0/lst_bank/views/lst_bank.lef"
gds = "build/b0/lst_bank/final.gds"
report = "build/signoff/lst_bank_b0/report.json"
lib = { slow = "build/b0/lst_bank/views/lst_bank.slow.lib", typical = "build/b0/lst_bank/views/lst_bank.typical.lib", fast = "build/b0/lst_bank/views/lst_bank.fast.lib" }

[[macro]]
name = "lst_port"
lef = "build/b0/lst_port/views/lst_port.lef"
gds = "build/b0/lst_port/final.gds"
report = "build/signoff/lst_port_b0/report.json"
lib = { slow = "build/b0/lst_port/views/lst_port.slow.lib", typical = "build/b0/lst_port/views/lst_port.typical.lib", fast = "build/b0/lst_port/views/lst_port.fast.lib" }

# Memories inside the partitions
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop and stitches the chains after global placement"

# Resets and the ring node's handshake
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asserted at any time, released through a two-flop reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
reason = "the ring node's access request, held until the core domain acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.ack", "u_reset.core_up"]
reason = "the core domain's acknowledge and its out-of-reset level, read by the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_ring.packet_head", "u_ring.packet_body"]
reason = "index and write data, held by the ring node while its request is up and sampled only under the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["b0_flag_not_any_q"]
reason = "the banks' no-entry flags, registered in a clk spare flop and held until a core-domain reset, read by two ring_clk spare flops"

[[crossing]]
scheme = "qualified"
from = ["u_config.read_data"]
reason = "read data, held by the core domain while its acknowledge is up and sampled only under the synchronized acknowledge"

# Pins that the interface leaves unused
[[allow]]
what = "unread_input"
names = [
    "mesh_req_data[80]", "mesh_req_data[81]", "mesh_req_data[82]", "mesh_req_data[83]", "mesh_req_data[84]",
    "mesh_req_data[85]", "mesh_req_data[86]", "mesh_req_data[87]", "mesh_req_data[88]", "mesh_req_data[89]", "mesh_req_data[90]",
    "mesh_req_data[91]", "mesh_req_data[92]", "mesh_req_data[93]", "mesh_req_data[94]", "mesh_req_data[95]", "mesh_req_data[96]",
    "mesh_req_data[97]", "mesh_req_data[98]", "mesh_req_data[99]", "mesh_req_data[100]", "mesh_req_data[101]", "mesh_req_data[102]",
    "mesh_req_data[103]", "mesh_req_data[104]", "mesh_req_data[105]", "mesh_req_data[106]", "mesh_req_data[107]", "mesh_req_data[108]",
    "mesh_req_data[109]", "mesh_req_data[110]", "mesh_req_data[111]",
    "mesh_req_data[192]", "mesh_req_data[193]",
    "mesh_req_data[194]", "mesh_req_data[195]", "mesh_req_data[196]", "mesh_req_data[197]", "mesh_req_data[198]", "mesh_req_data[199]",
    "mesh_req_data[200]", "mesh_req_data[201]", "mesh_req_data[202]", "mesh_req_data[203]", "mesh_req_data[204]", "mesh_req_data[205]",
    "mesh_req_data[206]", "mesh_req_data[207]", "mesh_req_data[208]", "mesh_req_data[209]", "mesh_req_data[210]", "mesh_req_data[211]",
    "mesh_req_data[212]", "mesh_req_data[213]", "mesh_req_data[214]", "mesh_req_data[215]", "mesh_req_data[216]", "mesh_req_data[217]",
    "mesh_req_data[218]", "mesh_req_data[219]", "mesh_req_data[220]", "mesh_req_data[221]", "mesh_req_data[222]", "mesh_req_data[223]",
    "mesh_req_data[304]", "mesh_req_data[305]", "mesh_req_data[306]", "mesh_req_data[307]", "mesh_req_data[308]",
    "mesh_req_data[309]", "mesh_req_data[310]", "mesh_req_data[311]", "mesh_req_data[312]", "mesh_req_data[313]", "mesh_req_data[314]",
    "mesh_req_data[315]", "mesh_req_data[316]", "mesh_req_data[317]", "mesh_req_data[318]", "mesh_req_data[319]", "mesh_req_data[320]",
    "mesh_req_data[321]", "mesh_req_data[322]", "mesh_req_data[323]", "mesh_req_data[324]", "mesh_req_data[325]", "mesh_req_data[326]",
    "mesh_req_data[327]", "mesh_req_data[328]", "mesh_req_data[329]", "mesh_req_data[330]", "mesh_req_data[331]", "mesh_req_data[332]",
    "mesh_req_data[333]", "mesh_req_data[334]", "mesh_req_data[335]",
    "mesh_req_data[416]", "mesh_req_data[417]",
    "mesh_req_data[418]", "mesh_req_data[419]", "mesh_req_data[420]", "mesh_req_data[421]", "mesh_req_data[422]", "mesh_req_data[423]",
    "mesh_req_data[424]", "mesh_req_data[425]", "mesh_req_data[426]", "mesh_req_data[427]", "mesh_req_data[428]", "mesh_req_data[429]",
    "mesh_req_data[430]", "mesh_req_data[431]", "mesh_req_data[432]", "mesh_req_data[433]", "mesh_req_data[434]", "mesh_req_data[435]",
    "mesh_req_data[436]", "mesh_req_data[437]", "mesh_req_data[438]", "mesh_req_data[439]", "mesh_req_data[440]", "mesh_req_data[441]",
    "mesh_req_data[442]", "mesh_req_data[443]", "mesh_req_data[444]", "mesh_req_data[445]", "mesh_req_data[446]", "mesh_req_data[447]"
]
reason = "reserved bits of each mesh request"

[[allow]]
what = "constant_output"
names = [
    "mesh_cpl_data[58]", "mesh_cpl_data[59]", "mesh_cpl_data[60]",
    "mesh_cpl_data[61]", "mesh_cpl_data[62]", "mesh_cpl_data[63]",
    "mesh_cpl_data[122]", "mesh_cpl_data[123]", "mesh_cpl_data[124]", "mesh_cpl_data[125]", "mesh_cpl_data[126]", "mesh_cpl_data[127]",
    "mesh_cpl_data[186]", "mesh_cpl_data[187]", "mesh_cpl_data[188]",
    "mesh_cpl_data[189]", "mesh_cpl_data[190]", "mesh_cpl_data[191]",
    "mesh_cpl_data[250]", "mesh_cpl_data[251]", "mesh_cpl_data[252]", "mesh_cpl_data[253]", "mesh_cpl_data[254]", "mesh_cpl_data[255]"
]
reason = "reserved bits of each completion header, 0 by the interface"

[[allow]]
what = "constant_output"
names = ["cxl_m2s_data[63]", "cxl_m2s_data[127]", "cxl_m2s_data[191]", "cxl_m2s_data[255]"]
reason = "the upper opcode bit of each M2S header, 0 for both MemRd and MemWr"

[power]
mode = "func"
# The supply sources are the crossings of the chip's M8 straps with the
# top's M7 straps, in the included signoff/lst_top.feed.toml

# Everything but metal and via wiring stays as in the final A0 top
[frozen]
start = "build/lst_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# files.synth is the B0 RTL synthesized again, for the equivalence check
[files]
synth = "build/b0/lst_top/synth/lst_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
