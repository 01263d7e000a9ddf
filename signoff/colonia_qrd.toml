include = "signoff/colonia_qrd.limits.toml"
design = "design.json"

# every time-out of the sign-off's tools doubled, as in the tile, so that a busy machine ends no check on
# a time-out
patience = 2

# the ECO reads sign-off's parasitics of the routed database before it (stage = "9_named")
[vars]
tile_views = "build/flow/qrd_tile"
stage = "final"

[[mode]]
name = "func"
sdc = ["constraints/colonia_qrd.func.sdc", "constraints/colonia_qrd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/colonia_qrd.shift.sdc", "constraints/colonia_qrd.sdc"]

[files]
synth = "build/flow/colonia_qrd/1_synth.v"
odb = "build/flow/colonia_qrd/$stage.odb"
gds = "build/flow/colonia_qrd/$stage.gds"

[[macro]]
name = "qrd_tile"
lef = "$tile_views/qrd_tile.lef"
gds = "$tile_views/final.gds"
lib = { slow = "$tile_views/qrd_tile_slow.lib", typical = "$tile_views/qrd_tile_typical.lib", fast = "$tile_views/qrd_tile_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is not decoded (interface manual, section Block ports)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each domain's asynchronous reset enters its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test mode takes each reset straight from its pin, and both are held while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_feeder.framing_pulse", "u_registers.commit_request", "u_scheduler.factor_ready", "u_score.degraded", "u_set_transfer.commit_ack", "u_set_transfer.has_set"]
reason = "handshake and status bits, each into a two-flop synchronizer of the other clock. The request, the acknowledge and has_set are levels that wait for the other side to answer, and the framing report is stretched so that apb_clk sees every rise. u_score.degraded and u_scheduler.factor_ready are status bits only (STATUS.degraded and STATUS.core_ready), and factor_ready can pulse for one or two cycles of clk when a start request meets an initialization"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
reason = "the synchronized core reset enters a bit synchronizer of the register block (u_registers.u_sync_reset), which can miss a core reset of the minimum length (8 cycles of clk, shorter than one cycle of apb_clk). The APB side then learns of the reset from has_set, which the core reset clears, and sends the committed set again"

[[crossing]]
scheme = "qualified"
from = ["u_registers.committed_tau", "u_registers.committed_d0", "u_registers.committed_signature"]
to = ["u_set_transfer.tau", "u_set_transfer.d0", "u_set_transfer.signature"]
reason = "the committed set is held still from the request to the acknowledge, and the core side takes it only behind its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.committed_start"]
reason = "the start bit is held with the set, and the core side reads it only in the slot where its synchronized request is taken"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en holds every scan mux on its functional input in this mode, so the chain inputs reach no register"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_out[16]", "scan_out[17]", "scan_out[18]"]
stage = "layout"
reason = "plain flops of the top are swapped for scan flops after the floorplan and stitched by location after placement"

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 39.0]
output_pct = [0.0, 39.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
