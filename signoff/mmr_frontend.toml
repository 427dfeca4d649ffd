# the feed points of the static IR check are written by scripts/power_sources.tcl
include = ["signoff/mmr_frontend.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# 94,000 logic cells and eight SRAMs in one flat level: the checks get four times the usual time
patience = 4
# axi_clk is divided from core_clk outside the block with rising edges aligned, and the SDC times them together
related_clocks = [["axi_clk", "core_clk"]]

# stage picks an earlier database for checks that need no routing (-D stage=5_cts)
[vars]
stage = "final"

[files]
synth = "build/mmr_frontend/synth.v"
odb = "build/mmr_frontend/$stage.odb"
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
names = ["s_axi_awprot*", "s_axi_arprot*", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite protection bits carry no meaning for this register file, and registers are whole words, so byte address bits 1:0 are ignored"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp*", "s_axi_rresp*"]
reason = "every access completes with OKAY, the only response the register file gives"

# scan ports, on core_clk in functional mode like the beat bus
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan shift: every data port on scan_clk, held or ignored by the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join the scan chains where they cross clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_reader.express_desc_read_gray", "g_port[*].u_reader.express_read_gray", "g_port[*].u_reader.preempt_desc_read_gray",
  "g_port[*].u_reader.preempt_read_gray", "g_port[*].u_reader.flushed", "g_port[*].u_rx.port_up", "g_port[*].u_rx.u_events.event_gray",
  "g_port[*].u_rx.u_express.u_fifo.write_gray", "g_port[*].u_rx.u_express.write_gray", "g_port[*].u_rx.u_preempt.u_fifo.write_gray",
  "g_port[*].u_rx.u_preempt.write_gray"]
reason = "Gray word pointers, descriptor counts and event counts, and the port_up and flushed levels, each through a sync_2ff in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["g_port[*].u_rx.u_express.u_fifo.g_entry[*].u_entry.value", "g_port[*].u_rx.u_preempt.u_fifo.g_entry[*].u_entry.value"]
reason = "the descriptor entry at the reader's index is held still from its write until the reader sees the synchronized Gray write count and takes it"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.stage_first", "u_core_reset.stage_last"]
reason = "asserts asynchronously and is released through reset_sync in core_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["axi_rst_n"]
to = ["u_axi_reset.stage_first", "u_axi_reset.stage_last"]
reason = "asserts asynchronously and is released through reset_sync in axi_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n*"]
to = ["g_port[*].u_rx_reset.stage_first", "g_port[*].u_rx_reset.stage_last"]
reason = "each asserts asynchronously and is released through reset_sync in its own rx_clk domain"
