# The trial of a metal-only change: the patch eco/trial_top/cells.eco on a copy of
# the released final database, against the synthesis of the scratch rtl
# eco/trial_top/rtl.patch. make trial-top-checks runs it.
include = ["signoff/xe_top.limits.toml", "signoff/xe_top.power.toml"]
name = "xe_top_trial"
design = "build/trial_top/design.json"

[vars]
tile_views = "build/xe_tile/views"

[files]
synth = "build/trial_top/xe_top/1_synth.v"
odb = "build/trial_top/xe_top/6_final.odb"
gds = "build/trial_top/xe_top/6_final.gds"

[frozen]
start = "build/trial_top/xe_top/start.odb"
keep = ["base_layers", "pins", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/xe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xe_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "xe_tile"
lef = "$tile_views/xe_tile.lef"
gds = "build/xe_tile/6_final.gds"
lib = { slow = "$tile_views/xe_tile_slow.lib", typical = "$tile_views/xe_tile_typ.lib", fast = "$tile_views/xe_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by a scan flop and stitches the top's two chains after placement"

[[timing.port]]
name = "frst_n"
modes = ["func"]
input_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in[5]"
modes = ["func"]
input_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out[5]"
modes = ["func"]
output_ns = [0.0, 6.0]
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.3]
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"

[[allow]]
what = "constant_output"
names = ["vis_baseline[4]", "vis_baseline[5]", "vis_baseline[11]"]
reason = "slot 0 carries baselines 0 to 11 and slot 1 baselines 12 to 23, so these baseline bits are 0 in every value"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike and decodes htrans[1] only"

[[crossing]]
scheme = "synchroniser"
from = ["request", "ack"]
reason = "the bridge's four-phase handshake; each side takes the other's flag through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.synced_n", "rst_n"]
to = ["u_ahb.u_sync_crst.stage1"]
reason = "the fabric side takes the compute reset through a two-flop synchronizer on fclk; in shift the compute reset is rst_n itself"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["request_index", "request_write", "request_wdata"]
reason = "request register, stable from the request's rise until the acknowledge falls; the compute side takes it once its request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["response_data", "response_error"]
reason = "response register, stable from the acknowledge's rise until the request falls; the fabric side takes it once its acknowledge synchronizer shows the acknowledge"
