include = ["signoff/txs_top.limits.toml", "signoff/txs_top.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/txs_top/synth.v"
odb = "build/txs_top/final.odb"
gds = "build/txs_top/final.gds"

# budgets of the specification's own, beside the locked ones
[[timing.port]]
name = ["host_ready", "host_free_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["egr_ready"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = ["tap_tms", "tap_tdi", "tap_tdo"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# a floor for the functional ports in shift, which keep their budgets there, and one driver and load for every port
[[timing.port]]
name = "*"
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/txs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txs_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/txs_top_mbist.sdc"]

[[macro]]
name = "txs_slice"
lef = "build/txs_slice/views/txs_slice.lef"
gds = "build/txs_slice/final.gds"
lib = { SS = "build/txs_slice/views/txs_slice_SS.lib", TT = "build/txs_slice/views/txs_slice_TT.lib", FF = "build/txs_slice/views/txs_slice_FF.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.v"]

[[allow]]
what = "unread_input"
names = ["crd_data[7]", "crd_data[12]", "crd_data[13]", "crd_data[14]", "crd_data[15]"]
reason = "a credit return carries the stream in [6:0] and the count in [11:8], and [7] and [15:12] are ignored (Hwange-TXS interface, Credit return)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer and IDLE and BUSY neither (Hwange-TXS interface, AHB-Lite register interface), so htrans[1] alone decides"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement, so the RTL only declares the chain ports and ties the top's own scan_out bits low"

[power]
workload = "test=workload"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func", "mbist"]
reason = "reset ports, asserted asynchronously and released through a two-stage reset synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "scan_mode takes the reset synchronizers out of the path, so the tester drives the resets directly and holds them during shift"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "the TAP reset clears the TAP asynchronously, as IEEE 1149.1 defines, and its release is harmless because the controller stays in Test-Logic-Reset while tap_tms is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.func_live_q*", "u_ahb_slave.live_q*"]
modes = ["func", "mbist"]
gated_by = ["u_reset_control.func_live_q*"]
reason = "the core side's live flag into fab_clk and the fabric side's registered reset into core_clk, each through one synchronizer whose output is the other side's only view of it, for its state machine and its handshake reset alike; the core side's synchronizer is cleared by the core's own functional reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.toggle_q*", "u_register_core.ack_toggle_q*"]
gated_by = ["u_reset_control.func_live_q*", "u_ahb_slave.u_core_live_sync.sync_q*", "u_register_core.u_fab_live_sync.sync_q*"]
reason = "request and acknowledge toggles of the register crossing, each side cleared by its own reset and by its synchronized view of the other side's"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.write_q*", "u_ahb_slave.addr_q*", "u_ahb_slave.wdata_q*", "u_register_core.ack_rdata_q*"]
reason = "request fields and read data are held until the other side has seen the toggle, and are captured under its synchronized edge; at a fabric reset the toggle clears one fab_clk cycle after the registered reset that the core synchronizes, and the fields a cycle later, so the core sees the reset first; the read data have no reset and change only with the next acknowledge, so a core reset leaves them as the acknowledge left them until the fabric side has seen the core go down"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_ctrl_q*", "u_mbist_sequencer.done_q*"]
reason = "BIST mode and start from the TAP into core_clk, and BIST done back into tap_tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_sequencer.fail_q*"]
reason = "fail bits load only as BIST done rises and have no reset, so they stay stable while the TAP's synchronized done is high, through a core reset, an abort or a new start, and the TAP captures them only with its synchronized done"

[[crossing]]
scheme = "static"
from = ["u_slice*.cfg_rdata[28]", "u_slice*.cfg_rdata[29]", "u_slice*.cfg_rdata[30]", "u_slice*.cfg_rdata[31]"]
reason = "the slice drives cfg_rdata[31:28] with 0, because no stream register has a field above bit 27, so its timing view has no arc to them and they read as unclocked outputs"
