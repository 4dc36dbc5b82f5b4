include = "signoff/clownfish_gs.limits.toml"
name = "clownfish_gs-1_4"
design = "build/eco/source/design.json"

[files]
synth = "build/eco/clownfish_gs/orfs/results/asap7/clownfish_gs/base/1_2_yosys.v"
odb = "build/eco/clownfish_gs/metal_eco/final.odb"
gds = "build/eco/clownfish_gs/metal_eco/final.gds"

[frozen]
start = "build/backend/clownfish_gs/final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.4 is a metal-only change of release 1.3: it reconnects spare cells and existing pins, and the revision field's tie cells, in the routing metals and keeps every cell, its place and the layers below the first routing metal"

[[mode]]
name = "func"
sdc = ["flow/clownfish_gs/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/clownfish_gs/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "message_slice"
lef = "build/eco/message_slice/metal_eco/views/message_slice.lef"
gds = "build/eco/message_slice/metal_eco/final.gds"
lib = { slow = "build/eco/message_slice/metal_eco/views/message_slice_slow.lib", typical = "build/eco/message_slice/metal_eco/views/message_slice_typical.lib", fast = "build/eco/message_slice/metal_eco/views/message_slice_fast.lib" }
# each slice draws its own sign-off run's measured power through its M5 supply pins
report = "build/signoff/message_slice-1_4/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains by the flow after synthesis"

[[allow]]
what = "constant_output"
names = ["crd_data[33]", "crd_data[34]", "crd_data[35]", "crd_data[36]", "crd_data[37]", "crd_data[38]", "crd_data[39]", "crd_data[40]", "crd_data[41]", "crd_data[42]", "crd_data[43]", "crd_data[44]", "crd_data[45]", "crd_data[46]", "crd_data[47]", "crd_data[48]", "crd_data[49]", "crd_data[50]", "crd_data[51]", "crd_data[52]", "crd_data[53]", "crd_data[54]", "crd_data[55]", "crd_data[56]", "crd_data[57]", "crd_data[58]", "crd_data[59]", "crd_data[60]", "crd_data[61]", "crd_data[62]", "crd_data[63]"]
reason = "credit bits [63:33] are reserved and always 0 (interface, credit format)"

[[allow]]
what = "unread_input"
names = ["hdr_data[2]", "hdr_data[3]", "hdr_data[74]", "hdr_data[75]", "hdr_data[76]", "hdr_data[77]", "hdr_data[78]", "hdr_data[79]", "hdr_data[80]", "hdr_data[81]", "hdr_data[82]", "hdr_data[83]", "hdr_data[84]", "hdr_data[85]", "hdr_data[86]", "hdr_data[87]", "hdr_data[88]", "hdr_data[89]", "hdr_data[90]", "hdr_data[91]", "hdr_data[92]", "hdr_data[93]", "hdr_data[94]", "hdr_data[95]", "hdr_data[96]", "hdr_data[97]", "hdr_data[98]", "hdr_data[99]", "hdr_data[100]", "hdr_data[101]", "hdr_data[102]", "hdr_data[103]", "hdr_data[104]", "hdr_data[105]", "hdr_data[106]", "hdr_data[107]", "hdr_data[108]", "hdr_data[109]", "hdr_data[110]", "hdr_data[111]", "hdr_data[112]", "hdr_data[113]", "hdr_data[114]", "hdr_data[115]", "hdr_data[116]", "hdr_data[117]", "hdr_data[118]", "hdr_data[119]", "hdr_data[120]", "hdr_data[121]", "hdr_data[122]", "hdr_data[123]", "hdr_data[124]", "hdr_data[125]", "hdr_data[126]", "hdr_data[127]"]
reason = "header bit 3 and bits [127:74] are reserved, and the scheduled flag (bit 2) is no longer read since release 1.2 (interface, header format)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.ack"]
reason = "ring access handshake of the spine's node: the request and acknowledge levels each pass a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.core_reset"]
to = ["u_ring_node.u_core_reset_sync.stage1"]
reason = "the core reset, a level from the reset control on clk, passes a two-flop synchronizer into the spine node's ring clock side; each slice synchronizes it inside"

