include = "signoff/harwich_sfn.limits.toml"
design = "design.json"

[files]
synth = "build/harwich_sfn/1_synth.v"
odb = "build/harwich_sfn/final.odb"
gds = "build/harwich_sfn/final.gds"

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
        "u_cdc_bridge.c_status_req", "u_cdc_bridge.status_ack", "u_cdc_bridge.clear_tgl"]
reason = "request, acknowledge, load and clear toggles, each through its own sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.cfg_bundle"]
reason = "configuration bundle, held from its request toggle until the acknowledge returns; clk loads it when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.status_bundle"]
reason = "status snapshot, held from its request toggle until the acknowledge returns; hclk loads it when the synchronized request changes"

[power]
workload = "test=workload"
