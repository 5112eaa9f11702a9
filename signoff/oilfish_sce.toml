include = ["signoff/oilfish_sce.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# a flat block of 55,000 cells; every tool's time-out is multiplied by this
patience = 4

# the database judged; -D stage=3_4_place looks at the placed design
[vars]
stage = "6_final"

[files]
synth = "build/oilfish_sce/results/1_synth.v"
odb = "build/oilfish_sce/results/$stage.odb"
gds = "build/oilfish_sce/results/6_final.gds"

# macros, with the project's own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# structure
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave serves single 32-bit transfers alike, so burst type, protection and SEQ versus NONSEQ change nothing"

[[allow]]
what = "constant_output"
names = ["m_axis_tdest[1]"]
reason = "the specification defines out tdest 0 and 1 only; bit 1 is part of the two-bit stream interface"

# clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "fab_rst_n"]
reason = "asynchronous reset pins, each sampled by two-flop reset synchronisers (fab_rst_n in both domains)"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_fab.cross_req", "u_host_core.cross_ack", "u_host_core.core_ready"]
reason = "four-phase request and acknowledge of the host crossing, and the core's ready status, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_host_fab.cross_addr", "u_host_fab.cross_write", "u_host_fab.cross_wdata"]
reason = "held while the request is raised and sampled by the core only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_host_core.cross_rdata", "u_host_core.cross_error"]
reason = "held while the acknowledge is raised and sampled by the fab side only after the synchronised acknowledge"

# scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and are stitched into chains after placement"
