# lst_bank, hardened and placed four times in the top
include = "signoff/lst_bank.limits.toml"
design = "designs/lst_bank.json"

# The layout that a run judges; -D layout=FOLDER points it at a copy
[vars]
layout = "build/lst_bank"

[[mode]]
name = "func"
sdc = ["constraints/lst_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lst_bank.shift.sdc"]

# Partition pins: inputs arrive 600 ps after the clock, outputs leave by 400 ps
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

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

# Memories of the other partition, which the top's bench simulates around this one
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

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
what = "constant_output"
names = [
    "cpl_data[49]", "cpl_data[50]", "cpl_data[51]", "cpl_data[52]", "cpl_data[53]", "cpl_data[54]",
    "cpl_data[55]", "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]",
    "cpl_data[61]", "cpl_data[62]", "cpl_data[63]",
]
reason = "reserved bits of the completion header, 0 by the interface"

[[allow]]
what = "constant_output"
names = ["m2s_data[63]"]
reason = "the upper opcode bit of the M2S header, 0 for both MemRd and MemWr"


# The SRAM wrappers' gate assertions fire only on a gate that misses its
# macro's enable, which the design never does
[[coverage.exclude]]
module = "lst_tag_ram"
text = ["gate_enable | scan_en"]
reason = "the assertion that the clock gate is open whenever the macro is enabled; it fires only on a faulty gate (make gate-assertion-case)"

[[coverage.exclude]]
module = "lst_record_ram"
text = ["gate_enable | scan_en"]
reason = "the assertion that the clock gate is open whenever the macro is enabled; it fires only on a faulty gate"

[power]
mode = "func"

[files]
synth = "$layout/synth/lst_bank.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
