# Render tile sign-off

include = ["signoff/vrs_tile.limits.toml", "signoff/vrs_tile.sources.toml"]
design = "designs/vrs_tile.json"

[files]
synth = "build/vrs_tile/results/asap7/vrs_tile/base/1_2_yosys.v"
odb = "build/vrs_tile/results/asap7/vrs_tile/eco/6_final.odb"
gds = "build/vrs_tile/views/vrs_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/vrs_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrs_tile.sdc"]

# Port budgets of the tile, derived from the block's in the plan
# On the outer edge the maximum is the block's budget plus the port ring's
# delay at SS (38.2 ps in, 39.1 ps out, run ring 1) and the 15 ps window,
# and the minimum the ring's delay at FF (10.7 ps in, 14.1 ps out) less the
# window. Every input's minimum is 12 ps lower again, for the late derate on
# the tile's own clock insertion, which the views' hold checks leave out.
[[timing.port]]
name = ["exp_*", "msk_*"]
modes = ["func"]
input_ns = [-0.0163, 0.483]
output_ns = [-0.0009, 0.484]

[[timing.port]]
name = ["dpr_*", "dpw_*"]
modes = ["func"]
input_ns = [-0.0163, 0.433]
output_ns = [-0.0009, 0.434]

[[timing.port]]
name = ["rt_valid", "rt_data*"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["rt_ready"]
modes = ["func"]
input_ns = [-0.012, 0.25]

[[timing.port]]
name = ["cfg_*", "sts_*"]
modes = ["func"]
input_ns = [-0.012, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [-0.012, 0.30]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan_en reaches the tile on the block's scan-enable branch. Its maximum
# is the block's 40% of the shift period plus the branch's longest delay at
# SS (380.1 ps, run top w1 routed) and the window, and its minimum the
# branch's shortest delay at FF (116.5 ps) less the window and the
# insertion margin.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0895, 4.3951]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The outer-edge inputs are driven by the port ring's buffers.
[[timing.port]]
name = ["exp_*", "msk_*", "dpr_*", "dpw_ready", "scan_en", "scan_in*"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and are stitched after placement"

[[allow]]
what = "constant_output"
names = ["rt_data[167]"]
reason = "bit 167 of the word is zero at the tile; the spine replaces bits 167:165 by the tile index"
