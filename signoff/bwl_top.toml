include = "signoff/bwl_top.limits.toml"
design = "design.json"

# The flat top with four partitions takes several times a partition's tool time
patience = 3

[files]
synth = "build/flow/bwl_top/1_synth.v"
odb = "build/flow/bwl_top/6_final.odb"
gds = "build/flow/bwl_top/6_final.gds"

# The channel partition, hardened once: the LEF and the Liberty of each corner
# are written from its routed and extracted database (make views)
[[macro]]
name = "bwl_channel"
lef = "build/flow/bwl_channel/bwl_channel.lef"
gds = "build/flow/bwl_channel/6_final.gds"
lib = { slow = "build/flow/bwl_channel/bwl_channel_SS.lib", typical = "build/flow/bwl_channel/bwl_channel_TT.lib", fast = "build/flow/bwl_channel/bwl_channel_FF.lib" }

# The kit ships these views with other ports, so the project's models stand in
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/bwl_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bwl_top.shift.sdc"]

# reset pins, asserted at once and released through reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_reg_n"]
reason = "asynchronous reset pins; each reaches only the meta_n and sync_n stages of u_dsp_reset, u_dsp_reset_to_reg or u_reg_reset"

# register-port request into clk_dsp
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port*dsp_request"]
to = ["u_bridge*u_request_sync*stage1*"]
reason = "four-phase request level from the clk_reg register port, two-flop synchronizer in the coefficient bridge"

# the clk_dsp reset as the register port sees it, back into clk_dsp
[[crossing]]
scheme = "synchroniser"
from = ["u_dsp_reset_to_reg*hold2_n"]
to = ["u_bridge*u_request_sync*stage1*"]
reason = "level from the clk_reg copy of the clk_dsp reset synchronizer, two-flop synchronizer beside the request so the bridge knows the port has seen the reset"

# access bundle, held while the request is high
[[crossing]]
scheme = "qualified"
from = ["u_register_port*dsp_operation", "u_register_port*dsp_channel", "u_register_port*dsp_write", "u_register_port*dsp_address", "u_register_port*dsp_wdata", "u_register_port*shadow_config"]
reason = "loaded one clk_reg cycle before dsp_request rises and held until the access ends; the bridge takes it only after u_request_sync shows the request"

# busy and acknowledge back into clk_reg
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge*busy", "u_bridge*acknowledge"]
to = ["u_register_port*u_response_sync*stage1*"]
reason = "four-phase acknowledge and busy levels from the coefficient bridge, two-flop synchronizer in the register port"

# answer, held while the acknowledge is high
[[crossing]]
scheme = "qualified"
from = ["u_bridge*rdata", "u_bridge*error"]
reason = "loaded one clk_dsp cycle before dsp_acknowledge rises and held until the request falls; the register port takes it only after u_response_sync shows the acknowledge"

# scan stitched by the flow on the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches chains 16 to 19 and the partitions' chain ports after synthesis"
