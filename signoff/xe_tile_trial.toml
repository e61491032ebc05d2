# The trial of a metal-only change: the patch eco/trial_tile/cells.eco on a copy of
# the released final database, against the synthesis of the scratch rtl
# eco/trial_tile/rtl.patch. make trial-tile-checks runs it.
include = "signoff/xe_tile.limits.toml"
name = "xe_tile_trial"
design = "build/trial_tile/design.json"

[files]
synth = "build/trial_tile/xe_tile/1_synth.v"
odb = "build/trial_tile/xe_tile/6_final.odb"
gds = "build/trial_tile/xe_tile/6_final.gds"

[frozen]
start = "build/trial_tile/xe_tile/start.odb"
keep = ["base_layers", "pins", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/xe_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xe_tile.sdc"]

# the bench runs the tile where it stands, inside the top with its SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by a scan flop and stitches the four chains after placement"

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.2, 4.3]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.2, 4.3]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [-0.5, 4.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.5, 4.5]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.2, 12.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.2, 12.0]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [-0.5, 12.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.5, 12.0]

[[timing.port]]
name = "tile_index*"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20
