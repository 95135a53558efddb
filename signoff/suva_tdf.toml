# SUVA-TDF top, as implemented

include = ["signoff/suva_tdf.limits.toml", "signoff/suva_tdf_power.toml"]
design = "designs/suva_tdf.json"

# Time-outs
# The clock check's timing audit of the routed partition had not finished after 60 minutes on a
# loaded machine, so every tool gets eight times its time-out.
patience = 8

# Build folder, which -D build=FOLDER moves
[vars]
build = "build"

[files]
synth = "$build/suva_tdf/synth.v"
def = "$build/suva_tdf/final.def"
gds = "$build/suva_tdf/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/suva_tdf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/suva_tdf_shift.sdc"]

# Scan inputs in the functional mode, which carry no data there: their setup is cut and only
# their hold is timed, from the SDC's delays at the partitions' spine budget.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Registers clocked apart for pin timing
# drain_ready reaches the count and read pointer of the drain ring, the output's byte count and
# queue, the slot pointer and its copies, the slot flags and the count of reads in flight in its
# cycle, and enables all 1,024 drain data registers. The layout clocks these registers, and the
# issue registers that the slot pointer's copies reach within 70 ps, one buffer after their leaf nets
# (SUVA-TDF floorplan, clocks and power, Core clock), which puts them up to about 35 ps after the
# mean arrival of the level's registers at the slow corner. Their paths are timed in full, with the
# drain port's budgets counted from that mean.
[[timing.offset]]
name = ["u_buffer.u_drain.drain_data*", "u_buffer.u_drain.ring_count*", "u_buffer.u_drain.ring_read*",
    "u_buffer.u_drain.drain_bytes*", "u_buffer.u_drain.drain_queue*",
    "u_buffer.u_drain.slot_read*", "u_buffer.u_drain.slot_valid*", "u_buffer.u_drain.in_flight*",
    "u_buffer.u_drain.issue_closed_row*", "u_buffer.u_drain.issue_closed_bytes*", "u_buffer.u_drain.issue_closed_valid*",
    "u_buffer.u_drain.issue_last_row*", "u_buffer.u_drain.issue_row*", "u_buffer.u_drain.issue_base*"]
reason = "clocked one buffer after their leaf nets, so that drain_ready meets its input budget"

# Hardened partition, placed four times
[[macro]]
name = "suva_link"
lef = "$build/suva_link/views/suva_link.lef"
gds = "$build/suva_link/final.gds"
lib = { slow = "$build/suva_link/views/suva_link_slow.lib", typical = "$build/suva_link/views/suva_link_typical.lib", fast = "$build/suva_link/views/suva_link_fast.lib" }
report = "$build/signoff/suva_link/report.json"

# SRAMs inside the partition
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first placement"

# Resets
# The core reset's assertion passes the synchronizer's clear at once into the regions' synchronous
# resets, so that their outputs fall on the first edge, while its release comes only from the
# synchronizer's second stage through the release pipeline.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_buffer.*", "u_csr.*", "u_link*", "u_reset.spine_stage*", "u_reset.link_stage*", "u_reset.holdoff_count*", "u_reset.core_in_reset"]
modes = ["func"]
reason = "asserted at once through the synchronizer's clear into synchronous resets, which hold for the release pipeline's depth and more, so a register that misses the first edge takes the reset on the next; the release is synchronous"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer"

# Scan data in the functional mode
[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["u_link*.scan_in*"]
modes = ["func"]
reason = "scan data, which a scan flip-flop takes only while scan_en is high in the shift mode; the functional constraints time only its hold"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["*request", "*acknowledge", "*core_irq", "*core_in_reset"]
reason = "four-phase request and acknowledge, the interrupt level and the core reset status, each on a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*request_write", "*request_address*", "*request_wdata*", "*request_strobe*", "*response_error", "*response_rdata*"]
reason = "held stable from before the request or acknowledge is raised until the other side has answered"

# Bump pads feed the grid
[[rebuilt]]
committed = "signoff/suva_tdf_power.toml"
built = "$build/suva_tdf/power_sources.toml"

# Inputs that the design never reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word at a word address, so the byte address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the APB protection attributes are ignored, since every register may be reached by any master"
