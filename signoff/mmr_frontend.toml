include = "signoff/mmr_frontend.limits.toml"
design = "design.json"

[files]
synth = "build/mmr_frontend/synth.v"
odb = "build/mmr_frontend/final.odb"
gds = "build/mmr_frontend/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mmr_frontend.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mmr_frontend.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the neighbouring blocks' drive and load at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot*", "s_axi_arprot*", "scan_in*"]
reason = "AXI4-Lite protection bits carry no meaning for this register file; scan inputs are read only once the chains are stitched"
