include = "signoff/txs_slice.limits.toml"
design = "designs/txs_slice.json"
patience = 2

[files]
synth = "build/txs_slice/synth.v"
odb = "build/txs_slice/final.odb"
gds = "build/txs_slice/final.gds"

# every boundary path runs between a top register and a slice register, so 40% of the period
# is left outside the slice on each side
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/txs_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txs_slice_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/txs_slice_mbist.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement, so the RTL only declares the chain ports and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice has no reset synchronizer for scan_mode to bypass, and keeps the port so that both levels share the scan interface"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "no stream register has a field above bit 27 (Hwange-TXS interface, register map), and unused bits read 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the port carries the register block's whole 32-bit write word, and no writable stream field lies above bit 23 (STREAM_CTRL PACE is [23:16])"

[power]
workload = "test=workload"
