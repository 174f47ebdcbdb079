include = "signoff/tbu_top.limits.toml"
design = "designs/tbu_top.json"
# The top is large and its decks and extraction run long.
patience = 3

[files]
synth = "build/tbu_top/1_synth.v"
odb = "build/tbu_top/6_final.odb"
gds = "build/tbu_top/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

[[macro]]
name = "tbu_slice"
lef = "build/tbu_slice/abstract/tbu_slice.lef"
gds = "build/tbu_slice/6_final.gds"
lib = { slow = "build/tbu_slice/abstract/tbu_slice_ss.lib", fast = "build/tbu_slice/abstract/tbu_slice_ff.lib", typical = "build/tbu_slice/abstract/tbu_slice_tt.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tbu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbu_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location at placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.request", "u_ring_cdc.acknowledge", "u_ring_cdc.drop_seen", "u_ring_cdc.busy", "u_ring_cdc.reload_needed", "u_reset_ctrl.sync_q[1]"]
reason = "the configuration handshake and the core's status cross the ring boundary as single-bit flags, each through a two-stage tbu_sync, the core's reset state among them"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.hold_tiles_x_m1", "u_ring_cdc.hold_tiles_y_m1"]
reason = "the held configuration word is loaded only when a transfer starts, with no request outstanding, and the core takes it on config_take, which follows from the synchronized request"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "the slices' scan inputs pass straight through the top; in functional mode scan_en holds every slice chain deselected, so nothing is captured from them"

[[crossing]]
scheme = "other"
from = ["ring_out_data"]
to = ["scan_out"]
modes = ["func"]
reason = "chain 56 ends on the ring_clk output register and is observed only in shift mode, where its scan output is timed on ring_clk; the functional constraints hold scan_out to one core period only"

[[allow]]
what = "unread_input"
names = ["proj_data[32]", "proj_data[33]", "proj_data[34]", "proj_data[48]", "proj_data[49]", "proj_data[50]"]
reason = "the three fraction bits of mean_x and mean_y are unread, since the tile rectangle and test use the mean floored to whole pixels (specification, Tile grid and rectangle)"

[[coverage.exclude]]
module = "tbu_slice_ctrl"
text = ["default: begin"]
reason = "the phase register holds one of the five named states from reset on, so no other code reaches the default item"

[[coverage.exclude]]
module = "tbu_xbar"
text = ["head_take = beat_free", "if (beat_free) begin"]
reason = "a beat never waits, because a batch starts only once every slice is ready and a slice lowers key_ready only after its batch-end token"
