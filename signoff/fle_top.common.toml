# PORT BUDGETS
# Scan ports are idle in func, where scan_en is held low.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# MEMORIES AND THE SLICE
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# FIXED AXI FIELDS
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "every fetch is one INCR burst of two 32-byte beats with the same cache and protection attributes"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.stage1"]
reason = "asynchronous reset pin, synchronized in the core domain and used as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_ring_sync.stage1"]
reason = "asynchronous reset pin, synchronized in the ring domain and used as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.commit_request", "u_config.commit_ack", "u_config.load_request", "u_config.maint_ring_request", "u_config.maint_ack", "u_config.u_status.request", "u_config.u_status.acknowledge"]
reason = "request and acknowledge levels of the four-phase commit, load, maintenance and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_config.commit_hold"]
to = ["u_config.changes", "u_config.enabled", "u_config.secret", "u_config.table_base"]
reason = "the configuration set is held from before the commit request rises until the acknowledge falls; the change flag samples it in every core cycle, and the decision uses only the sample taken at the edge that ends the first cycle of the synchronized request, two core edges after the request reached the first stage; the working copy loads the set only at the decision, one core cycle later"

[[crossing]]
scheme = "qualified"
from = ["u_config.refused"]
to = ["u_config.refused_reg"]
reason = "the refused level is set one core cycle before the commit acknowledge rises and holds until the next decision, which waits for a new request; the ring takes it only in the first cycle in which it sees the synchronized acknowledge, two ring edges after the acknowledge reached the first stage"

[[crossing]]
scheme = "qualified"
from = ["u_config.maint_hold_op"]
to = ["u_config.maint_op"]
reason = "the maintenance command is held while its request is up, and the core takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.maint_hold_key"]
to = ["u_ingress0.input_key"]
reason = "the invalidate key is held while its request is up, and the input register takes it only in the injection cycle that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_status.hold"]
to = ["u_config.u_status.dst_data"]
reason = "the core status word is held from before the request rises until the acknowledge falls, and the ring side loads it only on the synchronized request"

# Scan inputs 0 to 3 are bounded by the shift period in func mode, which makes
# them asynchronous inputs there.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "in func mode scan_en is held low, so the slices' scan inputs reach only deselected scan multiplexers; shift mode times them against the shift clock"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# OWN BENCH
# REFUSED and core status across commits and resets; counts for coverage and mutants
[[extra_bench]]
top = "fle_commit_status_tb"
files = ["tests/bench/fle_commit_status_tb.sv"]
plusargs = ["+run=commit_status"]
