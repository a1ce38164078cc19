# Block sign-off

include = ["signoff/vrs_top.limits.toml", "signoff/vrs_top.sources.toml"]
design = "designs/vrs_top.json"
patience = 12

# The ECO stage's variant is the block's result. A routed database that no
# ECO round has changed is judged with -D variant=base.
[vars]
variant = "eco"

[files]
synth = "build/vrs_top/synth.v"
odb = "build/vrs_top/results/asap7/vrs_top/$variant/6_final.odb"
gds = "build/vrs_top/results/asap7/vrs_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vrs_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrs_top.sdc"]

[[macro]]
name = "vrs_tile"
lef = "build/vrs_tile/views/vrs_tile.lef"
gds = "build/vrs_tile/views/vrs_tile.gds"
lib = { slow = "build/vrs_tile/views/vrs_tile_slow.lib", fast = "build/vrs_tile/views/vrs_tile_fast.lib", typical = "build/vrs_top/tile_views/vrs_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and are stitched after placement"

# structure
[[allow]]
what = "unread_input"
names = ["apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register map's widest field is three bits (depth function); the APB write data's upper 29 bits are not stored"

# clock-domain crossings
# The configuration handshake is four-phase (the plan, "Configuration
# handshake"): each side's data stays still from the request until the
# acknowledge returns, and is read only behind the synchronized edge.
[[crossing]]
scheme = "synchroniser"
from = ["u_config_clk.acknowledge", "u_config_clk.core_request", "u_config_pclk.request"]
reason = "handshake request, acknowledge and the core's request after a reset, each into a two-flop vrs_sync2"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.meta"]
reason = "the pixel backend's core reset, asserted asynchronously and released through vrs_sync2"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb_sync.meta"]
reason = "the APB reset, asserted asynchronously and released through vrs_sync2"

[[crossing]]
scheme = "reset"
from = ["u_reset.spine_reset"]
reason = "the core reset into the APB side, which clears the handshake's registers only while both resets are asserted"

[[crossing]]
scheme = "qualified"
from = ["u_config_pclk.data_hash_select", "u_config_pclk.data_enable", "u_config_pclk.data_depth_write", "u_config_pclk.data_depth_func"]
reason = "configuration held still on pclk from the request to the acknowledge; the core captures it on the rising synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_clk.snapshot_error", "u_config_clk.snapshot_count", "u_config_clk.snapshot_busy"]
reason = "status held still on clk from the capture to the next request; the APB side copies it after the synchronized acknowledge"
