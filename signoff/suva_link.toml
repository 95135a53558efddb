# SUVA-TDF link partition, as implemented

include = "signoff/suva_link.limits.toml"
design = "designs/suva_link.json"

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

# Spine edge, registered on both sides, where the scan ports enter and leave too
[[timing.port]]
name = ["xbar_*", "bank_*", "csr_*", "core_rst_n", "scan_in*", "scan_out*"]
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
