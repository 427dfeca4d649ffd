include = "signoff/mmr_frontend.limits.toml"
design = "design.json"
# 94,000 logic cells and eight SRAMs in one flat level: the checks get four times the usual time
patience = 4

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
names = ["s_axi_awprot*", "s_axi_arprot*", "scan_in*"]
reason = "AXI4-Lite protection bits carry no meaning for this register file; scan inputs are read only once the chains are stitched"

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

# The chip's TopMetal2 grid crosses the block east to west in a VDD and a VSS strap every 100 um, VDD 45 um
# and VSS 65 um above each step from the block's south edge. The block is fed only where they cross its
# TopMetal1 straps (VSS from x = 28.98 um, VDD from 66.78 um, each every 75.6 um).
[power]
sources.VDD = [
  ["TopMetal1", 66.78, 45.0], ["TopMetal1", 142.38, 45.0], ["TopMetal1", 217.98, 45.0], ["TopMetal1", 293.58, 45.0], ["TopMetal1", 369.18, 45.0],
  ["TopMetal1", 444.78, 45.0], ["TopMetal1", 520.38, 45.0], ["TopMetal1", 595.98, 45.0], ["TopMetal1", 671.58, 45.0], ["TopMetal1", 747.18, 45.0],
  ["TopMetal1", 822.78, 45.0], ["TopMetal1", 898.38, 45.0], ["TopMetal1", 973.98, 45.0], ["TopMetal1", 1049.58, 45.0], ["TopMetal1", 1125.18, 45.0],
  ["TopMetal1", 1200.78, 45.0], ["TopMetal1", 1276.38, 45.0], ["TopMetal1", 1351.98, 45.0], ["TopMetal1", 1427.58, 45.0], ["TopMetal1", 1503.18, 45.0],
  ["TopMetal1", 1578.78, 45.0], ["TopMetal1", 1654.38, 45.0], ["TopMetal1", 1729.98, 45.0], ["TopMetal1", 1805.58, 45.0], ["TopMetal1", 1881.18, 45.0],
  ["TopMetal1", 1956.78, 45.0], ["TopMetal1", 2032.38, 45.0], ["TopMetal1", 2107.98, 45.0], ["TopMetal1", 2183.58, 45.0], ["TopMetal1", 2259.18, 45.0],
  ["TopMetal1", 2334.78, 45.0], ["TopMetal1", 2410.38, 45.0], ["TopMetal1", 2485.98, 45.0], ["TopMetal1", 2561.58, 45.0], ["TopMetal1", 2637.18, 45.0],
  ["TopMetal1", 2712.78, 45.0], ["TopMetal1", 2788.38, 45.0], ["TopMetal1", 2863.98, 45.0], ["TopMetal1", 2939.58, 45.0],
  ["TopMetal1", 66.78, 145.0], ["TopMetal1", 142.38, 145.0], ["TopMetal1", 217.98, 145.0], ["TopMetal1", 293.58, 145.0], ["TopMetal1", 369.18, 145.0],
  ["TopMetal1", 444.78, 145.0], ["TopMetal1", 520.38, 145.0], ["TopMetal1", 595.98, 145.0], ["TopMetal1", 671.58, 145.0], ["TopMetal1", 747.18, 145.0],
  ["TopMetal1", 822.78, 145.0], ["TopMetal1", 898.38, 145.0], ["TopMetal1", 973.98, 145.0], ["TopMetal1", 1049.58, 145.0], ["TopMetal1", 1125.18, 145.0],
  ["TopMetal1", 1200.78, 145.0], ["TopMetal1", 1276.38, 145.0], ["TopMetal1", 1351.98, 145.0], ["TopMetal1", 1427.58, 145.0], ["TopMetal1", 1503.18, 145.0],
  ["TopMetal1", 1578.78, 145.0], ["TopMetal1", 1654.38, 145.0], ["TopMetal1", 1729.98, 145.0], ["TopMetal1", 1805.58, 145.0], ["TopMetal1", 1881.18, 145.0],
  ["TopMetal1", 1956.78, 145.0], ["TopMetal1", 2032.38, 145.0], ["TopMetal1", 2107.98, 145.0], ["TopMetal1", 2183.58, 145.0], ["TopMetal1", 2259.18, 145.0],
  ["TopMetal1", 2334.78, 145.0], ["TopMetal1", 2410.38, 145.0], ["TopMetal1", 2485.98, 145.0], ["TopMetal1", 2561.58, 145.0], ["TopMetal1", 2637.18, 145.0],
  ["TopMetal1", 2712.78, 145.0], ["TopMetal1", 2788.38, 145.0], ["TopMetal1", 2863.98, 145.0], ["TopMetal1", 2939.58, 145.0],
  ["TopMetal1", 66.78, 245.0], ["TopMetal1", 142.38, 245.0], ["TopMetal1", 217.98, 245.0], ["TopMetal1", 293.58, 245.0], ["TopMetal1", 369.18, 245.0],
  ["TopMetal1", 444.78, 245.0], ["TopMetal1", 520.38, 245.0], ["TopMetal1", 595.98, 245.0], ["TopMetal1", 671.58, 245.0], ["TopMetal1", 747.18, 245.0],
  ["TopMetal1", 822.78, 245.0], ["TopMetal1", 898.38, 245.0], ["TopMetal1", 973.98, 245.0], ["TopMetal1", 1049.58, 245.0], ["TopMetal1", 1125.18, 245.0],
  ["TopMetal1", 1200.78, 245.0], ["TopMetal1", 1276.38, 245.0], ["TopMetal1", 1351.98, 245.0], ["TopMetal1", 1427.58, 245.0], ["TopMetal1", 1503.18, 245.0],
  ["TopMetal1", 1578.78, 245.0], ["TopMetal1", 1654.38, 245.0], ["TopMetal1", 1729.98, 245.0], ["TopMetal1", 1805.58, 245.0], ["TopMetal1", 1881.18, 245.0],
  ["TopMetal1", 1956.78, 245.0], ["TopMetal1", 2032.38, 245.0], ["TopMetal1", 2107.98, 245.0], ["TopMetal1", 2183.58, 245.0], ["TopMetal1", 2259.18, 245.0],
  ["TopMetal1", 2334.78, 245.0], ["TopMetal1", 2410.38, 245.0], ["TopMetal1", 2485.98, 245.0], ["TopMetal1", 2561.58, 245.0], ["TopMetal1", 2637.18, 245.0],
  ["TopMetal1", 2712.78, 245.0], ["TopMetal1", 2788.38, 245.0], ["TopMetal1", 2863.98, 245.0], ["TopMetal1", 2939.58, 245.0],
  ["TopMetal1", 66.78, 345.0], ["TopMetal1", 142.38, 345.0], ["TopMetal1", 217.98, 345.0], ["TopMetal1", 293.58, 345.0], ["TopMetal1", 369.18, 345.0],
  ["TopMetal1", 444.78, 345.0], ["TopMetal1", 520.38, 345.0], ["TopMetal1", 595.98, 345.0], ["TopMetal1", 671.58, 345.0], ["TopMetal1", 747.18, 345.0],
  ["TopMetal1", 822.78, 345.0], ["TopMetal1", 898.38, 345.0], ["TopMetal1", 973.98, 345.0], ["TopMetal1", 1049.58, 345.0], ["TopMetal1", 1125.18, 345.0],
  ["TopMetal1", 1200.78, 345.0], ["TopMetal1", 1276.38, 345.0], ["TopMetal1", 1351.98, 345.0], ["TopMetal1", 1427.58, 345.0], ["TopMetal1", 1503.18, 345.0],
  ["TopMetal1", 1578.78, 345.0], ["TopMetal1", 1654.38, 345.0], ["TopMetal1", 1729.98, 345.0], ["TopMetal1", 1805.58, 345.0], ["TopMetal1", 1881.18, 345.0],
  ["TopMetal1", 1956.78, 345.0], ["TopMetal1", 2032.38, 345.0], ["TopMetal1", 2107.98, 345.0], ["TopMetal1", 2183.58, 345.0], ["TopMetal1", 2259.18, 345.0],
  ["TopMetal1", 2334.78, 345.0], ["TopMetal1", 2410.38, 345.0], ["TopMetal1", 2485.98, 345.0], ["TopMetal1", 2561.58, 345.0], ["TopMetal1", 2637.18, 345.0],
  ["TopMetal1", 2712.78, 345.0], ["TopMetal1", 2788.38, 345.0], ["TopMetal1", 2863.98, 345.0], ["TopMetal1", 2939.58, 345.0],
  ["TopMetal1", 66.78, 445.0], ["TopMetal1", 142.38, 445.0], ["TopMetal1", 217.98, 445.0], ["TopMetal1", 293.58, 445.0], ["TopMetal1", 369.18, 445.0],
  ["TopMetal1", 444.78, 445.0], ["TopMetal1", 520.38, 445.0], ["TopMetal1", 595.98, 445.0], ["TopMetal1", 671.58, 445.0], ["TopMetal1", 747.18, 445.0],
  ["TopMetal1", 822.78, 445.0], ["TopMetal1", 898.38, 445.0], ["TopMetal1", 973.98, 445.0], ["TopMetal1", 1049.58, 445.0], ["TopMetal1", 1125.18, 445.0],
  ["TopMetal1", 1200.78, 445.0], ["TopMetal1", 1276.38, 445.0], ["TopMetal1", 1351.98, 445.0], ["TopMetal1", 1427.58, 445.0], ["TopMetal1", 1503.18, 445.0],
  ["TopMetal1", 1578.78, 445.0], ["TopMetal1", 1654.38, 445.0], ["TopMetal1", 1729.98, 445.0], ["TopMetal1", 1805.58, 445.0], ["TopMetal1", 1881.18, 445.0],
  ["TopMetal1", 1956.78, 445.0], ["TopMetal1", 2032.38, 445.0], ["TopMetal1", 2107.98, 445.0], ["TopMetal1", 2183.58, 445.0], ["TopMetal1", 2259.18, 445.0],
  ["TopMetal1", 2334.78, 445.0], ["TopMetal1", 2410.38, 445.0], ["TopMetal1", 2485.98, 445.0], ["TopMetal1", 2561.58, 445.0], ["TopMetal1", 2637.18, 445.0],
  ["TopMetal1", 2712.78, 445.0], ["TopMetal1", 2788.38, 445.0], ["TopMetal1", 2863.98, 445.0], ["TopMetal1", 2939.58, 445.0],
  ["TopMetal1", 66.78, 545.0], ["TopMetal1", 142.38, 545.0], ["TopMetal1", 217.98, 545.0], ["TopMetal1", 293.58, 545.0], ["TopMetal1", 369.18, 545.0],
  ["TopMetal1", 444.78, 545.0], ["TopMetal1", 520.38, 545.0], ["TopMetal1", 595.98, 545.0], ["TopMetal1", 671.58, 545.0], ["TopMetal1", 747.18, 545.0],
  ["TopMetal1", 822.78, 545.0], ["TopMetal1", 898.38, 545.0], ["TopMetal1", 973.98, 545.0], ["TopMetal1", 1049.58, 545.0], ["TopMetal1", 1125.18, 545.0],
  ["TopMetal1", 1200.78, 545.0], ["TopMetal1", 1276.38, 545.0], ["TopMetal1", 1351.98, 545.0], ["TopMetal1", 1427.58, 545.0], ["TopMetal1", 1503.18, 545.0],
  ["TopMetal1", 1578.78, 545.0], ["TopMetal1", 1654.38, 545.0], ["TopMetal1", 1729.98, 545.0], ["TopMetal1", 1805.58, 545.0], ["TopMetal1", 1881.18, 545.0],
  ["TopMetal1", 1956.78, 545.0], ["TopMetal1", 2032.38, 545.0], ["TopMetal1", 2107.98, 545.0], ["TopMetal1", 2183.58, 545.0], ["TopMetal1", 2259.18, 545.0],
  ["TopMetal1", 2334.78, 545.0], ["TopMetal1", 2410.38, 545.0], ["TopMetal1", 2485.98, 545.0], ["TopMetal1", 2561.58, 545.0], ["TopMetal1", 2637.18, 545.0],
  ["TopMetal1", 2712.78, 545.0], ["TopMetal1", 2788.38, 545.0], ["TopMetal1", 2863.98, 545.0], ["TopMetal1", 2939.58, 545.0],
  ["TopMetal1", 66.78, 645.0], ["TopMetal1", 142.38, 645.0], ["TopMetal1", 217.98, 645.0], ["TopMetal1", 293.58, 645.0], ["TopMetal1", 369.18, 645.0],
  ["TopMetal1", 444.78, 645.0], ["TopMetal1", 520.38, 645.0], ["TopMetal1", 595.98, 645.0], ["TopMetal1", 671.58, 645.0], ["TopMetal1", 747.18, 645.0],
  ["TopMetal1", 822.78, 645.0], ["TopMetal1", 898.38, 645.0], ["TopMetal1", 973.98, 645.0], ["TopMetal1", 1049.58, 645.0], ["TopMetal1", 1125.18, 645.0],
  ["TopMetal1", 1200.78, 645.0], ["TopMetal1", 1276.38, 645.0], ["TopMetal1", 1351.98, 645.0], ["TopMetal1", 1427.58, 645.0], ["TopMetal1", 1503.18, 645.0],
  ["TopMetal1", 1578.78, 645.0], ["TopMetal1", 1654.38, 645.0], ["TopMetal1", 1729.98, 645.0], ["TopMetal1", 1805.58, 645.0], ["TopMetal1", 1881.18, 645.0],
  ["TopMetal1", 1956.78, 645.0], ["TopMetal1", 2032.38, 645.0], ["TopMetal1", 2107.98, 645.0], ["TopMetal1", 2183.58, 645.0], ["TopMetal1", 2259.18, 645.0],
  ["TopMetal1", 2334.78, 645.0], ["TopMetal1", 2410.38, 645.0], ["TopMetal1", 2485.98, 645.0], ["TopMetal1", 2561.58, 645.0], ["TopMetal1", 2637.18, 645.0],
  ["TopMetal1", 2712.78, 645.0], ["TopMetal1", 2788.38, 645.0], ["TopMetal1", 2863.98, 645.0], ["TopMetal1", 2939.58, 645.0],
  ["TopMetal1", 66.78, 745.0], ["TopMetal1", 142.38, 745.0], ["TopMetal1", 217.98, 745.0], ["TopMetal1", 293.58, 745.0], ["TopMetal1", 369.18, 745.0],
  ["TopMetal1", 444.78, 745.0], ["TopMetal1", 520.38, 745.0], ["TopMetal1", 595.98, 745.0], ["TopMetal1", 671.58, 745.0], ["TopMetal1", 747.18, 745.0],
  ["TopMetal1", 822.78, 745.0], ["TopMetal1", 898.38, 745.0], ["TopMetal1", 973.98, 745.0], ["TopMetal1", 1049.58, 745.0], ["TopMetal1", 1125.18, 745.0],
  ["TopMetal1", 1200.78, 745.0], ["TopMetal1", 1276.38, 745.0], ["TopMetal1", 1351.98, 745.0], ["TopMetal1", 1427.58, 745.0], ["TopMetal1", 1503.18, 745.0],
  ["TopMetal1", 1578.78, 745.0], ["TopMetal1", 1654.38, 745.0], ["TopMetal1", 1729.98, 745.0], ["TopMetal1", 1805.58, 745.0], ["TopMetal1", 1881.18, 745.0],
  ["TopMetal1", 1956.78, 745.0], ["TopMetal1", 2032.38, 745.0], ["TopMetal1", 2107.98, 745.0], ["TopMetal1", 2183.58, 745.0], ["TopMetal1", 2259.18, 745.0],
  ["TopMetal1", 2334.78, 745.0], ["TopMetal1", 2410.38, 745.0], ["TopMetal1", 2485.98, 745.0], ["TopMetal1", 2561.58, 745.0], ["TopMetal1", 2637.18, 745.0],
  ["TopMetal1", 2712.78, 745.0], ["TopMetal1", 2788.38, 745.0], ["TopMetal1", 2863.98, 745.0], ["TopMetal1", 2939.58, 745.0],
  ["TopMetal1", 66.78, 845.0], ["TopMetal1", 142.38, 845.0], ["TopMetal1", 217.98, 845.0], ["TopMetal1", 293.58, 845.0], ["TopMetal1", 369.18, 845.0],
  ["TopMetal1", 444.78, 845.0], ["TopMetal1", 520.38, 845.0], ["TopMetal1", 595.98, 845.0], ["TopMetal1", 671.58, 845.0], ["TopMetal1", 747.18, 845.0],
  ["TopMetal1", 822.78, 845.0], ["TopMetal1", 898.38, 845.0], ["TopMetal1", 973.98, 845.0], ["TopMetal1", 1049.58, 845.0], ["TopMetal1", 1125.18, 845.0],
  ["TopMetal1", 1200.78, 845.0], ["TopMetal1", 1276.38, 845.0], ["TopMetal1", 1351.98, 845.0], ["TopMetal1", 1427.58, 845.0], ["TopMetal1", 1503.18, 845.0],
  ["TopMetal1", 1578.78, 845.0], ["TopMetal1", 1654.38, 845.0], ["TopMetal1", 1729.98, 845.0], ["TopMetal1", 1805.58, 845.0], ["TopMetal1", 1881.18, 845.0],
  ["TopMetal1", 1956.78, 845.0], ["TopMetal1", 2032.38, 845.0], ["TopMetal1", 2107.98, 845.0], ["TopMetal1", 2183.58, 845.0], ["TopMetal1", 2259.18, 845.0],
  ["TopMetal1", 2334.78, 845.0], ["TopMetal1", 2410.38, 845.0], ["TopMetal1", 2485.98, 845.0], ["TopMetal1", 2561.58, 845.0], ["TopMetal1", 2637.18, 845.0],
  ["TopMetal1", 2712.78, 845.0], ["TopMetal1", 2788.38, 845.0], ["TopMetal1", 2863.98, 845.0], ["TopMetal1", 2939.58, 845.0],
  ["TopMetal1", 66.78, 945.0], ["TopMetal1", 142.38, 945.0], ["TopMetal1", 217.98, 945.0], ["TopMetal1", 293.58, 945.0], ["TopMetal1", 369.18, 945.0],
  ["TopMetal1", 444.78, 945.0], ["TopMetal1", 520.38, 945.0], ["TopMetal1", 595.98, 945.0], ["TopMetal1", 671.58, 945.0], ["TopMetal1", 747.18, 945.0],
  ["TopMetal1", 822.78, 945.0], ["TopMetal1", 898.38, 945.0], ["TopMetal1", 973.98, 945.0], ["TopMetal1", 1049.58, 945.0], ["TopMetal1", 1125.18, 945.0],
  ["TopMetal1", 1200.78, 945.0], ["TopMetal1", 1276.38, 945.0], ["TopMetal1", 1351.98, 945.0], ["TopMetal1", 1427.58, 945.0], ["TopMetal1", 1503.18, 945.0],
  ["TopMetal1", 1578.78, 945.0], ["TopMetal1", 1654.38, 945.0], ["TopMetal1", 1729.98, 945.0], ["TopMetal1", 1805.58, 945.0], ["TopMetal1", 1881.18, 945.0],
  ["TopMetal1", 1956.78, 945.0], ["TopMetal1", 2032.38, 945.0], ["TopMetal1", 2107.98, 945.0], ["TopMetal1", 2183.58, 945.0], ["TopMetal1", 2259.18, 945.0],
  ["TopMetal1", 2334.78, 945.0], ["TopMetal1", 2410.38, 945.0], ["TopMetal1", 2485.98, 945.0], ["TopMetal1", 2561.58, 945.0], ["TopMetal1", 2637.18, 945.0],
  ["TopMetal1", 2712.78, 945.0], ["TopMetal1", 2788.38, 945.0], ["TopMetal1", 2863.98, 945.0], ["TopMetal1", 2939.58, 945.0],
  ["TopMetal1", 66.78, 1045.0], ["TopMetal1", 142.38, 1045.0], ["TopMetal1", 217.98, 1045.0], ["TopMetal1", 293.58, 1045.0], ["TopMetal1", 369.18, 1045.0],
  ["TopMetal1", 444.78, 1045.0], ["TopMetal1", 520.38, 1045.0], ["TopMetal1", 595.98, 1045.0], ["TopMetal1", 671.58, 1045.0], ["TopMetal1", 747.18, 1045.0],
  ["TopMetal1", 822.78, 1045.0], ["TopMetal1", 898.38, 1045.0], ["TopMetal1", 973.98, 1045.0], ["TopMetal1", 1049.58, 1045.0], ["TopMetal1", 1125.18, 1045.0],
  ["TopMetal1", 1200.78, 1045.0], ["TopMetal1", 1276.38, 1045.0], ["TopMetal1", 1351.98, 1045.0], ["TopMetal1", 1427.58, 1045.0], ["TopMetal1", 1503.18, 1045.0],
  ["TopMetal1", 1578.78, 1045.0], ["TopMetal1", 1654.38, 1045.0], ["TopMetal1", 1729.98, 1045.0], ["TopMetal1", 1805.58, 1045.0], ["TopMetal1", 1881.18, 1045.0],
  ["TopMetal1", 1956.78, 1045.0], ["TopMetal1", 2032.38, 1045.0], ["TopMetal1", 2107.98, 1045.0], ["TopMetal1", 2183.58, 1045.0], ["TopMetal1", 2259.18, 1045.0],
  ["TopMetal1", 2334.78, 1045.0], ["TopMetal1", 2410.38, 1045.0], ["TopMetal1", 2485.98, 1045.0], ["TopMetal1", 2561.58, 1045.0], ["TopMetal1", 2637.18, 1045.0],
  ["TopMetal1", 2712.78, 1045.0], ["TopMetal1", 2788.38, 1045.0], ["TopMetal1", 2863.98, 1045.0], ["TopMetal1", 2939.58, 1045.0],
  ["TopMetal1", 66.78, 1145.0], ["TopMetal1", 142.38, 1145.0], ["TopMetal1", 217.98, 1145.0], ["TopMetal1", 293.58, 1145.0], ["TopMetal1", 369.18, 1145.0],
  ["TopMetal1", 444.78, 1145.0], ["TopMetal1", 520.38, 1145.0], ["TopMetal1", 595.98, 1145.0], ["TopMetal1", 671.58, 1145.0], ["TopMetal1", 747.18, 1145.0],
  ["TopMetal1", 822.78, 1145.0], ["TopMetal1", 898.38, 1145.0], ["TopMetal1", 973.98, 1145.0], ["TopMetal1", 1049.58, 1145.0], ["TopMetal1", 1125.18, 1145.0],
  ["TopMetal1", 1200.78, 1145.0], ["TopMetal1", 1276.38, 1145.0], ["TopMetal1", 1351.98, 1145.0], ["TopMetal1", 1427.58, 1145.0], ["TopMetal1", 1503.18, 1145.0],
  ["TopMetal1", 1578.78, 1145.0], ["TopMetal1", 1654.38, 1145.0], ["TopMetal1", 1729.98, 1145.0], ["TopMetal1", 1805.58, 1145.0], ["TopMetal1", 1881.18, 1145.0],
  ["TopMetal1", 1956.78, 1145.0], ["TopMetal1", 2032.38, 1145.0], ["TopMetal1", 2107.98, 1145.0], ["TopMetal1", 2183.58, 1145.0], ["TopMetal1", 2259.18, 1145.0],
  ["TopMetal1", 2334.78, 1145.0], ["TopMetal1", 2410.38, 1145.0], ["TopMetal1", 2485.98, 1145.0], ["TopMetal1", 2561.58, 1145.0], ["TopMetal1", 2637.18, 1145.0],
  ["TopMetal1", 2712.78, 1145.0], ["TopMetal1", 2788.38, 1145.0], ["TopMetal1", 2863.98, 1145.0], ["TopMetal1", 2939.58, 1145.0],
  ["TopMetal1", 66.78, 1245.0], ["TopMetal1", 142.38, 1245.0], ["TopMetal1", 217.98, 1245.0], ["TopMetal1", 293.58, 1245.0], ["TopMetal1", 369.18, 1245.0],
  ["TopMetal1", 444.78, 1245.0], ["TopMetal1", 520.38, 1245.0], ["TopMetal1", 595.98, 1245.0], ["TopMetal1", 671.58, 1245.0], ["TopMetal1", 747.18, 1245.0],
  ["TopMetal1", 822.78, 1245.0], ["TopMetal1", 898.38, 1245.0], ["TopMetal1", 973.98, 1245.0], ["TopMetal1", 1049.58, 1245.0], ["TopMetal1", 1125.18, 1245.0],
  ["TopMetal1", 1200.78, 1245.0], ["TopMetal1", 1276.38, 1245.0], ["TopMetal1", 1351.98, 1245.0], ["TopMetal1", 1427.58, 1245.0], ["TopMetal1", 1503.18, 1245.0],
  ["TopMetal1", 1578.78, 1245.0], ["TopMetal1", 1654.38, 1245.0], ["TopMetal1", 1729.98, 1245.0], ["TopMetal1", 1805.58, 1245.0], ["TopMetal1", 1881.18, 1245.0],
  ["TopMetal1", 1956.78, 1245.0], ["TopMetal1", 2032.38, 1245.0], ["TopMetal1", 2107.98, 1245.0], ["TopMetal1", 2183.58, 1245.0], ["TopMetal1", 2259.18, 1245.0],
  ["TopMetal1", 2334.78, 1245.0], ["TopMetal1", 2410.38, 1245.0], ["TopMetal1", 2485.98, 1245.0], ["TopMetal1", 2561.58, 1245.0], ["TopMetal1", 2637.18, 1245.0],
  ["TopMetal1", 2712.78, 1245.0], ["TopMetal1", 2788.38, 1245.0], ["TopMetal1", 2863.98, 1245.0], ["TopMetal1", 2939.58, 1245.0],
  ["TopMetal1", 66.78, 1345.0], ["TopMetal1", 142.38, 1345.0], ["TopMetal1", 217.98, 1345.0], ["TopMetal1", 293.58, 1345.0], ["TopMetal1", 369.18, 1345.0],
  ["TopMetal1", 444.78, 1345.0], ["TopMetal1", 520.38, 1345.0], ["TopMetal1", 595.98, 1345.0], ["TopMetal1", 671.58, 1345.0], ["TopMetal1", 747.18, 1345.0],
  ["TopMetal1", 822.78, 1345.0], ["TopMetal1", 898.38, 1345.0], ["TopMetal1", 973.98, 1345.0], ["TopMetal1", 1049.58, 1345.0], ["TopMetal1", 1125.18, 1345.0],
  ["TopMetal1", 1200.78, 1345.0], ["TopMetal1", 1276.38, 1345.0], ["TopMetal1", 1351.98, 1345.0], ["TopMetal1", 1427.58, 1345.0], ["TopMetal1", 1503.18, 1345.0],
  ["TopMetal1", 1578.78, 1345.0], ["TopMetal1", 1654.38, 1345.0], ["TopMetal1", 1729.98, 1345.0], ["TopMetal1", 1805.58, 1345.0], ["TopMetal1", 1881.18, 1345.0],
  ["TopMetal1", 1956.78, 1345.0], ["TopMetal1", 2032.38, 1345.0], ["TopMetal1", 2107.98, 1345.0], ["TopMetal1", 2183.58, 1345.0], ["TopMetal1", 2259.18, 1345.0],
  ["TopMetal1", 2334.78, 1345.0], ["TopMetal1", 2410.38, 1345.0], ["TopMetal1", 2485.98, 1345.0], ["TopMetal1", 2561.58, 1345.0], ["TopMetal1", 2637.18, 1345.0],
  ["TopMetal1", 2712.78, 1345.0], ["TopMetal1", 2788.38, 1345.0], ["TopMetal1", 2863.98, 1345.0], ["TopMetal1", 2939.58, 1345.0],
  ["TopMetal1", 66.78, 1445.0], ["TopMetal1", 142.38, 1445.0], ["TopMetal1", 217.98, 1445.0], ["TopMetal1", 293.58, 1445.0], ["TopMetal1", 369.18, 1445.0],
  ["TopMetal1", 444.78, 1445.0], ["TopMetal1", 520.38, 1445.0], ["TopMetal1", 595.98, 1445.0], ["TopMetal1", 671.58, 1445.0], ["TopMetal1", 747.18, 1445.0],
  ["TopMetal1", 822.78, 1445.0], ["TopMetal1", 898.38, 1445.0], ["TopMetal1", 973.98, 1445.0], ["TopMetal1", 1049.58, 1445.0], ["TopMetal1", 1125.18, 1445.0],
  ["TopMetal1", 1200.78, 1445.0], ["TopMetal1", 1276.38, 1445.0], ["TopMetal1", 1351.98, 1445.0], ["TopMetal1", 1427.58, 1445.0], ["TopMetal1", 1503.18, 1445.0],
  ["TopMetal1", 1578.78, 1445.0], ["TopMetal1", 1654.38, 1445.0], ["TopMetal1", 1729.98, 1445.0], ["TopMetal1", 1805.58, 1445.0], ["TopMetal1", 1881.18, 1445.0],
  ["TopMetal1", 1956.78, 1445.0], ["TopMetal1", 2032.38, 1445.0], ["TopMetal1", 2107.98, 1445.0], ["TopMetal1", 2183.58, 1445.0], ["TopMetal1", 2259.18, 1445.0],
  ["TopMetal1", 2334.78, 1445.0], ["TopMetal1", 2410.38, 1445.0], ["TopMetal1", 2485.98, 1445.0], ["TopMetal1", 2561.58, 1445.0], ["TopMetal1", 2637.18, 1445.0],
  ["TopMetal1", 2712.78, 1445.0], ["TopMetal1", 2788.38, 1445.0], ["TopMetal1", 2863.98, 1445.0], ["TopMetal1", 2939.58, 1445.0],
  ["TopMetal1", 66.78, 1545.0], ["TopMetal1", 142.38, 1545.0], ["TopMetal1", 217.98, 1545.0], ["TopMetal1", 293.58, 1545.0], ["TopMetal1", 369.18, 1545.0],
  ["TopMetal1", 444.78, 1545.0], ["TopMetal1", 520.38, 1545.0], ["TopMetal1", 595.98, 1545.0], ["TopMetal1", 671.58, 1545.0], ["TopMetal1", 747.18, 1545.0],
  ["TopMetal1", 822.78, 1545.0], ["TopMetal1", 898.38, 1545.0], ["TopMetal1", 973.98, 1545.0], ["TopMetal1", 1049.58, 1545.0], ["TopMetal1", 1125.18, 1545.0],
  ["TopMetal1", 1200.78, 1545.0], ["TopMetal1", 1276.38, 1545.0], ["TopMetal1", 1351.98, 1545.0], ["TopMetal1", 1427.58, 1545.0], ["TopMetal1", 1503.18, 1545.0],
  ["TopMetal1", 1578.78, 1545.0], ["TopMetal1", 1654.38, 1545.0], ["TopMetal1", 1729.98, 1545.0], ["TopMetal1", 1805.58, 1545.0], ["TopMetal1", 1881.18, 1545.0],
  ["TopMetal1", 1956.78, 1545.0], ["TopMetal1", 2032.38, 1545.0], ["TopMetal1", 2107.98, 1545.0], ["TopMetal1", 2183.58, 1545.0], ["TopMetal1", 2259.18, 1545.0],
  ["TopMetal1", 2334.78, 1545.0], ["TopMetal1", 2410.38, 1545.0], ["TopMetal1", 2485.98, 1545.0], ["TopMetal1", 2561.58, 1545.0], ["TopMetal1", 2637.18, 1545.0],
  ["TopMetal1", 2712.78, 1545.0], ["TopMetal1", 2788.38, 1545.0], ["TopMetal1", 2863.98, 1545.0], ["TopMetal1", 2939.58, 1545.0],
  ["TopMetal1", 66.78, 1645.0], ["TopMetal1", 142.38, 1645.0], ["TopMetal1", 217.98, 1645.0], ["TopMetal1", 293.58, 1645.0], ["TopMetal1", 369.18, 1645.0],
  ["TopMetal1", 444.78, 1645.0], ["TopMetal1", 520.38, 1645.0], ["TopMetal1", 595.98, 1645.0], ["TopMetal1", 671.58, 1645.0], ["TopMetal1", 747.18, 1645.0],
  ["TopMetal1", 822.78, 1645.0], ["TopMetal1", 898.38, 1645.0], ["TopMetal1", 973.98, 1645.0], ["TopMetal1", 1049.58, 1645.0], ["TopMetal1", 1125.18, 1645.0],
  ["TopMetal1", 1200.78, 1645.0], ["TopMetal1", 1276.38, 1645.0], ["TopMetal1", 1351.98, 1645.0], ["TopMetal1", 1427.58, 1645.0], ["TopMetal1", 1503.18, 1645.0],
  ["TopMetal1", 1578.78, 1645.0], ["TopMetal1", 1654.38, 1645.0], ["TopMetal1", 1729.98, 1645.0], ["TopMetal1", 1805.58, 1645.0], ["TopMetal1", 1881.18, 1645.0],
  ["TopMetal1", 1956.78, 1645.0], ["TopMetal1", 2032.38, 1645.0], ["TopMetal1", 2107.98, 1645.0], ["TopMetal1", 2183.58, 1645.0], ["TopMetal1", 2259.18, 1645.0],
  ["TopMetal1", 2334.78, 1645.0], ["TopMetal1", 2410.38, 1645.0], ["TopMetal1", 2485.98, 1645.0], ["TopMetal1", 2561.58, 1645.0], ["TopMetal1", 2637.18, 1645.0],
  ["TopMetal1", 2712.78, 1645.0], ["TopMetal1", 2788.38, 1645.0], ["TopMetal1", 2863.98, 1645.0], ["TopMetal1", 2939.58, 1645.0],
  ["TopMetal1", 66.78, 1745.0], ["TopMetal1", 142.38, 1745.0], ["TopMetal1", 217.98, 1745.0], ["TopMetal1", 293.58, 1745.0], ["TopMetal1", 369.18, 1745.0],
  ["TopMetal1", 444.78, 1745.0], ["TopMetal1", 520.38, 1745.0], ["TopMetal1", 595.98, 1745.0], ["TopMetal1", 671.58, 1745.0], ["TopMetal1", 747.18, 1745.0],
  ["TopMetal1", 822.78, 1745.0], ["TopMetal1", 898.38, 1745.0], ["TopMetal1", 973.98, 1745.0], ["TopMetal1", 1049.58, 1745.0], ["TopMetal1", 1125.18, 1745.0],
  ["TopMetal1", 1200.78, 1745.0], ["TopMetal1", 1276.38, 1745.0], ["TopMetal1", 1351.98, 1745.0], ["TopMetal1", 1427.58, 1745.0], ["TopMetal1", 1503.18, 1745.0],
  ["TopMetal1", 1578.78, 1745.0], ["TopMetal1", 1654.38, 1745.0], ["TopMetal1", 1729.98, 1745.0], ["TopMetal1", 1805.58, 1745.0], ["TopMetal1", 1881.18, 1745.0],
  ["TopMetal1", 1956.78, 1745.0], ["TopMetal1", 2032.38, 1745.0], ["TopMetal1", 2107.98, 1745.0], ["TopMetal1", 2183.58, 1745.0], ["TopMetal1", 2259.18, 1745.0],
  ["TopMetal1", 2334.78, 1745.0], ["TopMetal1", 2410.38, 1745.0], ["TopMetal1", 2485.98, 1745.0], ["TopMetal1", 2561.58, 1745.0], ["TopMetal1", 2637.18, 1745.0],
  ["TopMetal1", 2712.78, 1745.0], ["TopMetal1", 2788.38, 1745.0], ["TopMetal1", 2863.98, 1745.0], ["TopMetal1", 2939.58, 1745.0],
  ["TopMetal1", 66.78, 1845.0], ["TopMetal1", 142.38, 1845.0], ["TopMetal1", 217.98, 1845.0], ["TopMetal1", 293.58, 1845.0], ["TopMetal1", 369.18, 1845.0],
  ["TopMetal1", 444.78, 1845.0], ["TopMetal1", 520.38, 1845.0], ["TopMetal1", 595.98, 1845.0], ["TopMetal1", 671.58, 1845.0], ["TopMetal1", 747.18, 1845.0],
  ["TopMetal1", 822.78, 1845.0], ["TopMetal1", 898.38, 1845.0], ["TopMetal1", 973.98, 1845.0], ["TopMetal1", 1049.58, 1845.0], ["TopMetal1", 1125.18, 1845.0],
  ["TopMetal1", 1200.78, 1845.0], ["TopMetal1", 1276.38, 1845.0], ["TopMetal1", 1351.98, 1845.0], ["TopMetal1", 1427.58, 1845.0], ["TopMetal1", 1503.18, 1845.0],
  ["TopMetal1", 1578.78, 1845.0], ["TopMetal1", 1654.38, 1845.0], ["TopMetal1", 1729.98, 1845.0], ["TopMetal1", 1805.58, 1845.0], ["TopMetal1", 1881.18, 1845.0],
  ["TopMetal1", 1956.78, 1845.0], ["TopMetal1", 2032.38, 1845.0], ["TopMetal1", 2107.98, 1845.0], ["TopMetal1", 2183.58, 1845.0], ["TopMetal1", 2259.18, 1845.0],
  ["TopMetal1", 2334.78, 1845.0], ["TopMetal1", 2410.38, 1845.0], ["TopMetal1", 2485.98, 1845.0], ["TopMetal1", 2561.58, 1845.0], ["TopMetal1", 2637.18, 1845.0],
  ["TopMetal1", 2712.78, 1845.0], ["TopMetal1", 2788.38, 1845.0], ["TopMetal1", 2863.98, 1845.0], ["TopMetal1", 2939.58, 1845.0],
]
sources.VSS = [
  ["TopMetal1", 28.98, 65.0], ["TopMetal1", 104.58, 65.0], ["TopMetal1", 180.18, 65.0], ["TopMetal1", 255.78, 65.0], ["TopMetal1", 331.38, 65.0],
  ["TopMetal1", 406.98, 65.0], ["TopMetal1", 482.58, 65.0], ["TopMetal1", 558.18, 65.0], ["TopMetal1", 633.78, 65.0], ["TopMetal1", 709.38, 65.0],
  ["TopMetal1", 784.98, 65.0], ["TopMetal1", 860.58, 65.0], ["TopMetal1", 936.18, 65.0], ["TopMetal1", 1011.78, 65.0], ["TopMetal1", 1087.38, 65.0],
  ["TopMetal1", 1162.98, 65.0], ["TopMetal1", 1238.58, 65.0], ["TopMetal1", 1314.18, 65.0], ["TopMetal1", 1389.78, 65.0], ["TopMetal1", 1465.38, 65.0],
  ["TopMetal1", 1540.98, 65.0], ["TopMetal1", 1616.58, 65.0], ["TopMetal1", 1692.18, 65.0], ["TopMetal1", 1767.78, 65.0], ["TopMetal1", 1843.38, 65.0],
  ["TopMetal1", 1918.98, 65.0], ["TopMetal1", 1994.58, 65.0], ["TopMetal1", 2070.18, 65.0], ["TopMetal1", 2145.78, 65.0], ["TopMetal1", 2221.38, 65.0],
  ["TopMetal1", 2296.98, 65.0], ["TopMetal1", 2372.58, 65.0], ["TopMetal1", 2448.18, 65.0], ["TopMetal1", 2523.78, 65.0], ["TopMetal1", 2599.38, 65.0],
  ["TopMetal1", 2674.98, 65.0], ["TopMetal1", 2750.58, 65.0], ["TopMetal1", 2826.18, 65.0], ["TopMetal1", 2901.78, 65.0], ["TopMetal1", 2977.38, 65.0],
  ["TopMetal1", 28.98, 165.0], ["TopMetal1", 104.58, 165.0], ["TopMetal1", 180.18, 165.0], ["TopMetal1", 255.78, 165.0], ["TopMetal1", 331.38, 165.0],
  ["TopMetal1", 406.98, 165.0], ["TopMetal1", 482.58, 165.0], ["TopMetal1", 558.18, 165.0], ["TopMetal1", 633.78, 165.0], ["TopMetal1", 709.38, 165.0],
  ["TopMetal1", 784.98, 165.0], ["TopMetal1", 860.58, 165.0], ["TopMetal1", 936.18, 165.0], ["TopMetal1", 1011.78, 165.0], ["TopMetal1", 1087.38, 165.0],
  ["TopMetal1", 1162.98, 165.0], ["TopMetal1", 1238.58, 165.0], ["TopMetal1", 1314.18, 165.0], ["TopMetal1", 1389.78, 165.0], ["TopMetal1", 1465.38, 165.0],
  ["TopMetal1", 1540.98, 165.0], ["TopMetal1", 1616.58, 165.0], ["TopMetal1", 1692.18, 165.0], ["TopMetal1", 1767.78, 165.0], ["TopMetal1", 1843.38, 165.0],
  ["TopMetal1", 1918.98, 165.0], ["TopMetal1", 1994.58, 165.0], ["TopMetal1", 2070.18, 165.0], ["TopMetal1", 2145.78, 165.0], ["TopMetal1", 2221.38, 165.0],
  ["TopMetal1", 2296.98, 165.0], ["TopMetal1", 2372.58, 165.0], ["TopMetal1", 2448.18, 165.0], ["TopMetal1", 2523.78, 165.0], ["TopMetal1", 2599.38, 165.0],
  ["TopMetal1", 2674.98, 165.0], ["TopMetal1", 2750.58, 165.0], ["TopMetal1", 2826.18, 165.0], ["TopMetal1", 2901.78, 165.0], ["TopMetal1", 2977.38, 165.0],
  ["TopMetal1", 28.98, 265.0], ["TopMetal1", 104.58, 265.0], ["TopMetal1", 180.18, 265.0], ["TopMetal1", 255.78, 265.0], ["TopMetal1", 331.38, 265.0],
  ["TopMetal1", 406.98, 265.0], ["TopMetal1", 482.58, 265.0], ["TopMetal1", 558.18, 265.0], ["TopMetal1", 633.78, 265.0], ["TopMetal1", 709.38, 265.0],
  ["TopMetal1", 784.98, 265.0], ["TopMetal1", 860.58, 265.0], ["TopMetal1", 936.18, 265.0], ["TopMetal1", 1011.78, 265.0], ["TopMetal1", 1087.38, 265.0],
  ["TopMetal1", 1162.98, 265.0], ["TopMetal1", 1238.58, 265.0], ["TopMetal1", 1314.18, 265.0], ["TopMetal1", 1389.78, 265.0], ["TopMetal1", 1465.38, 265.0],
  ["TopMetal1", 1540.98, 265.0], ["TopMetal1", 1616.58, 265.0], ["TopMetal1", 1692.18, 265.0], ["TopMetal1", 1767.78, 265.0], ["TopMetal1", 1843.38, 265.0],
  ["TopMetal1", 1918.98, 265.0], ["TopMetal1", 1994.58, 265.0], ["TopMetal1", 2070.18, 265.0], ["TopMetal1", 2145.78, 265.0], ["TopMetal1", 2221.38, 265.0],
  ["TopMetal1", 2296.98, 265.0], ["TopMetal1", 2372.58, 265.0], ["TopMetal1", 2448.18, 265.0], ["TopMetal1", 2523.78, 265.0], ["TopMetal1", 2599.38, 265.0],
  ["TopMetal1", 2674.98, 265.0], ["TopMetal1", 2750.58, 265.0], ["TopMetal1", 2826.18, 265.0], ["TopMetal1", 2901.78, 265.0], ["TopMetal1", 2977.38, 265.0],
  ["TopMetal1", 28.98, 365.0], ["TopMetal1", 104.58, 365.0], ["TopMetal1", 180.18, 365.0], ["TopMetal1", 255.78, 365.0], ["TopMetal1", 331.38, 365.0],
  ["TopMetal1", 406.98, 365.0], ["TopMetal1", 482.58, 365.0], ["TopMetal1", 558.18, 365.0], ["TopMetal1", 633.78, 365.0], ["TopMetal1", 709.38, 365.0],
  ["TopMetal1", 784.98, 365.0], ["TopMetal1", 860.58, 365.0], ["TopMetal1", 936.18, 365.0], ["TopMetal1", 1011.78, 365.0], ["TopMetal1", 1087.38, 365.0],
  ["TopMetal1", 1162.98, 365.0], ["TopMetal1", 1238.58, 365.0], ["TopMetal1", 1314.18, 365.0], ["TopMetal1", 1389.78, 365.0], ["TopMetal1", 1465.38, 365.0],
  ["TopMetal1", 1540.98, 365.0], ["TopMetal1", 1616.58, 365.0], ["TopMetal1", 1692.18, 365.0], ["TopMetal1", 1767.78, 365.0], ["TopMetal1", 1843.38, 365.0],
  ["TopMetal1", 1918.98, 365.0], ["TopMetal1", 1994.58, 365.0], ["TopMetal1", 2070.18, 365.0], ["TopMetal1", 2145.78, 365.0], ["TopMetal1", 2221.38, 365.0],
  ["TopMetal1", 2296.98, 365.0], ["TopMetal1", 2372.58, 365.0], ["TopMetal1", 2448.18, 365.0], ["TopMetal1", 2523.78, 365.0], ["TopMetal1", 2599.38, 365.0],
  ["TopMetal1", 2674.98, 365.0], ["TopMetal1", 2750.58, 365.0], ["TopMetal1", 2826.18, 365.0], ["TopMetal1", 2901.78, 365.0], ["TopMetal1", 2977.38, 365.0],
  ["TopMetal1", 28.98, 465.0], ["TopMetal1", 104.58, 465.0], ["TopMetal1", 180.18, 465.0], ["TopMetal1", 255.78, 465.0], ["TopMetal1", 331.38, 465.0],
  ["TopMetal1", 406.98, 465.0], ["TopMetal1", 482.58, 465.0], ["TopMetal1", 558.18, 465.0], ["TopMetal1", 633.78, 465.0], ["TopMetal1", 709.38, 465.0],
  ["TopMetal1", 784.98, 465.0], ["TopMetal1", 860.58, 465.0], ["TopMetal1", 936.18, 465.0], ["TopMetal1", 1011.78, 465.0], ["TopMetal1", 1087.38, 465.0],
  ["TopMetal1", 1162.98, 465.0], ["TopMetal1", 1238.58, 465.0], ["TopMetal1", 1314.18, 465.0], ["TopMetal1", 1389.78, 465.0], ["TopMetal1", 1465.38, 465.0],
  ["TopMetal1", 1540.98, 465.0], ["TopMetal1", 1616.58, 465.0], ["TopMetal1", 1692.18, 465.0], ["TopMetal1", 1767.78, 465.0], ["TopMetal1", 1843.38, 465.0],
  ["TopMetal1", 1918.98, 465.0], ["TopMetal1", 1994.58, 465.0], ["TopMetal1", 2070.18, 465.0], ["TopMetal1", 2145.78, 465.0], ["TopMetal1", 2221.38, 465.0],
  ["TopMetal1", 2296.98, 465.0], ["TopMetal1", 2372.58, 465.0], ["TopMetal1", 2448.18, 465.0], ["TopMetal1", 2523.78, 465.0], ["TopMetal1", 2599.38, 465.0],
  ["TopMetal1", 2674.98, 465.0], ["TopMetal1", 2750.58, 465.0], ["TopMetal1", 2826.18, 465.0], ["TopMetal1", 2901.78, 465.0], ["TopMetal1", 2977.38, 465.0],
  ["TopMetal1", 28.98, 565.0], ["TopMetal1", 104.58, 565.0], ["TopMetal1", 180.18, 565.0], ["TopMetal1", 255.78, 565.0], ["TopMetal1", 331.38, 565.0],
  ["TopMetal1", 406.98, 565.0], ["TopMetal1", 482.58, 565.0], ["TopMetal1", 558.18, 565.0], ["TopMetal1", 633.78, 565.0], ["TopMetal1", 709.38, 565.0],
  ["TopMetal1", 784.98, 565.0], ["TopMetal1", 860.58, 565.0], ["TopMetal1", 936.18, 565.0], ["TopMetal1", 1011.78, 565.0], ["TopMetal1", 1087.38, 565.0],
  ["TopMetal1", 1162.98, 565.0], ["TopMetal1", 1238.58, 565.0], ["TopMetal1", 1314.18, 565.0], ["TopMetal1", 1389.78, 565.0], ["TopMetal1", 1465.38, 565.0],
  ["TopMetal1", 1540.98, 565.0], ["TopMetal1", 1616.58, 565.0], ["TopMetal1", 1692.18, 565.0], ["TopMetal1", 1767.78, 565.0], ["TopMetal1", 1843.38, 565.0],
  ["TopMetal1", 1918.98, 565.0], ["TopMetal1", 1994.58, 565.0], ["TopMetal1", 2070.18, 565.0], ["TopMetal1", 2145.78, 565.0], ["TopMetal1", 2221.38, 565.0],
  ["TopMetal1", 2296.98, 565.0], ["TopMetal1", 2372.58, 565.0], ["TopMetal1", 2448.18, 565.0], ["TopMetal1", 2523.78, 565.0], ["TopMetal1", 2599.38, 565.0],
  ["TopMetal1", 2674.98, 565.0], ["TopMetal1", 2750.58, 565.0], ["TopMetal1", 2826.18, 565.0], ["TopMetal1", 2901.78, 565.0], ["TopMetal1", 2977.38, 565.0],
  ["TopMetal1", 28.98, 665.0], ["TopMetal1", 104.58, 665.0], ["TopMetal1", 180.18, 665.0], ["TopMetal1", 255.78, 665.0], ["TopMetal1", 331.38, 665.0],
  ["TopMetal1", 406.98, 665.0], ["TopMetal1", 482.58, 665.0], ["TopMetal1", 558.18, 665.0], ["TopMetal1", 633.78, 665.0], ["TopMetal1", 709.38, 665.0],
  ["TopMetal1", 784.98, 665.0], ["TopMetal1", 860.58, 665.0], ["TopMetal1", 936.18, 665.0], ["TopMetal1", 1011.78, 665.0], ["TopMetal1", 1087.38, 665.0],
  ["TopMetal1", 1162.98, 665.0], ["TopMetal1", 1238.58, 665.0], ["TopMetal1", 1314.18, 665.0], ["TopMetal1", 1389.78, 665.0], ["TopMetal1", 1465.38, 665.0],
  ["TopMetal1", 1540.98, 665.0], ["TopMetal1", 1616.58, 665.0], ["TopMetal1", 1692.18, 665.0], ["TopMetal1", 1767.78, 665.0], ["TopMetal1", 1843.38, 665.0],
  ["TopMetal1", 1918.98, 665.0], ["TopMetal1", 1994.58, 665.0], ["TopMetal1", 2070.18, 665.0], ["TopMetal1", 2145.78, 665.0], ["TopMetal1", 2221.38, 665.0],
  ["TopMetal1", 2296.98, 665.0], ["TopMetal1", 2372.58, 665.0], ["TopMetal1", 2448.18, 665.0], ["TopMetal1", 2523.78, 665.0], ["TopMetal1", 2599.38, 665.0],
  ["TopMetal1", 2674.98, 665.0], ["TopMetal1", 2750.58, 665.0], ["TopMetal1", 2826.18, 665.0], ["TopMetal1", 2901.78, 665.0], ["TopMetal1", 2977.38, 665.0],
  ["TopMetal1", 28.98, 765.0], ["TopMetal1", 104.58, 765.0], ["TopMetal1", 180.18, 765.0], ["TopMetal1", 255.78, 765.0], ["TopMetal1", 331.38, 765.0],
  ["TopMetal1", 406.98, 765.0], ["TopMetal1", 482.58, 765.0], ["TopMetal1", 558.18, 765.0], ["TopMetal1", 633.78, 765.0], ["TopMetal1", 709.38, 765.0],
  ["TopMetal1", 784.98, 765.0], ["TopMetal1", 860.58, 765.0], ["TopMetal1", 936.18, 765.0], ["TopMetal1", 1011.78, 765.0], ["TopMetal1", 1087.38, 765.0],
  ["TopMetal1", 1162.98, 765.0], ["TopMetal1", 1238.58, 765.0], ["TopMetal1", 1314.18, 765.0], ["TopMetal1", 1389.78, 765.0], ["TopMetal1", 1465.38, 765.0],
  ["TopMetal1", 1540.98, 765.0], ["TopMetal1", 1616.58, 765.0], ["TopMetal1", 1692.18, 765.0], ["TopMetal1", 1767.78, 765.0], ["TopMetal1", 1843.38, 765.0],
  ["TopMetal1", 1918.98, 765.0], ["TopMetal1", 1994.58, 765.0], ["TopMetal1", 2070.18, 765.0], ["TopMetal1", 2145.78, 765.0], ["TopMetal1", 2221.38, 765.0],
  ["TopMetal1", 2296.98, 765.0], ["TopMetal1", 2372.58, 765.0], ["TopMetal1", 2448.18, 765.0], ["TopMetal1", 2523.78, 765.0], ["TopMetal1", 2599.38, 765.0],
  ["TopMetal1", 2674.98, 765.0], ["TopMetal1", 2750.58, 765.0], ["TopMetal1", 2826.18, 765.0], ["TopMetal1", 2901.78, 765.0], ["TopMetal1", 2977.38, 765.0],
  ["TopMetal1", 28.98, 865.0], ["TopMetal1", 104.58, 865.0], ["TopMetal1", 180.18, 865.0], ["TopMetal1", 255.78, 865.0], ["TopMetal1", 331.38, 865.0],
  ["TopMetal1", 406.98, 865.0], ["TopMetal1", 482.58, 865.0], ["TopMetal1", 558.18, 865.0], ["TopMetal1", 633.78, 865.0], ["TopMetal1", 709.38, 865.0],
  ["TopMetal1", 784.98, 865.0], ["TopMetal1", 860.58, 865.0], ["TopMetal1", 936.18, 865.0], ["TopMetal1", 1011.78, 865.0], ["TopMetal1", 1087.38, 865.0],
  ["TopMetal1", 1162.98, 865.0], ["TopMetal1", 1238.58, 865.0], ["TopMetal1", 1314.18, 865.0], ["TopMetal1", 1389.78, 865.0], ["TopMetal1", 1465.38, 865.0],
  ["TopMetal1", 1540.98, 865.0], ["TopMetal1", 1616.58, 865.0], ["TopMetal1", 1692.18, 865.0], ["TopMetal1", 1767.78, 865.0], ["TopMetal1", 1843.38, 865.0],
  ["TopMetal1", 1918.98, 865.0], ["TopMetal1", 1994.58, 865.0], ["TopMetal1", 2070.18, 865.0], ["TopMetal1", 2145.78, 865.0], ["TopMetal1", 2221.38, 865.0],
  ["TopMetal1", 2296.98, 865.0], ["TopMetal1", 2372.58, 865.0], ["TopMetal1", 2448.18, 865.0], ["TopMetal1", 2523.78, 865.0], ["TopMetal1", 2599.38, 865.0],
  ["TopMetal1", 2674.98, 865.0], ["TopMetal1", 2750.58, 865.0], ["TopMetal1", 2826.18, 865.0], ["TopMetal1", 2901.78, 865.0], ["TopMetal1", 2977.38, 865.0],
  ["TopMetal1", 28.98, 965.0], ["TopMetal1", 104.58, 965.0], ["TopMetal1", 180.18, 965.0], ["TopMetal1", 255.78, 965.0], ["TopMetal1", 331.38, 965.0],
  ["TopMetal1", 406.98, 965.0], ["TopMetal1", 482.58, 965.0], ["TopMetal1", 558.18, 965.0], ["TopMetal1", 633.78, 965.0], ["TopMetal1", 709.38, 965.0],
  ["TopMetal1", 784.98, 965.0], ["TopMetal1", 860.58, 965.0], ["TopMetal1", 936.18, 965.0], ["TopMetal1", 1011.78, 965.0], ["TopMetal1", 1087.38, 965.0],
  ["TopMetal1", 1162.98, 965.0], ["TopMetal1", 1238.58, 965.0], ["TopMetal1", 1314.18, 965.0], ["TopMetal1", 1389.78, 965.0], ["TopMetal1", 1465.38, 965.0],
  ["TopMetal1", 1540.98, 965.0], ["TopMetal1", 1616.58, 965.0], ["TopMetal1", 1692.18, 965.0], ["TopMetal1", 1767.78, 965.0], ["TopMetal1", 1843.38, 965.0],
  ["TopMetal1", 1918.98, 965.0], ["TopMetal1", 1994.58, 965.0], ["TopMetal1", 2070.18, 965.0], ["TopMetal1", 2145.78, 965.0], ["TopMetal1", 2221.38, 965.0],
  ["TopMetal1", 2296.98, 965.0], ["TopMetal1", 2372.58, 965.0], ["TopMetal1", 2448.18, 965.0], ["TopMetal1", 2523.78, 965.0], ["TopMetal1", 2599.38, 965.0],
  ["TopMetal1", 2674.98, 965.0], ["TopMetal1", 2750.58, 965.0], ["TopMetal1", 2826.18, 965.0], ["TopMetal1", 2901.78, 965.0], ["TopMetal1", 2977.38, 965.0],
  ["TopMetal1", 28.98, 1065.0], ["TopMetal1", 104.58, 1065.0], ["TopMetal1", 180.18, 1065.0], ["TopMetal1", 255.78, 1065.0], ["TopMetal1", 331.38, 1065.0],
  ["TopMetal1", 406.98, 1065.0], ["TopMetal1", 482.58, 1065.0], ["TopMetal1", 558.18, 1065.0], ["TopMetal1", 633.78, 1065.0], ["TopMetal1", 709.38, 1065.0],
  ["TopMetal1", 784.98, 1065.0], ["TopMetal1", 860.58, 1065.0], ["TopMetal1", 936.18, 1065.0], ["TopMetal1", 1011.78, 1065.0], ["TopMetal1", 1087.38, 1065.0],
  ["TopMetal1", 1162.98, 1065.0], ["TopMetal1", 1238.58, 1065.0], ["TopMetal1", 1314.18, 1065.0], ["TopMetal1", 1389.78, 1065.0], ["TopMetal1", 1465.38, 1065.0],
  ["TopMetal1", 1540.98, 1065.0], ["TopMetal1", 1616.58, 1065.0], ["TopMetal1", 1692.18, 1065.0], ["TopMetal1", 1767.78, 1065.0], ["TopMetal1", 1843.38, 1065.0],
  ["TopMetal1", 1918.98, 1065.0], ["TopMetal1", 1994.58, 1065.0], ["TopMetal1", 2070.18, 1065.0], ["TopMetal1", 2145.78, 1065.0], ["TopMetal1", 2221.38, 1065.0],
  ["TopMetal1", 2296.98, 1065.0], ["TopMetal1", 2372.58, 1065.0], ["TopMetal1", 2448.18, 1065.0], ["TopMetal1", 2523.78, 1065.0], ["TopMetal1", 2599.38, 1065.0],
  ["TopMetal1", 2674.98, 1065.0], ["TopMetal1", 2750.58, 1065.0], ["TopMetal1", 2826.18, 1065.0], ["TopMetal1", 2901.78, 1065.0], ["TopMetal1", 2977.38, 1065.0],
  ["TopMetal1", 28.98, 1165.0], ["TopMetal1", 104.58, 1165.0], ["TopMetal1", 180.18, 1165.0], ["TopMetal1", 255.78, 1165.0], ["TopMetal1", 331.38, 1165.0],
  ["TopMetal1", 406.98, 1165.0], ["TopMetal1", 482.58, 1165.0], ["TopMetal1", 558.18, 1165.0], ["TopMetal1", 633.78, 1165.0], ["TopMetal1", 709.38, 1165.0],
  ["TopMetal1", 784.98, 1165.0], ["TopMetal1", 860.58, 1165.0], ["TopMetal1", 936.18, 1165.0], ["TopMetal1", 1011.78, 1165.0], ["TopMetal1", 1087.38, 1165.0],
  ["TopMetal1", 1162.98, 1165.0], ["TopMetal1", 1238.58, 1165.0], ["TopMetal1", 1314.18, 1165.0], ["TopMetal1", 1389.78, 1165.0], ["TopMetal1", 1465.38, 1165.0],
  ["TopMetal1", 1540.98, 1165.0], ["TopMetal1", 1616.58, 1165.0], ["TopMetal1", 1692.18, 1165.0], ["TopMetal1", 1767.78, 1165.0], ["TopMetal1", 1843.38, 1165.0],
  ["TopMetal1", 1918.98, 1165.0], ["TopMetal1", 1994.58, 1165.0], ["TopMetal1", 2070.18, 1165.0], ["TopMetal1", 2145.78, 1165.0], ["TopMetal1", 2221.38, 1165.0],
  ["TopMetal1", 2296.98, 1165.0], ["TopMetal1", 2372.58, 1165.0], ["TopMetal1", 2448.18, 1165.0], ["TopMetal1", 2523.78, 1165.0], ["TopMetal1", 2599.38, 1165.0],
  ["TopMetal1", 2674.98, 1165.0], ["TopMetal1", 2750.58, 1165.0], ["TopMetal1", 2826.18, 1165.0], ["TopMetal1", 2901.78, 1165.0], ["TopMetal1", 2977.38, 1165.0],
  ["TopMetal1", 28.98, 1265.0], ["TopMetal1", 104.58, 1265.0], ["TopMetal1", 180.18, 1265.0], ["TopMetal1", 255.78, 1265.0], ["TopMetal1", 331.38, 1265.0],
  ["TopMetal1", 406.98, 1265.0], ["TopMetal1", 482.58, 1265.0], ["TopMetal1", 558.18, 1265.0], ["TopMetal1", 633.78, 1265.0], ["TopMetal1", 709.38, 1265.0],
  ["TopMetal1", 784.98, 1265.0], ["TopMetal1", 860.58, 1265.0], ["TopMetal1", 936.18, 1265.0], ["TopMetal1", 1011.78, 1265.0], ["TopMetal1", 1087.38, 1265.0],
  ["TopMetal1", 1162.98, 1265.0], ["TopMetal1", 1238.58, 1265.0], ["TopMetal1", 1314.18, 1265.0], ["TopMetal1", 1389.78, 1265.0], ["TopMetal1", 1465.38, 1265.0],
  ["TopMetal1", 1540.98, 1265.0], ["TopMetal1", 1616.58, 1265.0], ["TopMetal1", 1692.18, 1265.0], ["TopMetal1", 1767.78, 1265.0], ["TopMetal1", 1843.38, 1265.0],
  ["TopMetal1", 1918.98, 1265.0], ["TopMetal1", 1994.58, 1265.0], ["TopMetal1", 2070.18, 1265.0], ["TopMetal1", 2145.78, 1265.0], ["TopMetal1", 2221.38, 1265.0],
  ["TopMetal1", 2296.98, 1265.0], ["TopMetal1", 2372.58, 1265.0], ["TopMetal1", 2448.18, 1265.0], ["TopMetal1", 2523.78, 1265.0], ["TopMetal1", 2599.38, 1265.0],
  ["TopMetal1", 2674.98, 1265.0], ["TopMetal1", 2750.58, 1265.0], ["TopMetal1", 2826.18, 1265.0], ["TopMetal1", 2901.78, 1265.0], ["TopMetal1", 2977.38, 1265.0],
  ["TopMetal1", 28.98, 1365.0], ["TopMetal1", 104.58, 1365.0], ["TopMetal1", 180.18, 1365.0], ["TopMetal1", 255.78, 1365.0], ["TopMetal1", 331.38, 1365.0],
  ["TopMetal1", 406.98, 1365.0], ["TopMetal1", 482.58, 1365.0], ["TopMetal1", 558.18, 1365.0], ["TopMetal1", 633.78, 1365.0], ["TopMetal1", 709.38, 1365.0],
  ["TopMetal1", 784.98, 1365.0], ["TopMetal1", 860.58, 1365.0], ["TopMetal1", 936.18, 1365.0], ["TopMetal1", 1011.78, 1365.0], ["TopMetal1", 1087.38, 1365.0],
  ["TopMetal1", 1162.98, 1365.0], ["TopMetal1", 1238.58, 1365.0], ["TopMetal1", 1314.18, 1365.0], ["TopMetal1", 1389.78, 1365.0], ["TopMetal1", 1465.38, 1365.0],
  ["TopMetal1", 1540.98, 1365.0], ["TopMetal1", 1616.58, 1365.0], ["TopMetal1", 1692.18, 1365.0], ["TopMetal1", 1767.78, 1365.0], ["TopMetal1", 1843.38, 1365.0],
  ["TopMetal1", 1918.98, 1365.0], ["TopMetal1", 1994.58, 1365.0], ["TopMetal1", 2070.18, 1365.0], ["TopMetal1", 2145.78, 1365.0], ["TopMetal1", 2221.38, 1365.0],
  ["TopMetal1", 2296.98, 1365.0], ["TopMetal1", 2372.58, 1365.0], ["TopMetal1", 2448.18, 1365.0], ["TopMetal1", 2523.78, 1365.0], ["TopMetal1", 2599.38, 1365.0],
  ["TopMetal1", 2674.98, 1365.0], ["TopMetal1", 2750.58, 1365.0], ["TopMetal1", 2826.18, 1365.0], ["TopMetal1", 2901.78, 1365.0], ["TopMetal1", 2977.38, 1365.0],
  ["TopMetal1", 28.98, 1465.0], ["TopMetal1", 104.58, 1465.0], ["TopMetal1", 180.18, 1465.0], ["TopMetal1", 255.78, 1465.0], ["TopMetal1", 331.38, 1465.0],
  ["TopMetal1", 406.98, 1465.0], ["TopMetal1", 482.58, 1465.0], ["TopMetal1", 558.18, 1465.0], ["TopMetal1", 633.78, 1465.0], ["TopMetal1", 709.38, 1465.0],
  ["TopMetal1", 784.98, 1465.0], ["TopMetal1", 860.58, 1465.0], ["TopMetal1", 936.18, 1465.0], ["TopMetal1", 1011.78, 1465.0], ["TopMetal1", 1087.38, 1465.0],
  ["TopMetal1", 1162.98, 1465.0], ["TopMetal1", 1238.58, 1465.0], ["TopMetal1", 1314.18, 1465.0], ["TopMetal1", 1389.78, 1465.0], ["TopMetal1", 1465.38, 1465.0],
  ["TopMetal1", 1540.98, 1465.0], ["TopMetal1", 1616.58, 1465.0], ["TopMetal1", 1692.18, 1465.0], ["TopMetal1", 1767.78, 1465.0], ["TopMetal1", 1843.38, 1465.0],
  ["TopMetal1", 1918.98, 1465.0], ["TopMetal1", 1994.58, 1465.0], ["TopMetal1", 2070.18, 1465.0], ["TopMetal1", 2145.78, 1465.0], ["TopMetal1", 2221.38, 1465.0],
  ["TopMetal1", 2296.98, 1465.0], ["TopMetal1", 2372.58, 1465.0], ["TopMetal1", 2448.18, 1465.0], ["TopMetal1", 2523.78, 1465.0], ["TopMetal1", 2599.38, 1465.0],
  ["TopMetal1", 2674.98, 1465.0], ["TopMetal1", 2750.58, 1465.0], ["TopMetal1", 2826.18, 1465.0], ["TopMetal1", 2901.78, 1465.0], ["TopMetal1", 2977.38, 1465.0],
  ["TopMetal1", 28.98, 1565.0], ["TopMetal1", 104.58, 1565.0], ["TopMetal1", 180.18, 1565.0], ["TopMetal1", 255.78, 1565.0], ["TopMetal1", 331.38, 1565.0],
  ["TopMetal1", 406.98, 1565.0], ["TopMetal1", 482.58, 1565.0], ["TopMetal1", 558.18, 1565.0], ["TopMetal1", 633.78, 1565.0], ["TopMetal1", 709.38, 1565.0],
  ["TopMetal1", 784.98, 1565.0], ["TopMetal1", 860.58, 1565.0], ["TopMetal1", 936.18, 1565.0], ["TopMetal1", 1011.78, 1565.0], ["TopMetal1", 1087.38, 1565.0],
  ["TopMetal1", 1162.98, 1565.0], ["TopMetal1", 1238.58, 1565.0], ["TopMetal1", 1314.18, 1565.0], ["TopMetal1", 1389.78, 1565.0], ["TopMetal1", 1465.38, 1565.0],
  ["TopMetal1", 1540.98, 1565.0], ["TopMetal1", 1616.58, 1565.0], ["TopMetal1", 1692.18, 1565.0], ["TopMetal1", 1767.78, 1565.0], ["TopMetal1", 1843.38, 1565.0],
  ["TopMetal1", 1918.98, 1565.0], ["TopMetal1", 1994.58, 1565.0], ["TopMetal1", 2070.18, 1565.0], ["TopMetal1", 2145.78, 1565.0], ["TopMetal1", 2221.38, 1565.0],
  ["TopMetal1", 2296.98, 1565.0], ["TopMetal1", 2372.58, 1565.0], ["TopMetal1", 2448.18, 1565.0], ["TopMetal1", 2523.78, 1565.0], ["TopMetal1", 2599.38, 1565.0],
  ["TopMetal1", 2674.98, 1565.0], ["TopMetal1", 2750.58, 1565.0], ["TopMetal1", 2826.18, 1565.0], ["TopMetal1", 2901.78, 1565.0], ["TopMetal1", 2977.38, 1565.0],
  ["TopMetal1", 28.98, 1665.0], ["TopMetal1", 104.58, 1665.0], ["TopMetal1", 180.18, 1665.0], ["TopMetal1", 255.78, 1665.0], ["TopMetal1", 331.38, 1665.0],
  ["TopMetal1", 406.98, 1665.0], ["TopMetal1", 482.58, 1665.0], ["TopMetal1", 558.18, 1665.0], ["TopMetal1", 633.78, 1665.0], ["TopMetal1", 709.38, 1665.0],
  ["TopMetal1", 784.98, 1665.0], ["TopMetal1", 860.58, 1665.0], ["TopMetal1", 936.18, 1665.0], ["TopMetal1", 1011.78, 1665.0], ["TopMetal1", 1087.38, 1665.0],
  ["TopMetal1", 1162.98, 1665.0], ["TopMetal1", 1238.58, 1665.0], ["TopMetal1", 1314.18, 1665.0], ["TopMetal1", 1389.78, 1665.0], ["TopMetal1", 1465.38, 1665.0],
  ["TopMetal1", 1540.98, 1665.0], ["TopMetal1", 1616.58, 1665.0], ["TopMetal1", 1692.18, 1665.0], ["TopMetal1", 1767.78, 1665.0], ["TopMetal1", 1843.38, 1665.0],
  ["TopMetal1", 1918.98, 1665.0], ["TopMetal1", 1994.58, 1665.0], ["TopMetal1", 2070.18, 1665.0], ["TopMetal1", 2145.78, 1665.0], ["TopMetal1", 2221.38, 1665.0],
  ["TopMetal1", 2296.98, 1665.0], ["TopMetal1", 2372.58, 1665.0], ["TopMetal1", 2448.18, 1665.0], ["TopMetal1", 2523.78, 1665.0], ["TopMetal1", 2599.38, 1665.0],
  ["TopMetal1", 2674.98, 1665.0], ["TopMetal1", 2750.58, 1665.0], ["TopMetal1", 2826.18, 1665.0], ["TopMetal1", 2901.78, 1665.0], ["TopMetal1", 2977.38, 1665.0],
  ["TopMetal1", 28.98, 1765.0], ["TopMetal1", 104.58, 1765.0], ["TopMetal1", 180.18, 1765.0], ["TopMetal1", 255.78, 1765.0], ["TopMetal1", 331.38, 1765.0],
  ["TopMetal1", 406.98, 1765.0], ["TopMetal1", 482.58, 1765.0], ["TopMetal1", 558.18, 1765.0], ["TopMetal1", 633.78, 1765.0], ["TopMetal1", 709.38, 1765.0],
  ["TopMetal1", 784.98, 1765.0], ["TopMetal1", 860.58, 1765.0], ["TopMetal1", 936.18, 1765.0], ["TopMetal1", 1011.78, 1765.0], ["TopMetal1", 1087.38, 1765.0],
  ["TopMetal1", 1162.98, 1765.0], ["TopMetal1", 1238.58, 1765.0], ["TopMetal1", 1314.18, 1765.0], ["TopMetal1", 1389.78, 1765.0], ["TopMetal1", 1465.38, 1765.0],
  ["TopMetal1", 1540.98, 1765.0], ["TopMetal1", 1616.58, 1765.0], ["TopMetal1", 1692.18, 1765.0], ["TopMetal1", 1767.78, 1765.0], ["TopMetal1", 1843.38, 1765.0],
  ["TopMetal1", 1918.98, 1765.0], ["TopMetal1", 1994.58, 1765.0], ["TopMetal1", 2070.18, 1765.0], ["TopMetal1", 2145.78, 1765.0], ["TopMetal1", 2221.38, 1765.0],
  ["TopMetal1", 2296.98, 1765.0], ["TopMetal1", 2372.58, 1765.0], ["TopMetal1", 2448.18, 1765.0], ["TopMetal1", 2523.78, 1765.0], ["TopMetal1", 2599.38, 1765.0],
  ["TopMetal1", 2674.98, 1765.0], ["TopMetal1", 2750.58, 1765.0], ["TopMetal1", 2826.18, 1765.0], ["TopMetal1", 2901.78, 1765.0], ["TopMetal1", 2977.38, 1765.0],
  ["TopMetal1", 28.98, 1865.0], ["TopMetal1", 104.58, 1865.0], ["TopMetal1", 180.18, 1865.0], ["TopMetal1", 255.78, 1865.0], ["TopMetal1", 331.38, 1865.0],
  ["TopMetal1", 406.98, 1865.0], ["TopMetal1", 482.58, 1865.0], ["TopMetal1", 558.18, 1865.0], ["TopMetal1", 633.78, 1865.0], ["TopMetal1", 709.38, 1865.0],
  ["TopMetal1", 784.98, 1865.0], ["TopMetal1", 860.58, 1865.0], ["TopMetal1", 936.18, 1865.0], ["TopMetal1", 1011.78, 1865.0], ["TopMetal1", 1087.38, 1865.0],
  ["TopMetal1", 1162.98, 1865.0], ["TopMetal1", 1238.58, 1865.0], ["TopMetal1", 1314.18, 1865.0], ["TopMetal1", 1389.78, 1865.0], ["TopMetal1", 1465.38, 1865.0],
  ["TopMetal1", 1540.98, 1865.0], ["TopMetal1", 1616.58, 1865.0], ["TopMetal1", 1692.18, 1865.0], ["TopMetal1", 1767.78, 1865.0], ["TopMetal1", 1843.38, 1865.0],
  ["TopMetal1", 1918.98, 1865.0], ["TopMetal1", 1994.58, 1865.0], ["TopMetal1", 2070.18, 1865.0], ["TopMetal1", 2145.78, 1865.0], ["TopMetal1", 2221.38, 1865.0],
  ["TopMetal1", 2296.98, 1865.0], ["TopMetal1", 2372.58, 1865.0], ["TopMetal1", 2448.18, 1865.0], ["TopMetal1", 2523.78, 1865.0], ["TopMetal1", 2599.38, 1865.0],
  ["TopMetal1", 2674.98, 1865.0], ["TopMetal1", 2750.58, 1865.0], ["TopMetal1", 2826.18, 1865.0], ["TopMetal1", 2901.78, 1865.0], ["TopMetal1", 2977.38, 1865.0],
]
