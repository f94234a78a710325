# Trancoso-TMU, the tables that the 120 MHz and 133 MHz grades share
# equivalence and extraction at 90,000 cells take longer than the default time-outs
patience = 2

[files]
synth = "build/flow/results/ihp-sg13g2/trancoso_tmu/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/trancoso_tmu/eco/6_final.gds"

# macros, with the bench's time-stamping models

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

# The bench takes twelve runs at most, so the case at the top of the arithmetic ranges runs as a bench of
# its own (the same testbench), which coverage and mutants run as well.
[[extra_bench]]
top = "tmu_tb"
files = ["tb/tmu_tb_pkg.sv", "tb/tmu_tb.sv"]
plusargs = ["+test=full_scale"]

# Faults that only full_scale shows. A failing extra bench stops coverage with an error rather than a
# failed item, so each fault is judged by the case's own run.

[[fault]]
patch = "tests/faults/sum_bits.patch"
command = "make full-scale"
says = "full-scale: FAIL"

[[fault]]
patch = "tests/faults/booth_low_digit.patch"
command = "make full-scale"
says = "full-scale: FAIL"

# scan is stitched in the layout

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are added after placement; the RTL drives scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the cfg_clk tree to the clk tree, open while the cfg_clk flop's clock is low"

[[allow]]
what = "constant_output"
names = ["m_rec_tdata[60]", "m_rec_tdata[61]", "m_rec_tdata[62]", "m_rec_tdata[63]", "s_cfg_bresp[0]", "s_cfg_rresp[0]"]
reason = "record bits 63:60 are zero, and the responses are OKAY (0) or SLVERR (2) only, so bit 0 is always 0 (interface, Record and Ports)"

[[allow]]
what = "unread_input"
names = ["s_cfg_awaddr[0]", "s_cfg_awaddr[1]", "s_cfg_araddr[0]", "s_cfg_araddr[1]"]
reason = "registers are 32-bit words and address bits 1:0 are ignored (interface, Registers)"

# resets

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage tmu_reset_sync in each domain"

# power and IR drop

