# lst_port, stepping B0: the A0 port unit unchanged, judged again with the B0 testbench
include = "signoff/lst_port.limits.toml"

# The design files name the patched copies of the RTL and testbench that
# make b0-sources writes. The port unit's own RTL has no B0 change.
design = "build/b0/designs/lst_port.json"

# The layout that a run judges; -D layout=FOLDER points it at a copy
[vars]
layout = "build/b0/lst_port"

[[mode]]
name = "func"
sdc = ["constraints/lst_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lst_port.shift.sdc"]

# Partition pins: inputs arrive 600 ps after the clock, outputs leave by 400 ps
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# Memories of the other partition, which the top's bench simulates around this one
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop and stitches the chains after global placement"

# Pins that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["spare_in"]
reason = "reserved for ECOs and tied low at the top"

[[allow]]
what = "constant_output"
names = ["spare_out"]
reason = "reserved for ECOs and driven low"

[[allow]]
what = "unread_input"
names = [
    "cxl_ndr_data[12]", "cxl_ndr_data[13]", "cxl_ndr_data[14]", "cxl_ndr_data[15]", "cxl_ndr_data[17]", "cxl_ndr_data[18]",
    "cxl_ndr_data[19]", "cxl_ndr_data[20]", "cxl_ndr_data[21]", "cxl_ndr_data[22]", "cxl_ndr_data[23]", "cxl_ndr_data[24]",
    "cxl_ndr_data[25]", "cxl_ndr_data[26]", "cxl_ndr_data[27]", "cxl_ndr_data[28]", "cxl_ndr_data[29]", "cxl_ndr_data[30]",
    "cxl_ndr_data[31]", "cxl_ndr_data[44]", "cxl_ndr_data[45]", "cxl_ndr_data[46]", "cxl_ndr_data[47]", "cxl_ndr_data[49]",
    "cxl_ndr_data[50]", "cxl_ndr_data[51]", "cxl_ndr_data[52]", "cxl_ndr_data[53]", "cxl_ndr_data[54]", "cxl_ndr_data[55]",
    "cxl_ndr_data[56]", "cxl_ndr_data[57]", "cxl_ndr_data[58]", "cxl_ndr_data[59]", "cxl_ndr_data[60]", "cxl_ndr_data[61]",
    "cxl_ndr_data[62]", "cxl_ndr_data[63]", "cxl_ndr_data[76]", "cxl_ndr_data[77]", "cxl_ndr_data[78]", "cxl_ndr_data[79]",
    "cxl_ndr_data[81]", "cxl_ndr_data[82]", "cxl_ndr_data[83]", "cxl_ndr_data[84]", "cxl_ndr_data[85]", "cxl_ndr_data[86]",
    "cxl_ndr_data[87]", "cxl_ndr_data[88]", "cxl_ndr_data[89]", "cxl_ndr_data[90]", "cxl_ndr_data[91]", "cxl_ndr_data[92]",
    "cxl_ndr_data[93]", "cxl_ndr_data[94]", "cxl_ndr_data[95]", "cxl_ndr_data[108]", "cxl_ndr_data[109]", "cxl_ndr_data[110]",
    "cxl_ndr_data[111]", "cxl_ndr_data[113]", "cxl_ndr_data[114]", "cxl_ndr_data[115]", "cxl_ndr_data[116]", "cxl_ndr_data[117]",
    "cxl_ndr_data[118]", "cxl_ndr_data[119]", "cxl_ndr_data[120]", "cxl_ndr_data[121]", "cxl_ndr_data[122]", "cxl_ndr_data[123]",
    "cxl_ndr_data[124]", "cxl_ndr_data[125]", "cxl_ndr_data[126]", "cxl_ndr_data[127]", "cxl_drs_data[12]", "cxl_drs_data[13]",
    "cxl_drs_data[14]", "cxl_drs_data[15]", "cxl_drs_data[17]", "cxl_drs_data[18]", "cxl_drs_data[19]", "cxl_drs_data[20]",
    "cxl_drs_data[21]", "cxl_drs_data[22]", "cxl_drs_data[23]", "cxl_drs_data[24]", "cxl_drs_data[25]", "cxl_drs_data[26]",
    "cxl_drs_data[27]", "cxl_drs_data[28]", "cxl_drs_data[29]", "cxl_drs_data[30]", "cxl_drs_data[31]", "cxl_drs_data[44]",
    "cxl_drs_data[45]", "cxl_drs_data[46]", "cxl_drs_data[47]", "cxl_drs_data[49]", "cxl_drs_data[50]", "cxl_drs_data[51]",
    "cxl_drs_data[52]", "cxl_drs_data[53]", "cxl_drs_data[54]", "cxl_drs_data[55]", "cxl_drs_data[56]", "cxl_drs_data[57]",
    "cxl_drs_data[58]", "cxl_drs_data[59]", "cxl_drs_data[60]", "cxl_drs_data[61]", "cxl_drs_data[62]", "cxl_drs_data[63]",
    "cxl_drs_data[76]", "cxl_drs_data[77]", "cxl_drs_data[78]", "cxl_drs_data[79]", "cxl_drs_data[81]", "cxl_drs_data[82]",
    "cxl_drs_data[83]", "cxl_drs_data[84]", "cxl_drs_data[85]", "cxl_drs_data[86]", "cxl_drs_data[87]", "cxl_drs_data[88]",
    "cxl_drs_data[89]", "cxl_drs_data[90]", "cxl_drs_data[91]", "cxl_drs_data[92]", "cxl_drs_data[93]", "cxl_drs_data[94]",
    "cxl_drs_data[95]", "cxl_drs_data[108]", "cxl_drs_data[109]", "cxl_drs_data[110]", "cxl_drs_data[111]", "cxl_drs_data[113]",
    "cxl_drs_data[114]", "cxl_drs_data[115]", "cxl_drs_data[116]", "cxl_drs_data[117]", "cxl_drs_data[118]", "cxl_drs_data[119]",
    "cxl_drs_data[120]", "cxl_drs_data[121]", "cxl_drs_data[122]", "cxl_drs_data[123]", "cxl_drs_data[124]", "cxl_drs_data[125]",
    "cxl_drs_data[126]", "cxl_drs_data[127]",
]
reason = "reserved bits and the tag bits above 11 of each S2M header, which the tracker never decodes"

