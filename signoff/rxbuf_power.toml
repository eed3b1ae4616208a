include = "signoff/rxbuf_1200mhz.limits.toml"
design = "designs/rxbuf_power.json"
patience = 4

[files]
# The top is synthesized from the release 4.0 source at the grade's clock,
# laid out in the strip's outline and given spare groups.
synth = "build/rxbuf_power/synth.v"
def = "build/rxbuf_power_spare/final.def"
gds = "build/rxbuf_power_spare/final.gds"

# Release 4.0 keeps the ports, pins, pin order and outline of release 2.2
[frozen]
start = "build/rxbuf_metal/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 4.0 is the release 2.2 function with local clock gates, laid out afresh to drop into the place of release 2.2: its ports, pin positions, pin order and outline are those of release 2.2"

[[mode]]
name = "func"
sdc = ["constraints/power/rxbuf_func.sdc"]
# The grade's one setting: core_clk's period in ps
vars = { CORE_PERIOD_PS = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/power/rxbuf_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/r40/source/sim/fakeram7_256x256.v"]

# The lane's own sign-off run
[[macro]]
name = "rxbuf_lane"
report = "build/signoff/rxbuf_lane_power/report.json"
lef = "build/rxbuf_lane_power_spare/views/rxbuf_lane.lef"
gds = "build/rxbuf_lane_power_spare/final.gds"
lib = { slow = "build/rxbuf_lane_power_spare/views/rxbuf_lane_ss.lib", typical = "build/rxbuf_lane_power_spare/views/rxbuf_lane_tt.lib", fast = "build/rxbuf_lane_power_spare/views/rxbuf_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains are stitched after a first global placement"

# Port budgets of this level beyond the locked ones
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge_toggle", "u_ring_node.read_request", "u_ring_node.write_request"]
reason = "toggle handshake of the top's register ring node, one toggle per access"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_address", "u_ring_node.access_data"]
reason = "held ring registers, taken on the core side only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_holding"]
to = ["u_ring_node.read_hold"]
reason = "read value held on the core side, taken on the ring side only after the synchronized acknowledge toggle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_bank_group*.u_read_reset_sync.*", "u_core_reset_sync.*", "u_grant_input.u_port_reset_sync.*", "u_ring_reset_sync.*"]
reason = "raw resets reach only two-flop reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage", "u_ring_node.u_core_ready_sync.second_stage", "u_ring_reset_sync.second_stage"]
reason = "a synchronized reset of one domain clears the ring node's crossing synchronizers of the other, which then release through their own two flops"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fe_rst_n", "ring_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.fe_rst_n", "u_lane*.ring_rst_n"]
reason = "the raw resets go to the lanes, which synchronize them inside; the lane's own sign-off checks those synchronizers"

[[crossing]]
scheme = "other"
from = ["u_calendar.next_capture_east_q", "u_calendar.next_capture_west_q"]
to = ["u_lane*.cal_next_capture"]
reason = "the capture decision is a level that each lane synchronizes into fe_clk for its skip request; the lane's own sign-off checks that synchronizer"

[[crossing]]
scheme = "static"
from = ["u_lane*.wr_data[219]", "u_lane*.wr_data[235]", "u_lane*.wr_data[236]", "u_lane*.wr_data[237]", "u_lane*.wr_data[238]", "u_lane*.wr_data[239]", "u_lane*.wr_data[240]", "u_lane*.wr_data[241]", "u_lane*.wr_data[242]", "u_lane*.wr_data[243]", "u_lane*.wr_data[244]", "u_lane*.wr_data[245]", "u_lane*.wr_data[246]", "u_lane*.wr_data[247]", "u_lane*.wr_data[248]", "u_lane*.wr_data[249]", "u_lane*.wr_data[250]", "u_lane*.wr_data[251]", "u_lane*.wr_data[252]", "u_lane*.wr_data[253]", "u_lane*.wr_data[254]", "u_lane*.wr_data[255]"]
reason = "spare header bits of the write word, tied to zero inside the lane"

# Two instances chained on one register ring segment
[[extra_bench]]
top = "rxbuf_chain_tb"
files = ["build/r40/source/sim/fakeram7_256x256.v", "build/r40/source/model/rxbuf_model.sv", "build/r40/source/tb/rxbuf_tb.sv", "build/r40/source/tb/rxbuf_chain_tb.sv"]
inc = ["build/r40/source/tb", "build/r40/source/model"]
timescale = "1ns/1ps"
plusargs = ["+test=reach,passing", "+test=resets +seed=2"]

# More seeds of the release 2.2 tests, which CI runs too
[[extra_bench]]
top = "rxbuf_tb"
files = ["build/r40/source/sim/fakeram7_256x256.v", "build/r40/source/model/rxbuf_model.sv", "build/r40/source/tb/rxbuf_tb.sv"]
inc = ["build/r40/source/tb", "build/r40/source/model"]
timescale = "1ns/1ps"
plusargs = ["+test=grants_held,prb_count_change +seed=11", "+test=grants_held,prb_count_change +seed=12", "+test=grants_held,prb_count_change +seed=13"]

