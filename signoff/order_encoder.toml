include = "signoff/order_encoder.limits.toml"
design = "design.json"
patience = 4

[vars]
layout = "build/pnr"

[files]
synth = "build/synth/order_encoder.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[rebuilt]]
committed = "doc/pin_order.rst"
built = "build/handoff/pin_order.rst"

[[mode]]
name = "func"
sdc = ["constraints/order_encoder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/order_encoder_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["cmd_tkeep"]
reason = "the specification frames records by cmd_tlast alone: cmd_tkeep is registered with the beat and changes no result (Stitchwort-ENC specification, Ports)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mac_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released through reset_sync in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.u_egress.u_read.beat_read_gray", "g_lane[*].u_lane.u_egress.u_read.msg_read_gray", "g_lane[*].u_lane.u_egress.u_write.msg_write_gray", "g_lane[*].u_lane.u_egress.u_read.mac_up_q", "g_lane[*].u_lane.u_egress.u_read.mac_ack_q", "g_lane[*].u_lane.u_egress.u_write.core_up_q", "g_lane[*].u_lane.u_egress.u_write.core_ack_q"]
reason = "egress buffer pointers in Gray code and the reset handshake flags, each into a synchronizer of two to five stages in the other clock (Stitchwort-ENC specification, Egress and Resets)"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane.u_egress.u_write.g_entry[*].entry_q"]
reason = "message FIFO entries, written on core_clk before the Gray write pointer moves past them and read on mac_clk only at an entry that the synchronized write pointer shows as written"

# Goals of the power recovery by clock gating (README, Release 1.1), beside the locked limits
[[goal]]
figure = "power_mw"
max = 168

# Goals of the hold and area recovery (README, Release 1.2): keep what the clock gating recovered, and take
# the cell area back to 23,400 um2 (the hold census holds the hold buffers, cells and worst slew)
[[goal]]
figure = "power_mw"
max = 163.0

[[goal]]
figure = "cell_area_um2"
max = 23400

[[goal]]
figure = "setup_slack_ns"
min = 0.050

[[goal]]
figure = "hold_slack_ns"
min = 0.0
