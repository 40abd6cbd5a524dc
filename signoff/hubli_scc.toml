# hubli_scc sign-off configuration
include = "signoff/hubli_scc.limits.toml"
design = "designs/hubli_scc.json"
# The top is read flat with its eight tiles, about nine times the tile
patience = 4

[files]
synth = "$top_build/synth.v"
odb = "$top_build/final.odb"
gds = "$top_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hubli_scc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hubli_scc_shift.sdc"]

# The top's build and the tile's views and layout, which -D can point at another run
[vars]
top_build = "build/hubli_scc"
tile_views = "build/scc_tile/views"
tile_gds = "build/scc_tile/final.gds"

[[macro]]
name = "scc_tile"
lef = "$tile_views/scc_tile.lef"
gds = "$tile_gds"
lib = { slow = "$tile_views/scc_tile_SS.lib", typical = "$tile_views/scc_tile_TT.lib", fast = "$tile_views/scc_tile_FF.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains on the placed database, and drives the tiles' scan inputs, which the RTL ties low and which each tile reads only while scan_en is high"

# Crossings in functional mode
[[crossing]]
scheme = "reset"
from = ["mem_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset input enters a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.mem_reset_flag$*", "u_cdc.ctrl_ack$*", "u_cdc.sig_ack$*", "u_cdc.ctrl_request$*", "u_cdc.sig_request$*"]
modes = ["func"]
reason = "memory reset state, CTRL and signature request and acknowledge toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.ctrl_send_en$*", "u_cdc.ctrl_send_clear$*", "u_cdc.sig_send_index*"]
modes = ["func"]
reason = "CTRL value and tile index, held from the request toggle until its acknowledge and taken only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["sig_data*", "sig_ok$*"]
modes = ["func"]
reason = "signature snapshot and its status, held from the acknowledge toggle until the next request and read only on the synchronized acknowledge"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only word transfers and single-word registers are served, so burst, protection, the byte address and the SEQ/NONSEQ bit are not needed"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "CTRL is the only writable register and has two bits"
