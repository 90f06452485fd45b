include = "signoff/stc_tile.limits.toml"
design = "designs/stc_tile.json"

[files]
synth = "build/tile/1_synth.v"
odb = "build/tile/6_final.odb"
gds = "build/tile/6_final.gds"

# the tile is tested where it stands, so the top's bench needs the rams
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/stc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stc_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# hop budgets of the design plan: 310 ps for the sending tile, about 40 ps
# for the channel and 512 ps for the receiving tile; the minimum delays hold
# the hop against 30 ps of neighbour clock skew
[[timing.port]]
name = "*"
input_ns = [0.040, 0.350]
output_ns = [-0.062, 0.552]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[allow]]
what = "latch"
names = ["scan_out_lockup_*"]
reason = "each scan chain leaves the tile through a lockup latch, so the next tile's first flop can be clocked later than this tile's last"
