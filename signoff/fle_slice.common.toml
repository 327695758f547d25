# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# The bench runs the whole engine, so the top's staging memory needs its model here too.
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_status.u_snapshot.request", "u_status.u_snapshot.acknowledge"]
reason = "four-phase handshake that copies the slice counters to the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_status.u_snapshot.hold"]
to = ["u_status.u_snapshot.dst_data"]
reason = "the counter word is held from before the request rises until the acknowledge falls, and the ring side loads it only on the synchronized request"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# PORT BUDGETS
# The request, result, fetch and fill channels face a channel-stage register
# at the top on each side, so each side of the boundary gets 30% of the
# period. The earliest input arrives 2% into the period, the top register's
# clock-to-output at the fast corner less its clock lead; the derivation is
# in the constraints notes.
[[timing.port]]
name = ["req_*", "res0_*", "res1_*", "fetch_*", "fill_*", "idle", "maint_done"]
modes = ["func"]
input_pct = [2, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_pct = [0, 60]

[[timing.port]]
name = ["ring_rst_n", "ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# The same channel inputs in shift mode keep their earliest arrival.
[[timing.port]]
name = ["req_*", "res0_credit", "res1_credit", "fetch_ready", "fill_*"]
modes = ["shift"]
input_ns = [0.0222, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
