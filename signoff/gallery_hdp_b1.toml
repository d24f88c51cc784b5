include = "signoff/gallery_hdp.limits.toml"
design = "build/b1/design.json"
patience = 3

[files]
synth = "build/b1/1_synth.v"
def = "build/b1/6_final.def"
gds = "build/b1/6_final.gds"

# B1 is a metal-only change of B0's routed layout: every cell keeps its master and place (fill too), the clock tree,
# pins, outline and ports are B0's, and the M8 and M9 supply with the vias to it is held.
[frozen]
start = "build/b0/6_final.def"
keep = ["ports", "clock_tree", "pins", "outline", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "B1 moves spare gate pins and one revision tie pin in M1 to M7 wiring alone; cells, fill, the clock tree, pins, outline, ports and the top supply layers stay as B0 has them"

[power]
# B1 keeps A0's grid, so the feed points are A0's.
# The parent feeds the M9 mesh from bumps on a 43.2 um pitch a rail; these points stand for them.
# Written by scripts/power_sources.py from the M9 straps of the routed DEF: each rail's bumps on a 43.2 um square lattice centred on the die, the two rails half a pitch apart in x and y, each bump at the nearest point of its rail's straps.
sources.VDD = [["M9", 3.160, 39.960], ["M9", 40.960, 39.960], ["M9", 84.160, 39.960], ["M9", 127.360, 39.960], ["M9", 170.560, 39.960], ["M9", 213.760, 39.960], ["M9", 256.960, 39.960], ["M9", 3.160, 83.160], ["M9", 40.960, 83.160], ["M9", 84.160, 83.160], ["M9", 127.360, 83.160], ["M9", 170.560, 83.160], ["M9", 213.760, 83.160], ["M9", 256.960, 83.160], ["M9", 3.160, 126.360], ["M9", 40.960, 126.360], ["M9", 84.160, 126.360], ["M9", 127.360, 126.360], ["M9", 170.560, 126.360], ["M9", 213.760, 126.360], ["M9", 256.960, 126.360], ["M9", 3.160, 169.560], ["M9", 40.960, 169.560], ["M9", 84.160, 169.560], ["M9", 127.360, 169.560], ["M9", 170.560, 169.560], ["M9", 213.760, 169.560], ["M9", 256.960, 169.560]]
sources.VSS = [["M9", 22.060, 18.360], ["M9", 65.260, 18.360], ["M9", 108.460, 18.360], ["M9", 151.660, 18.360], ["M9", 194.860, 18.360], ["M9", 238.060, 18.360], ["M9", 275.860, 18.360], ["M9", 22.060, 61.560], ["M9", 65.260, 61.560], ["M9", 108.460, 61.560], ["M9", 151.660, 61.560], ["M9", 194.860, 61.560], ["M9", 238.060, 61.560], ["M9", 275.860, 61.560], ["M9", 22.060, 104.760], ["M9", 65.260, 104.760], ["M9", 108.460, 104.760], ["M9", 151.660, 104.760], ["M9", 194.860, 104.760], ["M9", 238.060, 104.760], ["M9", 275.860, 104.760], ["M9", 22.060, 147.960], ["M9", 65.260, 147.960], ["M9", 108.460, 147.960], ["M9", 151.660, 147.960], ["M9", 194.860, 147.960], ["M9", 238.060, 147.960], ["M9", 275.860, 147.960]]

# B1 takes B0's constraints.
[[mode]]
name = "func"
sdc = ["build/b0/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/b0/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous and enter a two-flop synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.bridge_ack", "u_regs.bridge_req", "u_regs.ready"]
reason = "the register bridge's request and acknowledge and the core's ready flag each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_err"]
to = ["u_regs.reg_rdata", "u_regs.reg_err"]
reason = "the response is written in core_clk registers no later than the edge that raises the acknowledge and is held, also through a core reset, until the core starts on the next request; reg_clk takes it only on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_regs.bridge_wdata"]
to = ["u_regs.clear_flow"]
reason = "clear_flow samples the held command word every core cycle, and its only reader takes it in the cycle that clear_valid marks, which follows from the synchronized request; the word is loaded in the edge that raises the request and has no reset, so it is stable, also through a register reset, until the next request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bridge_addr", "u_regs.bridge_wdata", "u_regs.bridge_we"]
reason = "the command is loaded into reg_clk registers in the edge that raises the request and is held, also through a register reset, until the next request starts; core_clk takes it only on the synchronized request, and the next command is loaded only after the core has seen that request fall, which the falling acknowledge shows and the minimum register reset covers"