[[allow]]
what = "unread_input"
names = ["bank0_m2s_data[63]", "bank1_m2s_data[63]", "bank2_m2s_data[63]", "bank3_m2s_data[63]"]
reason = "the upper opcode bit of each bank's M2S header, always 0"

[[allow]]
what = "constant_output"
names = ["cxl_m2s_data[63]", "cxl_m2s_data[127]", "cxl_m2s_data[191]", "cxl_m2s_data[255]"]
reason = "the upper opcode bit of each M2S header, 0 for both MemRd and MemWr"

# B0 reuses A0's final database, which sign-off refuses as its own start, so
# the start is A0's final database before fill, as the final stage writes it
# after the closure. Fill is all that the final stage adds after it, so every
# cell, net, pin and the clock tree must be as there.
[frozen]
start = "build/lst_port/prefill.def"
keep = ["ports", "netlist", "logic", "pins", "pin_order", "outline", "placement", "clock_tree"]


# The SRAM wrapper's gate assertion fires only on a gate that misses its
# macro's enable, which the design never does
[[coverage.exclude]]
module = "lst_queue_ram"
text = ["gate_enable | scan_en"]
reason = "the assertion that the clock gate is open whenever the macro is enabled; it fires only on a faulty gate"

[power]
mode = "func"

# The port unit's RTL is the same in both steppings, so A0's synthesized
# netlist is also the B0 one
[files]
synth = "build/lst_port/synth/lst_port.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
