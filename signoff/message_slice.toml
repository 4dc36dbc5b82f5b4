include = "signoff/message_slice.limits.toml"
design = "designs/message_slice.json"

[files]
synth = "build/flow/orfs/results/asap7/message_slice/base/1_2_yosys.v"
odb = "build/backend/message_slice/final.odb"
gds = "build/backend/message_slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/message_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/message_slice/shift.sdc"]

# port budgets from the floorplan (budgets.tcl); the hold side allows for the tap spread
[[timing.port]]
name = ["hdr_*", "nack_*", "done_*", "grant_*", "intake_ready", "budget_return"]
modes = ["func"]
input_ns = [-0.020, 0.280]
output_ns = [-0.020, 0.280]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_reset"]
modes = ["func"]
input_ns = [-0.020, 1.0]
output_ns = [-0.020, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.020, 0.280]
output_ns = [-0.020, 0.280]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["core_reset", "node_id*"]
modes = ["shift"]
input_ns = [-0.020, 0.280]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.020, 2.0]
output_ns = [-0.020, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# a directed case at the slice's pins that the top-level bench cannot time
[[extra_bench]]
top = "message_slice_sweep_tb"
files = ["tb/message_slice_sweep_tb.sv"]
plusargs = ["+seed=1"]

# intake_ready's promise at the slice's pins, with the spine's queues full
[[extra_bench]]
top = "message_slice_intake_tb"
files = ["tb/message_slice_intake_tb.sv"]
plusargs = ["+case=nack", "+case=done", "+case=mixed", "+case=random +seed=1", "+case=random +seed=2", "+case=random +seed=3"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test mode only bypasses the reset synchronizers, which sit at the top level; the slice keeps the port so that every level has the same test interface"

[[allow]]
what = "unread_input"
names = ["hdr_scheduled"]
reason = "budget returns follow from the packet number since release 1.2, so the scheduled flag is no longer read; the pin stays so that the slice's pins equal release 1.1's"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.ack"]
reason = "ring access handshake: the request and acknowledge levels each pass a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset"]
to = ["u_ring_node.u_core_reset_sync.stage1"]
reason = "the core reset, a level from the spine's reset control on clk, passes a two-flop synchronizer into the ring node's ring clock side"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.out_data", "u_ring_node.answer_data", "u_ring_node.answer_error"]
reason = "the request word (the ring node's head register, which drives ring_out_data) and the answer are held while the handshake level that qualifies them crosses"

[[crossing]]
scheme = "static"
from = ["node_id"]
reason = "the node number is tied at the top and never changes while the block runs"

# the text views that the release fixes, against the hand-off set just built (make handoff-slice-files)
[[rebuilt]]
committed = "handoff/message_slice/*.lef"
built = "build/handoff/message_slice/*.lef"

[[rebuilt]]
committed = "handoff/message_slice/*.lib"
built = "build/handoff/message_slice/*.lib"

[[rebuilt]]
committed = "handoff/message_slice/*.sdc"
built = "build/handoff/message_slice/*.sdc"
