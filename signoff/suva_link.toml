# SUVA-TDF link partition, as implemented

include = "signoff/suva_link.limits.toml"
design = "designs/suva_link.json"

# Time-outs
# The clock check's timing audit of the routed partition had not finished after 60 minutes on a
# loaded machine, so every tool gets eight times its time-out.
patience = 8

# Build folder, which -D build=FOLDER moves
[vars]
build = "build"

[files]
synth = "$build/suva_link/synth.v"
def = "$build/suva_link/final.def"
gds = "$build/suva_link/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/suva_link_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/suva_link_shift.sdc"]

# SRAMs, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Port budgets of the partition, which hold in all four placements
# The PHY edge keeps 40 ps of the top's 240 ps for the top's port buffer.
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Spine edge, registered on both sides
# The scan ports carry no data in the functional mode, where the constraints time only their hold.
[[timing.port]]
name = ["xbar_*", "bank_*", "csr_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clock and test ports
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first placement"

# Inputs that the design never reads
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no asynchronous reset to bypass, so test mode changes nothing inside it"

[[allow]]
what = "unread_input"
names = ["csr_strobe[1]", "csr_strobe[2]", "csr_strobe[3]", "csr_wdata[8]", "csr_wdata[9]",
    "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]",
    "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]",
    "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]",
    "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]",
    "csr_wdata[30]", "csr_wdata[31]"]
reason = "the partition's only writable fields, the table index and the resynchronize bit, lie in byte 0, so it captures byte lane 0 of the write data and strobe alone"
