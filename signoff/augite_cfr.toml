# augite-CFR, flat, one lane
include = ["signoff/augite_cfr.limits.toml", "signoff/augite_cfr.bumps.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# kit macros with our own simulation models, whose pins follow the LEF
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# Scan ports are idle in func. The constraints give them the mapper's budget, and the tail of
# chain 11, which ends on a ring_clk flop, the ring's, so that the paths through them stay
# timed.
[[timing.port]]
name = ["scan_out[11]"]
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

# activity of the symbols at the real rate, after the table load
[power]
workload = "TEST=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# the flow's final outputs under fixed names (make final)
[files]
synth = "build/augite_cfr/final/augite_cfr_synth.v"
def = "build/augite_cfr/final/augite_cfr.def"
gds = "build/augite_cfr/final/augite_cfr.gds"

# The frozen design's ECO against the routed layout that it starts from (make final copies it):
# the outline, pins and placement stay, and the two gates of map_ready's old cone are removed,
# as the ECO stage lists them in its frozen_except.toml. The start layout also lets the
# equivalence check pair the clock-gate copies with the gates of the current RTL's synthesis.
[frozen]
start = "build/augite_cfr/final/augite_cfr_layout.def"
keep = ["outline", "pins", "pin_order", "placement"]
except = ["_145607_", "rebuffer13640"]
reason = "the gates of map_ready's old cone go once nothing reads them"

# scan is stitched after placement; the RTL has the ports with the outputs tied low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request", "u_config_cdc.acknowledge", "u_status_cdc.request", "u_status_cdc.acknowledge", "u_table_cdc.request", "u_table_cdc.acknowledge"]
reason = "four-phase request and acknowledge of the configuration, status and table transfers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.hold", "u_status_cdc.hold", "u_table_cdc.hold"]
gated_by = ["u_config_cdc.u_request_sync", "u_status_cdc.u_request_sync", "u_table_cdc.u_request_sync"]
reason = "held data, stable while its request is high, taken only after the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the reset synchronizer of each domain; each domain also watches the other's reset pin through a two-flop synchronizer"

# The designed clk structure copies the transform's and the updater's clock gates by tap, and
# some memories take their clock from a copy. The RTL check pairs no copy with the RTL's gate, so
# what the copies clock rests on its random runs; our own equivalence proves each copy's enable
# equal to its gate's (tools/equiv.sh).
[[retimed]]
registers = ["gen_lane[0].u_lane.u_transform.u_clock_gate.u_icg", "gen_lane[0].u_lane.u_updater.u_clock_gate.u_icg"]
reason = "the layout copies these clock gates, one copy for each branch of their sinks, and some memories take their clock from a copy"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch where the core chain passes to the ring-domain flops at its tail"