[[crossing]]
scheme = "other"
from = ["u_reset_control.core_reset"]
to = ["u_slice*.core_reset"]
reason = "each slice passes the core reset through a two-flop synchronizer into its ring clock side, which the slice's own crossings check verifies; the top sees the slice as its views"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.out_data", "u_ring_node.answer_data", "u_ring_node.answer_error"]
reason = "the request word (the spine node's head register, which drives the ring output) and the answer are held while the handshake level that qualifies them crosses"

[power]
# A bump array of 16 um pads on the M9 mesh: VDD pads every 50 um from (32, 13.13), VSS pads every
# 50 um from (55, 38.13), each pad centred on a strap of its own rail and wholly inside the die.
# Each pad feeds its strap at five points 3.5 um apart, the length that the pad covers.
sources.VDD = [
  ["M9", 32.000, 6.13], ["M9", 32.000, 9.63], ["M9", 32.000, 13.13], ["M9", 32.000, 16.63], ["M9", 32.000, 20.13],
  ["M9", 82.000, 6.13], ["M9", 82.000, 9.63], ["M9", 82.000, 13.13], ["M9", 82.000, 16.63], ["M9", 82.000, 20.13],
  ["M9", 132.000, 6.13], ["M9", 132.000, 9.63], ["M9", 132.000, 13.13], ["M9", 132.000, 16.63], ["M9", 132.000, 20.13],
  ["M9", 182.000, 6.13], ["M9", 182.000, 9.63], ["M9", 182.000, 13.13], ["M9", 182.000, 16.63], ["M9", 182.000, 20.13],
  ["M9", 32.000, 56.13], ["M9", 32.000, 59.63], ["M9", 32.000, 63.13], ["M9", 32.000, 66.63], ["M9", 32.000, 70.13],
  ["M9", 82.000, 56.13], ["M9", 82.000, 59.63], ["M9", 82.000, 63.13], ["M9", 82.000, 66.63], ["M9", 82.000, 70.13],
  ["M9", 132.000, 56.13], ["M9", 132.000, 59.63], ["M9", 132.000, 63.13], ["M9", 132.000, 66.63], ["M9", 132.000, 70.13],
  ["M9", 182.000, 56.13], ["M9", 182.000, 59.63], ["M9", 182.000, 63.13], ["M9", 182.000, 66.63], ["M9", 182.000, 70.13],
  ["M9", 32.000, 106.13], ["M9", 32.000, 109.63], ["M9", 32.000, 113.13], ["M9", 32.000, 116.63], ["M9", 32.000, 120.13],
  ["M9", 82.000, 106.13], ["M9", 82.000, 109.63], ["M9", 82.000, 113.13], ["M9", 82.000, 116.63], ["M9", 82.000, 120.13],
  ["M9", 132.000, 106.13], ["M9", 132.000, 109.63], ["M9", 132.000, 113.13], ["M9", 132.000, 116.63], ["M9", 132.000, 120.13],
  ["M9", 182.000, 106.13], ["M9", 182.000, 109.63], ["M9", 182.000, 113.13], ["M9", 182.000, 116.63], ["M9", 182.000, 120.13],
  ["M9", 32.000, 156.13], ["M9", 32.000, 159.63], ["M9", 32.000, 163.13], ["M9", 32.000, 166.63], ["M9", 32.000, 170.13],
  ["M9", 82.000, 156.13], ["M9", 82.000, 159.63], ["M9", 82.000, 163.13], ["M9", 82.000, 166.63], ["M9", 82.000, 170.13],
  ["M9", 132.000, 156.13], ["M9", 132.000, 159.63], ["M9", 132.000, 163.13], ["M9", 132.000, 166.63], ["M9", 132.000, 170.13],
  ["M9", 182.000, 156.13], ["M9", 182.000, 159.63], ["M9", 182.000, 163.13], ["M9", 182.000, 166.63], ["M9", 182.000, 170.13],
  ["M9", 32.000, 206.13], ["M9", 32.000, 209.63], ["M9", 32.000, 213.13], ["M9", 32.000, 216.63], ["M9", 32.000, 220.13],
  ["M9", 82.000, 206.13], ["M9", 82.000, 209.63], ["M9", 82.000, 213.13], ["M9", 82.000, 216.63], ["M9", 82.000, 220.13],
  ["M9", 132.000, 206.13], ["M9", 132.000, 209.63], ["M9", 132.000, 213.13], ["M9", 132.000, 216.63], ["M9", 132.000, 220.13],
  ["M9", 182.000, 206.13], ["M9", 182.000, 209.63], ["M9", 182.000, 213.13], ["M9", 182.000, 216.63], ["M9", 182.000, 220.13],
]
sources.VSS = [
  ["M9", 55.000, 31.13], ["M9", 55.000, 34.63], ["M9", 55.000, 38.13], ["M9", 55.000, 41.63], ["M9", 55.000, 45.13],
  ["M9", 105.000, 31.13], ["M9", 105.000, 34.63], ["M9", 105.000, 38.13], ["M9", 105.000, 41.63], ["M9", 105.000, 45.13],
  ["M9", 155.000, 31.13], ["M9", 155.000, 34.63], ["M9", 155.000, 38.13], ["M9", 155.000, 41.63], ["M9", 155.000, 45.13],
  ["M9", 205.000, 31.13], ["M9", 205.000, 34.63], ["M9", 205.000, 38.13], ["M9", 205.000, 41.63], ["M9", 205.000, 45.13],
  ["M9", 55.000, 81.13], ["M9", 55.000, 84.63], ["M9", 55.000, 88.13], ["M9", 55.000, 91.63], ["M9", 55.000, 95.13],
  ["M9", 105.000, 81.13], ["M9", 105.000, 84.63], ["M9", 105.000, 88.13], ["M9", 105.000, 91.63], ["M9", 105.000, 95.13],
  ["M9", 155.000, 81.13], ["M9", 155.000, 84.63], ["M9", 155.000, 88.13], ["M9", 155.000, 91.63], ["M9", 155.000, 95.13],
  ["M9", 205.000, 81.13], ["M9", 205.000, 84.63], ["M9", 205.000, 88.13], ["M9", 205.000, 91.63], ["M9", 205.000, 95.13],
  ["M9", 55.000, 131.13], ["M9", 55.000, 134.63], ["M9", 55.000, 138.13], ["M9", 55.000, 141.63], ["M9", 55.000, 145.13],
  ["M9", 105.000, 131.13], ["M9", 105.000, 134.63], ["M9", 105.000, 138.13], ["M9", 105.000, 141.63], ["M9", 105.000, 145.13],
  ["M9", 155.000, 131.13], ["M9", 155.000, 134.63], ["M9", 155.000, 138.13], ["M9", 155.000, 141.63], ["M9", 155.000, 145.13],
  ["M9", 205.000, 131.13], ["M9", 205.000, 134.63], ["M9", 205.000, 138.13], ["M9", 205.000, 141.63], ["M9", 205.000, 145.13],
  ["M9", 55.000, 181.13], ["M9", 55.000, 184.63], ["M9", 55.000, 188.13], ["M9", 55.000, 191.63], ["M9", 55.000, 195.13],
  ["M9", 105.000, 181.13], ["M9", 105.000, 184.63], ["M9", 105.000, 188.13], ["M9", 105.000, 191.63], ["M9", 105.000, 195.13],
  ["M9", 155.000, 181.13], ["M9", 155.000, 184.63], ["M9", 155.000, 188.13], ["M9", 155.000, 191.63], ["M9", 155.000, 195.13],
  ["M9", 205.000, 181.13], ["M9", 205.000, 184.63], ["M9", 205.000, 188.13], ["M9", 205.000, 191.63], ["M9", 205.000, 195.13],
]

[[coverage.exclude]]
module = "grant_budget"
text = ["kept_plus_one[13] ? 13'd0"]
reason = "every slice returns budget at the same fixed latency from the header port, which takes one header a cycle, so at most one return arrives in a cycle, the count less the returns is never below -1, and the count plus a grant never needs the clamp at 0"

# the text views that the release fixes, against the hand-off set just built (make handoff-top-files)
[[rebuilt]]
committed = "handoff/release_1_4/clownfish_gs/*.lef"
built = "build/eco/handoff/clownfish_gs/*.lef"

[[rebuilt]]
committed = "handoff/release_1_4/clownfish_gs/*.lib"
built = "build/eco/handoff/clownfish_gs/*.lib"

[[rebuilt]]
committed = "handoff/release_1_4/clownfish_gs/*.sdc"
built = "build/eco/handoff/clownfish_gs/*.sdc"
