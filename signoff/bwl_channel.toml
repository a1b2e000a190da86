include = "signoff/bwl_channel.limits.toml"
design = "designs/bwl_channel.json"

[files]
synth = "build/flow/bwl_channel/1_synth.v"
odb = "build/flow/bwl_channel/6_final.odb"
gds = "build/flow/bwl_channel/6_final.gds"

# Port budgets of the partition: the top takes 545 ps of the cycle outside
# every registered port, and 30% of the period outside the scan ports. The
# functional inputs' least delay, 10 ps, is a bound on the top's real launch
# (constraints/bwl_channel.func.sdc gives its derivation).
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
input_ns = [0.010, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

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
sdc = ["constraints/bwl_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bwl_channel.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the four chains after synthesis"
