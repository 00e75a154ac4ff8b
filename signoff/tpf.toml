include = "signoff/tpf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tpf/synth.v"
odb = "build/tpf/final.odb"
gds = "build/tpf/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["model/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["model/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, and the RTL ties scan_out low"

[power]
mode = "func"
corner = "SS"
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x34 = 1.5
macro_mw.fakeregfile_128x64 = 1.5
# bump feed points under each 16 um pad on the M9 straps, written by
# scripts/power_sources.py from build/tpf/pdn.odb
sources.VDD = [
  ["M9", 25.660, 7.000],
  ["M9", 25.660, 13.000],
  ["M9", 25.660, 19.000],
  ["M9", 30.660, 7.000],
  ["M9", 30.660, 13.000],
  ["M9", 30.660, 19.000],
  ["M9", 35.660, 7.000],
  ["M9", 35.660, 13.000],
  ["M9", 35.660, 19.000],
  ["M9", 25.660, 57.000],
  ["M9", 25.660, 63.000],
  ["M9", 25.660, 69.000],
  ["M9", 30.660, 57.000],
  ["M9", 30.660, 63.000],
  ["M9", 30.660, 69.000],
  ["M9", 35.660, 57.000],
  ["M9", 35.660, 63.000],
  ["M9", 35.660, 69.000],
  ["M9", 25.660, 107.000],
  ["M9", 25.660, 113.000],
  ["M9", 25.660, 119.000],
  ["M9", 30.660, 107.000],
  ["M9", 30.660, 113.000],
  ["M9", 30.660, 119.000],
  ["M9", 35.660, 107.000],
  ["M9", 35.660, 113.000],
  ["M9", 35.660, 119.000],
  ["M9", 25.660, 157.000],
  ["M9", 25.660, 163.000],
  ["M9", 25.660, 169.000],
  ["M9", 30.660, 157.000],
  ["M9", 30.660, 163.000],
  ["M9", 30.660, 169.000],
  ["M9", 35.660, 157.000],
  ["M9", 35.660, 163.000],
  ["M9", 35.660, 169.000],
  ["M9", 25.660, 207.000],
  ["M9", 25.660, 213.000],
  ["M9", 25.660, 219.000],
  ["M9", 30.660, 207.000],
  ["M9", 30.660, 213.000],
  ["M9", 30.660, 219.000],
  ["M9", 35.660, 207.000],
  ["M9", 35.660, 213.000],
  ["M9", 35.660, 219.000],
  ["M9", 75.660, 7.000],
  ["M9", 75.660, 13.000],
  ["M9", 75.660, 19.000],
  ["M9", 80.660, 7.000],
  ["M9", 80.660, 13.000],
  ["M9", 80.660, 19.000],
  ["M9", 85.660, 7.000],
  ["M9", 85.660, 13.000],
  ["M9", 85.660, 19.000],
  ["M9", 75.660, 57.000],
  ["M9", 75.660, 63.000],
  ["M9", 75.660, 69.000],
  ["M9", 80.660, 57.000],
  ["M9", 80.660, 63.000],
  ["M9", 80.660, 69.000],
  ["M9", 85.660, 57.000],
  ["M9", 85.660, 63.000],
  ["M9", 85.660, 69.000],
  ["M9", 75.660, 107.000],
  ["M9", 75.660, 113.000],
  ["M9", 75.660, 119.000],
  ["M9", 80.660, 107.000],
  ["M9", 80.660, 113.000],
  ["M9", 80.660, 119.000],
  ["M9", 85.660, 107.000],
  ["M9", 85.660, 113.000],
  ["M9", 85.660, 119.000],
  ["M9", 75.660, 157.000],
  ["M9", 75.660, 163.000],
  ["M9", 75.660, 169.000],
  ["M9", 80.660, 157.000],
  ["M9", 80.660, 163.000],
  ["M9", 80.660, 169.000],
  ["M9", 85.660, 157.000],
  ["M9", 85.660, 163.000],
  ["M9", 85.660, 169.000],
  ["M9", 75.660, 207.000],
  ["M9", 75.660, 213.000],
  ["M9", 75.660, 219.000],
  ["M9", 80.660, 207.000],
  ["M9", 80.660, 213.000],
  ["M9", 80.660, 219.000],
  ["M9", 85.660, 207.000],
  ["M9", 85.660, 213.000],
  ["M9", 85.660, 219.000],
  ["M9", 125.660, 7.000],
  ["M9", 125.660, 13.000],
  ["M9", 125.660, 19.000],
  ["M9", 130.660, 7.000],
  ["M9", 130.660, 13.000],
  ["M9", 130.660, 19.000],
  ["M9", 135.660, 7.000],
  ["M9", 135.660, 13.000],
  ["M9", 135.660, 19.000],
  ["M9", 125.660, 57.000],
  ["M9", 125.660, 63.000],
  ["M9", 125.660, 69.000],
  ["M9", 130.660, 57.000],
  ["M9", 130.660, 63.000],
  ["M9", 130.660, 69.000],
  ["M9", 135.660, 57.000],
  ["M9", 135.660, 63.000],
  ["M9", 135.660, 69.000],
  ["M9", 125.660, 107.000],
  ["M9", 125.660, 113.000],
  ["M9", 125.660, 119.000],
  ["M9", 130.660, 107.000],
  ["M9", 130.660, 113.000],
  ["M9", 130.660, 119.000],
  ["M9", 135.660, 107.000],
  ["M9", 135.660, 113.000],
  ["M9", 135.660, 119.000],
  ["M9", 125.660, 157.000],
  ["M9", 125.660, 163.000],
  ["M9", 125.660, 169.000],
  ["M9", 130.660, 157.000],
  ["M9", 130.660, 163.000],
  ["M9", 130.660, 169.000],
  ["M9", 135.660, 157.000],
  ["M9", 135.660, 163.000],
  ["M9", 135.660, 169.000],
  ["M9", 125.660, 207.000],
  ["M9", 125.660, 213.000],
  ["M9", 125.660, 219.000],
  ["M9", 130.660, 207.000],
  ["M9", 130.660, 213.000],
  ["M9", 130.660, 219.000],
  ["M9", 135.660, 207.000],
  ["M9", 135.660, 213.000],
  ["M9", 135.660, 219.000],
]
sources.VSS = [
  ["M9", 23.160, 32.000],
  ["M9", 23.160, 38.000],
  ["M9", 23.160, 44.000],
  ["M9", 28.160, 32.000],
  ["M9", 28.160, 38.000],
  ["M9", 28.160, 44.000],
  ["M9", 33.160, 32.000],
  ["M9", 33.160, 38.000],
  ["M9", 33.160, 44.000],
  ["M9", 23.160, 82.000],
  ["M9", 23.160, 88.000],
  ["M9", 23.160, 94.000],
  ["M9", 28.160, 82.000],
  ["M9", 28.160, 88.000],
  ["M9", 28.160, 94.000],
  ["M9", 33.160, 82.000],
  ["M9", 33.160, 88.000],
  ["M9", 33.160, 94.000],
  ["M9", 23.160, 132.000],
  ["M9", 23.160, 138.000],
  ["M9", 23.160, 144.000],
  ["M9", 28.160, 132.000],
  ["M9", 28.160, 138.000],
  ["M9", 28.160, 144.000],
  ["M9", 33.160, 132.000],
  ["M9", 33.160, 138.000],
  ["M9", 33.160, 144.000],
  ["M9", 23.160, 182.000],
  ["M9", 23.160, 188.000],
  ["M9", 23.160, 194.000],
  ["M9", 28.160, 182.000],
  ["M9", 28.160, 188.000],
  ["M9", 28.160, 194.000],
  ["M9", 33.160, 182.000],
  ["M9", 33.160, 188.000],
  ["M9", 33.160, 194.000],
  ["M9", 23.160, 232.000],
  ["M9", 23.160, 238.000],
  ["M9", 23.160, 244.000],
  ["M9", 28.160, 232.000],
  ["M9", 28.160, 238.000],
  ["M9", 28.160, 244.000],
  ["M9", 33.160, 232.000],
  ["M9", 33.160, 238.000],
  ["M9", 33.160, 244.000],
  ["M9", 73.160, 32.000],
  ["M9", 73.160, 38.000],
  ["M9", 73.160, 44.000],
  ["M9", 78.160, 32.000],
  ["M9", 78.160, 38.000],
  ["M9", 78.160, 44.000],
  ["M9", 83.160, 32.000],
  ["M9", 83.160, 38.000],
  ["M9", 83.160, 44.000],
  ["M9", 73.160, 82.000],
  ["M9", 73.160, 88.000],
  ["M9", 73.160, 94.000],
  ["M9", 78.160, 82.000],
  ["M9", 78.160, 88.000],
  ["M9", 78.160, 94.000],
  ["M9", 83.160, 82.000],
  ["M9", 83.160, 88.000],
  ["M9", 83.160, 94.000],
  ["M9", 73.160, 132.000],
  ["M9", 73.160, 138.000],
  ["M9", 73.160, 144.000],
  ["M9", 78.160, 132.000],
  ["M9", 78.160, 138.000],
  ["M9", 78.160, 144.000],
  ["M9", 83.160, 132.000],
  ["M9", 83.160, 138.000],
  ["M9", 83.160, 144.000],
  ["M9", 73.160, 182.000],
  ["M9", 73.160, 188.000],
  ["M9", 73.160, 194.000],
  ["M9", 78.160, 182.000],
  ["M9", 78.160, 188.000],
  ["M9", 78.160, 194.000],
  ["M9", 83.160, 182.000],
  ["M9", 83.160, 188.000],
  ["M9", 83.160, 194.000],
  ["M9", 73.160, 232.000],
  ["M9", 73.160, 238.000],
  ["M9", 73.160, 244.000],
  ["M9", 78.160, 232.000],
  ["M9", 78.160, 238.000],
  ["M9", 78.160, 244.000],
  ["M9", 83.160, 232.000],
  ["M9", 83.160, 238.000],
  ["M9", 83.160, 244.000],
  ["M9", 123.160, 32.000],
  ["M9", 123.160, 38.000],
  ["M9", 123.160, 44.000],
  ["M9", 128.160, 32.000],
  ["M9", 128.160, 38.000],
  ["M9", 128.160, 44.000],
  ["M9", 133.160, 32.000],
  ["M9", 133.160, 38.000],
  ["M9", 133.160, 44.000],
  ["M9", 123.160, 82.000],
  ["M9", 123.160, 88.000],
  ["M9", 123.160, 94.000],
  ["M9", 128.160, 82.000],
  ["M9", 128.160, 88.000],
  ["M9", 128.160, 94.000],
  ["M9", 133.160, 82.000],
  ["M9", 133.160, 88.000],
  ["M9", 133.160, 94.000],
  ["M9", 123.160, 132.000],
  ["M9", 123.160, 138.000],
  ["M9", 123.160, 144.000],
  ["M9", 128.160, 132.000],
  ["M9", 128.160, 138.000],
  ["M9", 128.160, 144.000],
  ["M9", 133.160, 132.000],
  ["M9", 133.160, 138.000],
  ["M9", 133.160, 144.000],
  ["M9", 123.160, 182.000],
  ["M9", 123.160, 188.000],
  ["M9", 123.160, 194.000],
  ["M9", 128.160, 182.000],
  ["M9", 128.160, 188.000],
  ["M9", 128.160, 194.000],
  ["M9", 133.160, 182.000],
  ["M9", 133.160, 188.000],
  ["M9", 133.160, 194.000],
  ["M9", 123.160, 232.000],
  ["M9", 123.160, 238.000],
  ["M9", 123.160, 244.000],
  ["M9", 128.160, 232.000],
  ["M9", 128.160, 238.000],
  ["M9", 128.160, 244.000],
  ["M9", 133.160, 232.000],
  ["M9", 133.160, 238.000],
  ["M9", 133.160, 244.000],
]

# ports that the specification's table leaves out
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_status.request", "u_config.u_status.seen", "u_config.u_transfer.request", "u_config.u_transfer.seen", "u_ingress.read_gray", "u_ingress.write_gray"]
reason = "toggles of the configuration and status handshakes, and the FIFO's Gray pointers, each through two stages"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_mesh_n"]
to = ["u_ingress.u_reset_mc.u_reset_sync.stage1", "u_ingress.u_reset_mesh.u_reset_sync.stage1"]
reason = "the FIFO is reset from either side's pin, through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_fab_n"]
to = ["u_config.u_reset_fab.u_reset_sync.stage1", "u_config.u_reset_mc.u_reset_sync.stage1", "u_reset_sync_fab.stage1"]
reason = "clk_fab's reset and the handshake's reset, synchronized in each domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_mc_n"]
to = ["u_config.u_reset_fab.u_reset_sync.stage1", "u_config.u_reset_mc.u_reset_sync.stage1", "u_ingress.u_reset_mc.u_reset_sync.stage1", "u_ingress.u_reset_mesh.u_reset_sync.stage1", "u_reset_sync_mc.stage1"]
reason = "clk_mc's reset, and the FIFO and handshake resets, synchronized in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.g_entry[*].addr"]
to = ["u_ingress.miss_addr"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_ahb.sample_shift", "u_config.u_ahb.row_shift", "u_config.u_ahb.replay_enable", "u_config.u_ahb.record_enable", "u_config.u_ahb.index_enable", "u_config.u_ahb.index_base_high", "u_config.u_ahb.index_base_low", "u_config.u_ahb.hist_size", "u_config.u_ahb.hist_base_high", "u_config.u_ahb.hist_base_low", "u_config.u_ahb.dq_threshold", "u_config.u_ahb.chain_depth", "u_config.u_ahb.batch_limit"]
reason = "configuration held in clk_fab while the request toggle crosses, copied when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_counters.snapshot_status", "u_config.u_counters.snapshot_counts"]
to = ["u_config.u_ahb.status_copy", "u_config.u_ahb.counts_copy"]
reason = "status and counter snapshot held in clk_mc while the status toggle crosses, copied when the synchronized toggle changes"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one lockup latch at each chain end, transparent while the chain's clock is low, holds scan_out past the rising edge in shift"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, so only bit 1 of HTRANS is decoded"