# Mutants of grants_held's terms, which the release 2.2 bench must catch. Each
# build patches the built release 2.2 source that the bench reads. The file to
# patch is named on the command line, because patch refuses a path from the
# patch itself that goes through the build link.
[[fault]]
name = "grants_held_held_pending_stuck_0"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf_grant_input.v faults/2.2/held_pending_stuck_0.patch"
fails = "bench"

[[fault]]
name = "grants_held_held_pending_stuck_1"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf_grant_input.v faults/2.2/held_pending_stuck_1.patch"
fails = "bench"

[[fault]]
name = "grants_held_held_pending_inverted"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf_grant_input.v faults/2.2/held_pending_inverted.patch"
fails = "bench"

[[fault]]
name = "grants_held_or_held_pending_inverted"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf.v faults/2.2/or_held_pending_inverted.patch"
fails = "bench"

[[fault]]
name = "grants_held_or_held_pending_stuck_0"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf.v faults/2.2/or_held_pending_stuck_0.patch"
fails = "bench"

[[fault]]
name = "grants_held_or_table_held_inverted"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf.v faults/2.2/or_table_held_inverted.patch"
fails = "bench"

[[fault]]
name = "grants_held_or_table_held_stuck_0"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf.v faults/2.2/or_table_held_stuck_0.patch"
fails = "bench"

[[fault]]
name = "grants_held_stream_busy_stuck_0"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf_calendar.v faults/2.2/stream_busy_stuck_0.patch"
fails = "bench"

[[fault]]
name = "grants_held_stream_busy_inverted"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf_calendar.v faults/2.2/stream_busy_inverted.patch"
fails = "bench"

[[fault]]
name = "grants_held_entry_valid_any_stuck_0"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf_calendar.v faults/2.2/entry_valid_any_stuck_0.patch"
fails = "bench"

[[fault]]
name = "grants_held_entry_valid_0_stuck_0"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf_calendar.v faults/2.2/entry_valid_0_stuck_0.patch"
fails = "bench"

[[fault]]
name = "grants_held_entry_valid_1_stuck_0"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf_calendar.v faults/2.2/entry_valid_1_stuck_0.patch"
fails = "bench"

[[fault]]
name = "grants_held_entry_valid_2_stuck_0"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf_calendar.v faults/2.2/entry_valid_2_stuck_0.patch"
fails = "bench"

[[fault]]
name = "grants_held_entry_valid_3_stuck_0"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf_calendar.v faults/2.2/entry_valid_3_stuck_0.patch"
fails = "bench"

[[fault]]
name = "grants_held_entry_valid_3_inverted"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf_calendar.v faults/2.2/entry_valid_3_inverted.patch"
fails = "bench"

[[fault]]
name = "grants_held_read_bit_6_stuck_0"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf_top_registers.v faults/2.2/read_bit_6_stuck_0.patch"
fails = "bench"

[[fault]]
name = "grants_held_read_bit_6_stuck_1"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf_top_registers.v faults/2.2/read_bit_6_stuck_1.patch"
fails = "bench"

[[fault]]
name = "grants_held_read_bit_6_inverted"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf_top_registers.v faults/2.2/read_bit_6_inverted.patch"
fails = "bench"

# Local gates of release 4.0 with their enables tied high, one of each kind.
# The macro gate fails the bench's SRAM edge count and the FIFO entry gate its
# data checks. The read, write tag and write data gates leave the function as
# it was, and only the local gate edge count (make check-local-gates, the
# bench of tb/rxbuf_local_gate_tb.sv) sees them, since a sign-off bench may
# not look inside the block.
[[fault]]
name = "local_gate_sram0_enable_high"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf_bank_group.v faults/4.0/local_gate_sram0_enable_high.patch"
fails = "bench"

[[fault]]
name = "local_gate_read_enable_high"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf_expander.v faults/4.0/local_gate_read_enable_high.patch"
command = "make check-local-gates"
says = "u_lgate_read passed"

[[fault]]
name = "local_gate_write_enable_high"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf_compressor.v faults/4.0/local_gate_write_enable_high.patch"
command = "make check-local-gates"
says = "u_lgate_write passed"

[[fault]]
name = "local_gate_entry0_enable_high"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf_async_fifo.v faults/4.0/local_gate_entry0_enable_high.patch"
fails = "bench"

[[fault]]
name = "local_gate_write_data_enable_high"
build = "patch --batch --forward --no-backup-if-mismatch build/r40/source/rtl/rxbuf_bank_group.v faults/4.0/local_gate_write_data_enable_high.patch"
command = "make check-local-gates"
says = "u_lgate_write_data passed"
