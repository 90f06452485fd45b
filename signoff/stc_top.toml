include = ["signoff/stc_top.limits.toml", "signoff/stc_top.power.toml"]
design = "designs/stc_top.json"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[8]",
  "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]",
  "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
  "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
  "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
  "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
  "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "Only word transfers are legal, so the two low address bits are not decoded. The registers treat SEQ and NONSEQ alike, so htrans[0] is not read. No writable register is wider than 8 bits, so write data above bit 7 is ignored."

[[allow]]
what = "constant_output"
names = [
  "ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]",
  "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]",
  "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]",
  "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"
]
reason = "The widest register (JOBS) has 16 bits, so the upper half of the read data is always zero."

[[mode]]
name = "func"
sdc = ["constraints/stc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stc_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# ports the locked limits leave out; without them sdc fails on driver,
# load and delay (seen in an early run)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the tile needs slow, typical and fast views; with slow and fast alone the
# sdc and timing checks stop with "a macro's lib has no entry for TT"
[[macro]]
name = "stc_tile"
lef = "build/tile/views/stc_tile.lef"
gds = "build/tile/6_final.gds"
report = "build/signoff/stc_tile/report.json"
lib = { slow = "build/tile/views/stc_tile_SS.lib", typical = "build/tile/views/stc_tile_TT.lib", fast = "build/tile/views/stc_tile_FF.lib" }


[[crossing]]
scheme = "reset"
from = ["rst_n", "frst_n"]
modes = ["func"]
reason = "both reset ports are asynchronous and reach only the reset synchronizers of clk and fclk"

[[crossing]]
scheme = "synchroniser"
from = ["start_toggle_reg"]
reason = "START toggle from fclk, two stages in clk (u_sequencer.u_start_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["done_toggle_reg"]
reason = "completion toggle back to fclk, two stages (u_ahb_regs.u_done_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["compute_rst_n_reg"]
reason = "compute reset register to fclk, two stages (u_compute_sync_fclk), so that the fabric side clears start_toggle only while it sees the compute side in reset"

[[crossing]]
scheme = "synchroniser"
from = ["fabric_rst_n_reg"]
reason = "fabric crossing reset, registered in fclk, to clk, two stages (u_fabric_sync_clk), so that the compute side clears done_toggle only while it sees the fabric side in reset"

[[crossing]]
scheme = "qualified"
from = ["k_words*_reg", "buffers*_reg"]
reason = "job registers are held while BUSY and taken in clk on the synchronized START toggle"

