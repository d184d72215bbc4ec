include = "signoff/megrim_tag.limits.toml"
design = "design.json"
patience = 4

# The block's share of the 2% static drop per rail. The chip's grid and bumps
# take the other 0.8% up to the M9 straps.
[[goal]]
figure = "ir_drop_pct"
max = 1.2

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# DATA LIMITS
# The transition and fanout limits of both mode SDCs, which the electrical
# check judges on every net.
[timing]
max_slew_ns = 0.150
max_fanout = 48

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/megrim_tag.lef"
built = "build/handoff/megrim_tag.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/megrim_tag_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/megrim_tag_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, so the RTL has the scan ports with the outputs tied low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["score_data[17]", "score_data[18]", "score_data[19]"]
reason = "bits 19:17 of the score word have no function and are tied low, as the interface note gives the word"

# POWER
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.req_level", "u_regs.ack_level"]
reason = "request and acknowledge levels of the four-phase register handshake, each through two flops"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_cfg_sync.meta_q", "u_core_rst_sync.meta_q"]
reason = "the core reset pin is synchronized in the core domain and, for the handshake, in the cfg_clk domain"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_rst_core_sync.meta_q", "u_cfg_rst_sync.meta_q"]
reason = "the register port reset pin is synchronized in the cfg_clk domain and, for the handshake, in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_cdc_handshake.reg_rdata"]
reason = "read data is held in the core domain from the acknowledge until the request falls, and taken on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.hold_addr", "u_cdc_handshake.hold_wdata", "u_cdc_handshake.hold_we"]
reason = "address, write data and direction are held in the cfg_clk domain while the request level is high, and taken on the synchronized request"

# SCAN PORTS, FUNCTIONAL MODE
# The specification gives these ports no functional budget, since case
# analysis holds scan_en and test_mode low there. The SDC still times them, at
# half a core period, so that no path is left unconstrained.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.445]