# The chip feeds the TopMetal1 stripes from TopMetal2 straps across them, assumed every 200 um for each
# net (integration notes, Power). The feed points are the crossings, printed by `make power-sources`
# (flow/power_sources.tcl) from the floorplan database.
[power]
mode = "func"
sources.VDD = [
  ["TopMetal1", 61.48, 50.00], ["TopMetal1", 61.48, 250.00], ["TopMetal1", 61.48, 450.00], ["TopMetal1", 61.48, 650.00],
  ["TopMetal1", 61.48, 850.00], ["TopMetal1", 61.48, 1050.00], ["TopMetal1", 61.48, 1250.00], ["TopMetal1", 61.48, 1450.00],
  ["TopMetal1", 137.08, 50.00], ["TopMetal1", 137.08, 250.00], ["TopMetal1", 137.08, 450.00], ["TopMetal1", 137.08, 650.00],
  ["TopMetal1", 137.08, 850.00], ["TopMetal1", 137.08, 1050.00], ["TopMetal1", 137.08, 1250.00], ["TopMetal1", 137.08, 1450.00],
  ["TopMetal1", 212.68, 50.00], ["TopMetal1", 212.68, 250.00], ["TopMetal1", 212.68, 450.00], ["TopMetal1", 212.68, 650.00],
  ["TopMetal1", 212.68, 850.00], ["TopMetal1", 212.68, 1050.00], ["TopMetal1", 212.68, 1250.00], ["TopMetal1", 212.68, 1450.00],
  ["TopMetal1", 288.28, 50.00], ["TopMetal1", 288.28, 250.00], ["TopMetal1", 288.28, 450.00], ["TopMetal1", 288.28, 650.00],
  ["TopMetal1", 288.28, 850.00], ["TopMetal1", 288.28, 1050.00], ["TopMetal1", 288.28, 1250.00], ["TopMetal1", 288.28, 1450.00],
  ["TopMetal1", 363.88, 50.00], ["TopMetal1", 363.88, 250.00], ["TopMetal1", 363.88, 450.00], ["TopMetal1", 363.88, 650.00],
  ["TopMetal1", 363.88, 850.00], ["TopMetal1", 363.88, 1050.00], ["TopMetal1", 363.88, 1250.00], ["TopMetal1", 363.88, 1450.00],
  ["TopMetal1", 439.48, 50.00], ["TopMetal1", 439.48, 250.00], ["TopMetal1", 439.48, 450.00], ["TopMetal1", 439.48, 650.00],
  ["TopMetal1", 439.48, 850.00], ["TopMetal1", 439.48, 1050.00], ["TopMetal1", 439.48, 1250.00], ["TopMetal1", 439.48, 1450.00],
  ["TopMetal1", 515.08, 50.00], ["TopMetal1", 515.08, 250.00], ["TopMetal1", 515.08, 450.00], ["TopMetal1", 515.08, 650.00],
  ["TopMetal1", 515.08, 850.00], ["TopMetal1", 515.08, 1050.00], ["TopMetal1", 515.08, 1250.00], ["TopMetal1", 515.08, 1450.00],
  ["TopMetal1", 590.68, 50.00], ["TopMetal1", 590.68, 250.00], ["TopMetal1", 590.68, 450.00], ["TopMetal1", 590.68, 650.00],
  ["TopMetal1", 590.68, 850.00], ["TopMetal1", 590.68, 1050.00], ["TopMetal1", 590.68, 1250.00], ["TopMetal1", 590.68, 1450.00],
  ["TopMetal1", 666.28, 50.00], ["TopMetal1", 666.28, 250.00], ["TopMetal1", 666.28, 450.00], ["TopMetal1", 666.28, 650.00],
  ["TopMetal1", 666.28, 850.00], ["TopMetal1", 666.28, 1050.00], ["TopMetal1", 666.28, 1250.00], ["TopMetal1", 666.28, 1450.00],
  ["TopMetal1", 741.88, 50.00], ["TopMetal1", 741.88, 250.00], ["TopMetal1", 741.88, 450.00], ["TopMetal1", 741.88, 650.00],
  ["TopMetal1", 741.88, 850.00], ["TopMetal1", 741.88, 1050.00], ["TopMetal1", 741.88, 1250.00], ["TopMetal1", 741.88, 1450.00],
  ["TopMetal1", 817.48, 50.00], ["TopMetal1", 817.48, 250.00], ["TopMetal1", 817.48, 450.00], ["TopMetal1", 817.48, 650.00],
  ["TopMetal1", 817.48, 850.00], ["TopMetal1", 817.48, 1050.00], ["TopMetal1", 817.48, 1250.00], ["TopMetal1", 817.48, 1450.00],
  ["TopMetal1", 893.08, 50.00], ["TopMetal1", 893.08, 250.00], ["TopMetal1", 893.08, 450.00], ["TopMetal1", 893.08, 650.00],
  ["TopMetal1", 893.08, 850.00], ["TopMetal1", 893.08, 1050.00], ["TopMetal1", 893.08, 1250.00], ["TopMetal1", 893.08, 1450.00],
  ["TopMetal1", 968.68, 50.00], ["TopMetal1", 968.68, 250.00], ["TopMetal1", 968.68, 450.00], ["TopMetal1", 968.68, 650.00],
  ["TopMetal1", 968.68, 850.00], ["TopMetal1", 968.68, 1050.00], ["TopMetal1", 968.68, 1250.00], ["TopMetal1", 968.68, 1450.00],
  ["TopMetal1", 1044.28, 50.00], ["TopMetal1", 1044.28, 250.00], ["TopMetal1", 1044.28, 450.00], ["TopMetal1", 1044.28, 650.00],
  ["TopMetal1", 1044.28, 850.00], ["TopMetal1", 1044.28, 1050.00], ["TopMetal1", 1044.28, 1250.00], ["TopMetal1", 1044.28, 1450.00],
  ["TopMetal1", 1119.88, 50.00], ["TopMetal1", 1119.88, 250.00], ["TopMetal1", 1119.88, 450.00], ["TopMetal1", 1119.88, 650.00],
  ["TopMetal1", 1119.88, 850.00], ["TopMetal1", 1119.88, 1050.00], ["TopMetal1", 1119.88, 1250.00], ["TopMetal1", 1119.88, 1450.00],
  ["TopMetal1", 1195.48, 50.00], ["TopMetal1", 1195.48, 250.00], ["TopMetal1", 1195.48, 450.00], ["TopMetal1", 1195.48, 650.00],
  ["TopMetal1", 1195.48, 850.00], ["TopMetal1", 1195.48, 1050.00], ["TopMetal1", 1195.48, 1250.00], ["TopMetal1", 1195.48, 1450.00],
  ["TopMetal1", 1271.08, 50.00], ["TopMetal1", 1271.08, 250.00], ["TopMetal1", 1271.08, 450.00], ["TopMetal1", 1271.08, 650.00],
  ["TopMetal1", 1271.08, 850.00], ["TopMetal1", 1271.08, 1050.00], ["TopMetal1", 1271.08, 1250.00], ["TopMetal1", 1271.08, 1450.00],
  ["TopMetal1", 1346.68, 50.00], ["TopMetal1", 1346.68, 250.00], ["TopMetal1", 1346.68, 450.00], ["TopMetal1", 1346.68, 650.00],
  ["TopMetal1", 1346.68, 850.00], ["TopMetal1", 1346.68, 1050.00], ["TopMetal1", 1346.68, 1250.00], ["TopMetal1", 1346.68, 1450.00],
  ["TopMetal1", 1422.28, 50.00], ["TopMetal1", 1422.28, 250.00], ["TopMetal1", 1422.28, 450.00], ["TopMetal1", 1422.28, 650.00],
  ["TopMetal1", 1422.28, 850.00], ["TopMetal1", 1422.28, 1050.00], ["TopMetal1", 1422.28, 1250.00], ["TopMetal1", 1422.28, 1450.00],
  ["TopMetal1", 1497.88, 50.00], ["TopMetal1", 1497.88, 250.00], ["TopMetal1", 1497.88, 450.00], ["TopMetal1", 1497.88, 650.00],
  ["TopMetal1", 1497.88, 850.00], ["TopMetal1", 1497.88, 1050.00], ["TopMetal1", 1497.88, 1250.00], ["TopMetal1", 1497.88, 1450.00],
  ["TopMetal1", 1573.48, 50.00], ["TopMetal1", 1573.48, 250.00], ["TopMetal1", 1573.48, 450.00], ["TopMetal1", 1573.48, 650.00],
  ["TopMetal1", 1573.48, 850.00], ["TopMetal1", 1573.48, 1050.00], ["TopMetal1", 1573.48, 1250.00], ["TopMetal1", 1573.48, 1450.00],
  ["TopMetal1", 1649.08, 50.00], ["TopMetal1", 1649.08, 250.00], ["TopMetal1", 1649.08, 450.00], ["TopMetal1", 1649.08, 650.00],
  ["TopMetal1", 1649.08, 850.00], ["TopMetal1", 1649.08, 1050.00], ["TopMetal1", 1649.08, 1250.00], ["TopMetal1", 1649.08, 1450.00],
  ["TopMetal1", 1724.68, 50.00], ["TopMetal1", 1724.68, 250.00], ["TopMetal1", 1724.68, 450.00], ["TopMetal1", 1724.68, 650.00],
  ["TopMetal1", 1724.68, 850.00], ["TopMetal1", 1724.68, 1050.00], ["TopMetal1", 1724.68, 1250.00], ["TopMetal1", 1724.68, 1450.00],
  ["TopMetal1", 1800.28, 50.00], ["TopMetal1", 1800.28, 250.00], ["TopMetal1", 1800.28, 450.00], ["TopMetal1", 1800.28, 650.00],
  ["TopMetal1", 1800.28, 850.00], ["TopMetal1", 1800.28, 1050.00], ["TopMetal1", 1800.28, 1250.00], ["TopMetal1", 1800.28, 1450.00],
  ["TopMetal1", 1875.88, 50.00], ["TopMetal1", 1875.88, 250.00], ["TopMetal1", 1875.88, 450.00], ["TopMetal1", 1875.88, 650.00],
  ["TopMetal1", 1875.88, 850.00], ["TopMetal1", 1875.88, 1050.00], ["TopMetal1", 1875.88, 1250.00], ["TopMetal1", 1875.88, 1450.00],
  ["TopMetal1", 1951.48, 50.00], ["TopMetal1", 1951.48, 250.00], ["TopMetal1", 1951.48, 450.00], ["TopMetal1", 1951.48, 650.00],
  ["TopMetal1", 1951.48, 850.00], ["TopMetal1", 1951.48, 1050.00], ["TopMetal1", 1951.48, 1250.00], ["TopMetal1", 1951.48, 1450.00],
  ["TopMetal1", 2027.08, 50.00], ["TopMetal1", 2027.08, 250.00], ["TopMetal1", 2027.08, 450.00], ["TopMetal1", 2027.08, 650.00],
  ["TopMetal1", 2027.08, 850.00], ["TopMetal1", 2027.08, 1050.00], ["TopMetal1", 2027.08, 1250.00], ["TopMetal1", 2027.08, 1450.00],
  ["TopMetal1", 2102.68, 50.00], ["TopMetal1", 2102.68, 250.00], ["TopMetal1", 2102.68, 450.00], ["TopMetal1", 2102.68, 650.00],
  ["TopMetal1", 2102.68, 850.00], ["TopMetal1", 2102.68, 1050.00], ["TopMetal1", 2102.68, 1250.00], ["TopMetal1", 2102.68, 1450.00],
  ["TopMetal1", 2178.28, 50.00], ["TopMetal1", 2178.28, 250.00], ["TopMetal1", 2178.28, 450.00], ["TopMetal1", 2178.28, 650.00],
  ["TopMetal1", 2178.28, 850.00], ["TopMetal1", 2178.28, 1050.00], ["TopMetal1", 2178.28, 1250.00], ["TopMetal1", 2178.28, 1450.00],
  ["TopMetal1", 2253.88, 50.00], ["TopMetal1", 2253.88, 250.00], ["TopMetal1", 2253.88, 450.00], ["TopMetal1", 2253.88, 650.00],
  ["TopMetal1", 2253.88, 850.00], ["TopMetal1", 2253.88, 1050.00], ["TopMetal1", 2253.88, 1250.00], ["TopMetal1", 2253.88, 1450.00],
  ["TopMetal1", 2329.48, 50.00], ["TopMetal1", 2329.48, 250.00], ["TopMetal1", 2329.48, 450.00], ["TopMetal1", 2329.48, 650.00],
  ["TopMetal1", 2329.48, 850.00], ["TopMetal1", 2329.48, 1050.00], ["TopMetal1", 2329.48, 1250.00], ["TopMetal1", 2329.48, 1450.00],
]
sources.VSS = [
  ["TopMetal1", 23.68, 150.00], ["TopMetal1", 23.68, 350.00], ["TopMetal1", 23.68, 550.00], ["TopMetal1", 23.68, 750.00],
  ["TopMetal1", 23.68, 950.00], ["TopMetal1", 23.68, 1150.00], ["TopMetal1", 23.68, 1350.00], ["TopMetal1", 23.68, 1550.00],
  ["TopMetal1", 99.28, 150.00], ["TopMetal1", 99.28, 350.00], ["TopMetal1", 99.28, 550.00], ["TopMetal1", 99.28, 750.00],
  ["TopMetal1", 99.28, 950.00], ["TopMetal1", 99.28, 1150.00], ["TopMetal1", 99.28, 1350.00], ["TopMetal1", 99.28, 1550.00],
  ["TopMetal1", 174.88, 150.00], ["TopMetal1", 174.88, 350.00], ["TopMetal1", 174.88, 550.00], ["TopMetal1", 174.88, 750.00],
  ["TopMetal1", 174.88, 950.00], ["TopMetal1", 174.88, 1150.00], ["TopMetal1", 174.88, 1350.00], ["TopMetal1", 174.88, 1550.00],
  ["TopMetal1", 250.48, 150.00], ["TopMetal1", 250.48, 350.00], ["TopMetal1", 250.48, 550.00], ["TopMetal1", 250.48, 750.00],
  ["TopMetal1", 250.48, 950.00], ["TopMetal1", 250.48, 1150.00], ["TopMetal1", 250.48, 1350.00], ["TopMetal1", 250.48, 1550.00],
  ["TopMetal1", 326.08, 150.00], ["TopMetal1", 326.08, 350.00], ["TopMetal1", 326.08, 550.00], ["TopMetal1", 326.08, 750.00],
  ["TopMetal1", 326.08, 950.00], ["TopMetal1", 326.08, 1150.00], ["TopMetal1", 326.08, 1350.00], ["TopMetal1", 326.08, 1550.00],
  ["TopMetal1", 401.68, 150.00], ["TopMetal1", 401.68, 350.00], ["TopMetal1", 401.68, 550.00], ["TopMetal1", 401.68, 750.00],
  ["TopMetal1", 401.68, 950.00], ["TopMetal1", 401.68, 1150.00], ["TopMetal1", 401.68, 1350.00], ["TopMetal1", 401.68, 1550.00],
  ["TopMetal1", 477.28, 150.00], ["TopMetal1", 477.28, 350.00], ["TopMetal1", 477.28, 550.00], ["TopMetal1", 477.28, 750.00],
  ["TopMetal1", 477.28, 950.00], ["TopMetal1", 477.28, 1150.00], ["TopMetal1", 477.28, 1350.00], ["TopMetal1", 477.28, 1550.00],
  ["TopMetal1", 552.88, 150.00], ["TopMetal1", 552.88, 350.00], ["TopMetal1", 552.88, 550.00], ["TopMetal1", 552.88, 750.00],
  ["TopMetal1", 552.88, 950.00], ["TopMetal1", 552.88, 1150.00], ["TopMetal1", 552.88, 1350.00], ["TopMetal1", 552.88, 1550.00],
  ["TopMetal1", 628.48, 150.00], ["TopMetal1", 628.48, 350.00], ["TopMetal1", 628.48, 550.00], ["TopMetal1", 628.48, 750.00],
  ["TopMetal1", 628.48, 950.00], ["TopMetal1", 628.48, 1150.00], ["TopMetal1", 628.48, 1350.00], ["TopMetal1", 628.48, 1550.00],
  ["TopMetal1", 704.08, 150.00], ["TopMetal1", 704.08, 350.00], ["TopMetal1", 704.08, 550.00], ["TopMetal1", 704.08, 750.00],
  ["TopMetal1", 704.08, 950.00], ["TopMetal1", 704.08, 1150.00], ["TopMetal1", 704.08, 1350.00], ["TopMetal1", 704.08, 1550.00],
  ["TopMetal1", 779.68, 150.00], ["TopMetal1", 779.68, 350.00], ["TopMetal1", 779.68, 550.00], ["TopMetal1", 779.68, 750.00],
  ["TopMetal1", 779.68, 950.00], ["TopMetal1", 779.68, 1150.00], ["TopMetal1", 779.68, 1350.00], ["TopMetal1", 779.68, 1550.00],
  ["TopMetal1", 855.28, 150.00], ["TopMetal1", 855.28, 350.00], ["TopMetal1", 855.28, 550.00], ["TopMetal1", 855.28, 750.00],
  ["TopMetal1", 855.28, 950.00], ["TopMetal1", 855.28, 1150.00], ["TopMetal1", 855.28, 1350.00], ["TopMetal1", 855.28, 1550.00],
  ["TopMetal1", 930.88, 150.00], ["TopMetal1", 930.88, 350.00], ["TopMetal1", 930.88, 550.00], ["TopMetal1", 930.88, 750.00],
  ["TopMetal1", 930.88, 950.00], ["TopMetal1", 930.88, 1150.00], ["TopMetal1", 930.88, 1350.00], ["TopMetal1", 930.88, 1550.00],
  ["TopMetal1", 1006.48, 150.00], ["TopMetal1", 1006.48, 350.00], ["TopMetal1", 1006.48, 550.00], ["TopMetal1", 1006.48, 750.00],
  ["TopMetal1", 1006.48, 950.00], ["TopMetal1", 1006.48, 1150.00], ["TopMetal1", 1006.48, 1350.00], ["TopMetal1", 1006.48, 1550.00],
  ["TopMetal1", 1082.08, 150.00], ["TopMetal1", 1082.08, 350.00], ["TopMetal1", 1082.08, 550.00], ["TopMetal1", 1082.08, 750.00],
  ["TopMetal1", 1082.08, 950.00], ["TopMetal1", 1082.08, 1150.00], ["TopMetal1", 1082.08, 1350.00], ["TopMetal1", 1082.08, 1550.00],
  ["TopMetal1", 1157.68, 150.00], ["TopMetal1", 1157.68, 350.00], ["TopMetal1", 1157.68, 550.00], ["TopMetal1", 1157.68, 750.00],
  ["TopMetal1", 1157.68, 950.00], ["TopMetal1", 1157.68, 1150.00], ["TopMetal1", 1157.68, 1350.00], ["TopMetal1", 1157.68, 1550.00],
  ["TopMetal1", 1233.28, 150.00], ["TopMetal1", 1233.28, 350.00], ["TopMetal1", 1233.28, 550.00], ["TopMetal1", 1233.28, 750.00],
  ["TopMetal1", 1233.28, 950.00], ["TopMetal1", 1233.28, 1150.00], ["TopMetal1", 1233.28, 1350.00], ["TopMetal1", 1233.28, 1550.00],
  ["TopMetal1", 1308.88, 150.00], ["TopMetal1", 1308.88, 350.00], ["TopMetal1", 1308.88, 550.00], ["TopMetal1", 1308.88, 750.00],
  ["TopMetal1", 1308.88, 950.00], ["TopMetal1", 1308.88, 1150.00], ["TopMetal1", 1308.88, 1350.00], ["TopMetal1", 1308.88, 1550.00],
  ["TopMetal1", 1384.48, 150.00], ["TopMetal1", 1384.48, 350.00], ["TopMetal1", 1384.48, 550.00], ["TopMetal1", 1384.48, 750.00],
  ["TopMetal1", 1384.48, 950.00], ["TopMetal1", 1384.48, 1150.00], ["TopMetal1", 1384.48, 1350.00], ["TopMetal1", 1384.48, 1550.00],
  ["TopMetal1", 1460.08, 150.00], ["TopMetal1", 1460.08, 350.00], ["TopMetal1", 1460.08, 550.00], ["TopMetal1", 1460.08, 750.00],
  ["TopMetal1", 1460.08, 950.00], ["TopMetal1", 1460.08, 1150.00], ["TopMetal1", 1460.08, 1350.00], ["TopMetal1", 1460.08, 1550.00],
  ["TopMetal1", 1535.68, 150.00], ["TopMetal1", 1535.68, 350.00], ["TopMetal1", 1535.68, 550.00], ["TopMetal1", 1535.68, 750.00],
  ["TopMetal1", 1535.68, 950.00], ["TopMetal1", 1535.68, 1150.00], ["TopMetal1", 1535.68, 1350.00], ["TopMetal1", 1535.68, 1550.00],
  ["TopMetal1", 1611.28, 150.00], ["TopMetal1", 1611.28, 350.00], ["TopMetal1", 1611.28, 550.00], ["TopMetal1", 1611.28, 750.00],
  ["TopMetal1", 1611.28, 950.00], ["TopMetal1", 1611.28, 1150.00], ["TopMetal1", 1611.28, 1350.00], ["TopMetal1", 1611.28, 1550.00],
  ["TopMetal1", 1686.88, 150.00], ["TopMetal1", 1686.88, 350.00], ["TopMetal1", 1686.88, 550.00], ["TopMetal1", 1686.88, 750.00],
  ["TopMetal1", 1686.88, 950.00], ["TopMetal1", 1686.88, 1150.00], ["TopMetal1", 1686.88, 1350.00], ["TopMetal1", 1686.88, 1550.00],
  ["TopMetal1", 1762.48, 150.00], ["TopMetal1", 1762.48, 350.00], ["TopMetal1", 1762.48, 550.00], ["TopMetal1", 1762.48, 750.00],
  ["TopMetal1", 1762.48, 950.00], ["TopMetal1", 1762.48, 1150.00], ["TopMetal1", 1762.48, 1350.00], ["TopMetal1", 1762.48, 1550.00],
  ["TopMetal1", 1838.08, 150.00], ["TopMetal1", 1838.08, 350.00], ["TopMetal1", 1838.08, 550.00], ["TopMetal1", 1838.08, 750.00],
  ["TopMetal1", 1838.08, 950.00], ["TopMetal1", 1838.08, 1150.00], ["TopMetal1", 1838.08, 1350.00], ["TopMetal1", 1838.08, 1550.00],
  ["TopMetal1", 1913.68, 150.00], ["TopMetal1", 1913.68, 350.00], ["TopMetal1", 1913.68, 550.00], ["TopMetal1", 1913.68, 750.00],
  ["TopMetal1", 1913.68, 950.00], ["TopMetal1", 1913.68, 1150.00], ["TopMetal1", 1913.68, 1350.00], ["TopMetal1", 1913.68, 1550.00],
  ["TopMetal1", 1989.28, 150.00], ["TopMetal1", 1989.28, 350.00], ["TopMetal1", 1989.28, 550.00], ["TopMetal1", 1989.28, 750.00],
  ["TopMetal1", 1989.28, 950.00], ["TopMetal1", 1989.28, 1150.00], ["TopMetal1", 1989.28, 1350.00], ["TopMetal1", 1989.28, 1550.00],
  ["TopMetal1", 2064.88, 150.00], ["TopMetal1", 2064.88, 350.00], ["TopMetal1", 2064.88, 550.00], ["TopMetal1", 2064.88, 750.00],
  ["TopMetal1", 2064.88, 950.00], ["TopMetal1", 2064.88, 1150.00], ["TopMetal1", 2064.88, 1350.00], ["TopMetal1", 2064.88, 1550.00],
  ["TopMetal1", 2140.48, 150.00], ["TopMetal1", 2140.48, 350.00], ["TopMetal1", 2140.48, 550.00], ["TopMetal1", 2140.48, 750.00],
  ["TopMetal1", 2140.48, 950.00], ["TopMetal1", 2140.48, 1150.00], ["TopMetal1", 2140.48, 1350.00], ["TopMetal1", 2140.48, 1550.00],
  ["TopMetal1", 2216.08, 150.00], ["TopMetal1", 2216.08, 350.00], ["TopMetal1", 2216.08, 550.00], ["TopMetal1", 2216.08, 750.00],
  ["TopMetal1", 2216.08, 950.00], ["TopMetal1", 2216.08, 1150.00], ["TopMetal1", 2216.08, 1350.00], ["TopMetal1", 2216.08, 1550.00],
  ["TopMetal1", 2291.68, 150.00], ["TopMetal1", 2291.68, 350.00], ["TopMetal1", 2291.68, 550.00], ["TopMetal1", 2291.68, 750.00],
  ["TopMetal1", 2291.68, 950.00], ["TopMetal1", 2291.68, 1150.00], ["TopMetal1", 2291.68, 1350.00], ["TopMetal1", 2291.68, 1550.00],
  ["TopMetal1", 2367.28, 150.00], ["TopMetal1", 2367.28, 350.00], ["TopMetal1", 2367.28, 550.00], ["TopMetal1", 2367.28, 750.00],
  ["TopMetal1", 2367.28, 950.00], ["TopMetal1", 2367.28, 1150.00], ["TopMetal1", 2367.28, 1350.00], ["TopMetal1", 2367.28, 1550.00],
]
