include = "signoff/qrd_tile.limits.toml"
design = "designs/qrd_tile.json"

# every time-out of the sign-off's tools doubled: the workload's gate-level run on the final tile
# netlist (256 pixels through 115,358 cells) once took over the stock 40 minutes under four cores
patience = 2

# the ECO reads sign-off's parasitics of the routed database before it (stage = "9_route")
[vars]
stage = "final"

[[mode]]
name = "func"
sdc = ["constraints/qrd_tile.func.sdc", "constraints/qrd_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrd_tile.shift.sdc", "constraints/qrd_tile.sdc"]

[files]
synth = "build/flow/qrd_tile/1_synth.v"
odb = "build/flow/qrd_tile/$stage.odb"
gds = "build/flow/qrd_tile/$stage.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "plain flops are swapped for scan flops after the floorplan and stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's clock gates open on scan_en, and its registers have no reset bypass, so the test-mode input is reserved and reaches nothing"

[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "bci_*"
input_pct = [0.0, 70.0]

# the tile is tested where it stands, so the top's SRAMs come with the bench
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]