# hand-off views, committed by make release-views from the build they came from
[[rebuilt]]
committed = "views/tpf.lef"
built = "build/tpf/views/tpf.lef"

[[rebuilt]]
committed = "views/tpf_*.lib"
built = "build/tpf/views/tpf_*.lib"

[[rebuilt]]
committed = "views/tpf_*.sdc"
built = "build/tpf/views/tpf_*.sdc"

[[rebuilt]]
committed = "views/tpf_scan_chains.txt"
built = "build/tpf/views/tpf_scan_chains.txt"

[[rebuilt]]
committed = "views/skew_schedule.rst"
built = "build/tpf/views/skew_schedule.rst"

# directed runs beyond the bench's twelve: seeds that once failed, and the
# tests of the repaired replay, metadata and configuration rules
[[extra_bench]]
top = "tpf_tb"
files = ["model/tpf_model_pkg.sv", "model/tpf_model.sv", "tb/tpf_tb_ahb.sv", "tb/tpf_tb_mesh.sv", "tb/tpf_tb_controller.sv", "tb/tpf_tb.sv"]
inc = ["tb"]
plusargs = ["+test=streams +seed=63", "+test=slots +seed=35", "+test=yield +seed=2", "+test=yield +seed=24",
            "+test=catch_up", "+test=one_issue", "+test=lookup_count", "+test=fab_reset_queue", "+test=region_change",
            "+test=return_burst", "+test=five_streams", "+test=eight_streams"]
