include = "signoff/harwich_sfn.limits.toml"
design = "eco/harwich_sfn_a1.json"

# The comparisons' solver calls are bounded in minutes, and in make signoff each configuration shares the
# machine with three other groups. The rtl comparison took 54 to 81 s alone and 634 to 2,671 s in whole
# runs, so every time-out gets three times its length.
patience = 3

[files]
synth = "build/harwich_sfn_a1/1_synth.v"
odb = "build/harwich_sfn_a1/final.odb"
gds = "build/harwich_sfn_a1/final.gds"

# METAL-ONLY CHANGE
# The spares are rewired and the touched nets rerouted on the routed A0 database. Cells, their places, the
# clock tree, the pins and the outline stay as they are; only the netlist and the metal and via layers change.
[frozen]
start = "build/harwich_sfn/final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "A1 is a metal and via change of A0: no cell is added, moved or resized"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the eight chains are stitched by location after global placement; the RTL ties scan_out low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp", "ahb_hrdata[19]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[24]",
         "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "zero wait states and the OKAY response always; no register has a field in these read data bits, and ID reads 0 in them"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "fft_in_last",
         "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
         "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "byte address bits and the size are ignored (every access is a word access), only htrans[1] tells a transfer from idle, no register has a writable bit above 15, and the block counts the engine's words instead of reading fft_in_last"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses reset_sync, so rst_n reaches the registers directly; the tester holds it inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.cfg_req", "u_cdc_bridge.c_cfg_ack", "u_cdc_bridge.c_load_req",
        "u_cdc_bridge.c_status_req", "u_cdc_bridge.status_ack", "u_cdc_bridge.clear_count"]
reason = "request, acknowledge and load toggles and the Gray clear count, each bit through its own sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_equalizer.floor_seen"]
reason = "FLOOR_SEEN, a sticky level, through its own sync_2ff; in the layout two spare hclk flops, and the metal change gives the sticky flop's output net this name"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.cfg_bundle"]
reason = "configuration bundle, held from its request toggle until the acknowledge returns; clk loads it when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.status_bundle"]
reason = "status snapshot with its clear tag, held from its request toggle until the acknowledge returns; hclk loads it and compares the tag only when the synchronized request changes"

# SECOND BENCH
# The main bench holds twelve runs. These runs reach the clamps, a front end that runs ahead of the
# schedule, the bridge's settling after an AHB reset, an AHB reset against a context load, and the
# first header that wraps the sample buffer (frame 13 after lock).
[[extra_bench]]
top = "harwich_sfn_tb"
files = ["build/harwich_sfn_a1/tb/harwich_sfn_tb.sv"]
plusargs = ["+test=clamp", "+test=burst", "+test=race", "+test=wrap"]

[power]
workload = "test=workload"
