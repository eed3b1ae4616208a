include = "signoff/rxbuf_lane_1200mhz.limits.toml"
design = "designs/rxbuf_lane_power.json"

[files]
# The lane is synthesized from the release 4.0 source at the grade's clock,
# laid out in 56 rows and given spare groups.
synth = "build/rxbuf_lane_power/synth.v"
def = "build/rxbuf_lane_power_spare/final.def"
gds = "build/rxbuf_lane_power_spare/final.gds"

# Release 4.0 keeps the lane's ports; its outline is 56 rows high
[frozen]
start = "build/rxbuf_lane_spare/final.def"
keep = ["ports"]
reason = "release 4.0 is the release 2.2 function with local clock gates: the lane keeps the ports, names and functions of the release 2.1 lane, while it is laid out afresh in 56 rows of the same width with its pins at the same x"

[[mode]]
name = "func"
# The grade's constraints, with the budgets of the FFT inputs, the skip
# request and the read port written as the lane's shares
sdc = ["constraints/power/rxbuf_lane_func.sdc"]
# The grade's one setting: core_clk's period in ps
vars = { CORE_PERIOD_PS = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/rxbuf_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains are stitched after a first global placement"

# Port budgets of this level beyond the locked ones
# The budgets to and from the top are the grade's split, with the FFT inputs,
# the events and write announcements, and the read port split again on the
# release 4.0 layouts (constraints/power/rxbuf_lane_func.sdc).
[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 3.787]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "skip_request"
modes = ["func"]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "demod_*"
modes = ["func"]
output_ns = [0.0, 0.528]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cal_*"
modes = ["func"]
input_ns = [0.0, 0.443]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 0.563]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "wr_announce_*"
modes = ["func"]
output_ns = [0.0, 0.563]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "wr_valid"
modes = ["func"]
output_ns = [0.0, 0.563]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "wr_*"
modes = ["func"]
output_ns = [0.0, 0.433]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rd_pair*_data"
modes = ["func"]
input_ns = [0.0, 0.603]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.353]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 0 passes from the core_clk flops to the ring_clk flops"

[[allow]]
what = "constant_output"
names = ["wr_data[219]", "wr_data[235]", "wr_data[236]", "wr_data[237]", "wr_data[238]", "wr_data[239]", "wr_data[240]", "wr_data[241]", "wr_data[242]", "wr_data[243]", "wr_data[244]", "wr_data[245]", "wr_data[246]", "wr_data[247]", "wr_data[248]", "wr_data[249]", "wr_data[250]", "wr_data[251]", "wr_data[252]", "wr_data[253]", "wr_data[254]", "wr_data[255]"]
reason = "the write word's spare header bits are zero by the word format"

[[allow]]
what = "unread_input"
names = ["rd_pair0_data[219]", "rd_pair0_data[220]", "rd_pair0_data[221]", "rd_pair0_data[222]", "rd_pair0_data[223]", "rd_pair0_data[224]", "rd_pair0_data[225]", "rd_pair0_data[226]", "rd_pair0_data[227]", "rd_pair0_data[228]", "rd_pair0_data[229]", "rd_pair0_data[230]", "rd_pair0_data[231]", "rd_pair0_data[232]", "rd_pair0_data[233]", "rd_pair0_data[234]", "rd_pair0_data[235]", "rd_pair0_data[236]", "rd_pair0_data[237]", "rd_pair0_data[238]", "rd_pair0_data[239]", "rd_pair0_data[240]", "rd_pair0_data[241]", "rd_pair0_data[242]", "rd_pair0_data[243]", "rd_pair0_data[244]", "rd_pair0_data[245]", "rd_pair0_data[246]", "rd_pair0_data[247]", "rd_pair0_data[248]", "rd_pair0_data[249]", "rd_pair0_data[250]", "rd_pair0_data[251]", "rd_pair0_data[252]", "rd_pair0_data[253]", "rd_pair0_data[254]", "rd_pair0_data[255]",
  "rd_pair1_data[219]", "rd_pair1_data[220]", "rd_pair1_data[221]", "rd_pair1_data[222]", "rd_pair1_data[223]", "rd_pair1_data[224]", "rd_pair1_data[225]", "rd_pair1_data[226]", "rd_pair1_data[227]", "rd_pair1_data[228]", "rd_pair1_data[229]", "rd_pair1_data[230]", "rd_pair1_data[231]", "rd_pair1_data[232]", "rd_pair1_data[233]", "rd_pair1_data[234]", "rd_pair1_data[235]", "rd_pair1_data[236]", "rd_pair1_data[237]", "rd_pair1_data[238]", "rd_pair1_data[239]", "rd_pair1_data[240]", "rd_pair1_data[241]", "rd_pair1_data[242]", "rd_pair1_data[243]", "rd_pair1_data[244]", "rd_pair1_data[245]", "rd_pair1_data[246]", "rd_pair1_data[247]", "rd_pair1_data[248]", "rd_pair1_data[249]", "rd_pair1_data[250]", "rd_pair1_data[251]", "rd_pair1_data[252]", "rd_pair1_data[253]", "rd_pair1_data[254]", "rd_pair1_data[255]"]
reason = "the read word's header bits are not read back: slot, symbol and PRB come from the calendar with the read command"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["cal_next_capture"]
to = ["u_skip_request.u_sync.first_stage"]
reason = "the calendar's capture decision is a level, synchronized into fe_clk for the skip request"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge_toggle", "u_ring_node.read_request", "u_ring_node.write_request"]
reason = "toggle handshake of the register ring node, one toggle per access"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.memory"]
reason = "FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_address"]
reason = "held ring registers, taken on the core side only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_holding"]
to = ["u_ring_node.read_hold"]
reason = "read value held on the core side, taken on the ring side only after the synchronized acknowledge toggle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fe_rst_n", "ring_rst_n"]
reason = "raw resets reach only two-flop reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage", "u_fifo.u_write_reset_sync.second_stage", "u_ring_node.u_core_ready_sync.second_stage", "u_ring_reset_sync.second_stage"]
reason = "a synchronized reset of one domain clears the FIFO's and the ring node's crossing synchronizers of the other, which then release through their own two flops"
