include = ["signoff/blonde_cfm.limits.toml", "signoff/$variant.toml"]
name = "blonde_cfm-$variant"
patience = 3

# Revision (base, eco1 or eco2) and the base's layout folder, which a run may
# point at a saved copy (-D layout=FOLDER)
[vars]
variant = "base"
layout = "build/flow"

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and are stitched into eight chains after placement"

# Resets and crossings
[[crossing]]
scheme = "other"
from = ["pclk_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, so the tester drives every reset pin straight"

[[crossing]]
scheme = "reset"
from = ["pclk_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin asserts asynchronously and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_xfer.req_reg", "u_xfer.ack_reg", "u_xfer.configured_reg"]
reason = "the update request, its acknowledge and the configured flag are levels of a four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_xfer.copy_*"]
reason = "the transfer copy holds from the request's rise until the acknowledge returns, and through a register reset, which performs no update, and the shadows load only on the synchronized request"

# Reserved register bits
[[allow]]
what = "constant_output"
names = ["cfg_rdata[12]", "cfg_rdata[13]", "cfg_rdata[14]", "cfg_rdata[15]"]
reason = "bits 15 to 12 of every register are reserved and read as zero"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "bits 15 to 12 of every register are reserved, so writes to them are ignored"

# Supply feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps
[power]
# Written by scripts/feed_points.py from build/flow/6_route.odb: TopMetal2 straps 10 um wide, VDD at y = 50 + 100k um, VSS at y = 100 + 100k um
sources.VDD = [
  ["TopMetal1", 30.76, 50.0],
  ["TopMetal1", 90.76, 50.0],
  ["TopMetal1", 150.76, 50.0],
  ["TopMetal1", 210.76, 50.0],
  ["TopMetal1", 270.76, 50.0],
  ["TopMetal1", 330.76, 50.0],
  ["TopMetal1", 390.76, 50.0],
  ["TopMetal1", 450.76, 50.0],
  ["TopMetal1", 510.76, 50.0],
  ["TopMetal1", 570.76, 50.0],
  ["TopMetal1", 630.76, 50.0],
  ["TopMetal1", 690.76, 50.0],
  ["TopMetal1", 750.76, 50.0],
  ["TopMetal1", 810.76, 50.0],
  ["TopMetal1", 870.76, 50.0],
  ["TopMetal1", 930.76, 50.0],
  ["TopMetal1", 990.76, 50.0],
  ["TopMetal1", 1050.76, 50.0],
  ["TopMetal1", 1110.76, 50.0],
  ["TopMetal1", 1170.76, 50.0],
  ["TopMetal1", 1230.76, 50.0],
  ["TopMetal1", 1290.76, 50.0],
  ["TopMetal1", 1350.76, 50.0],
  ["TopMetal1", 1410.76, 50.0],
  ["TopMetal1", 1470.76, 50.0],
  ["TopMetal1", 1530.76, 50.0],
  ["TopMetal1", 1590.76, 50.0],
  ["TopMetal1", 1650.76, 50.0],
  ["TopMetal1", 1710.76, 50.0],
  ["TopMetal1", 1770.76, 50.0],
  ["TopMetal1", 1830.76, 50.0],
  ["TopMetal1", 1890.76, 50.0],
  ["TopMetal1", 1950.76, 50.0],
  ["TopMetal1", 2010.76, 50.0],
  ["TopMetal1", 2070.76, 50.0],
  ["TopMetal1", 2130.76, 50.0],
  ["TopMetal1", 2190.76, 50.0],
  ["TopMetal1", 2250.76, 50.0],
  ["TopMetal1", 2310.76, 50.0],
  ["TopMetal1", 2370.76, 50.0],
  ["TopMetal1", 2430.76, 50.0],
  ["TopMetal1", 30.76, 150.0],
  ["TopMetal1", 90.76, 150.0],
  ["TopMetal1", 150.76, 150.0],
  ["TopMetal1", 210.76, 150.0],
  ["TopMetal1", 270.76, 150.0],
  ["TopMetal1", 330.76, 150.0],
  ["TopMetal1", 390.76, 150.0],
  ["TopMetal1", 450.76, 150.0],
  ["TopMetal1", 510.76, 150.0],
  ["TopMetal1", 570.76, 150.0],
  ["TopMetal1", 630.76, 150.0],
  ["TopMetal1", 690.76, 150.0],
  ["TopMetal1", 750.76, 150.0],
  ["TopMetal1", 810.76, 150.0],
  ["TopMetal1", 870.76, 150.0],
  ["TopMetal1", 930.76, 150.0],
  ["TopMetal1", 990.76, 150.0],
  ["TopMetal1", 1050.76, 150.0],
  ["TopMetal1", 1110.76, 150.0],
  ["TopMetal1", 1170.76, 150.0],
  ["TopMetal1", 1230.76, 150.0],
  ["TopMetal1", 1290.76, 150.0],
  ["TopMetal1", 1350.76, 150.0],
  ["TopMetal1", 1410.76, 150.0],
  ["TopMetal1", 1470.76, 150.0],
  ["TopMetal1", 1530.76, 150.0],
  ["TopMetal1", 1590.76, 150.0],
  ["TopMetal1", 1650.76, 150.0],
  ["TopMetal1", 1710.76, 150.0],
  ["TopMetal1", 1770.76, 150.0],
  ["TopMetal1", 1830.76, 150.0],
  ["TopMetal1", 1890.76, 150.0],
  ["TopMetal1", 1950.76, 150.0],
  ["TopMetal1", 2010.76, 150.0],
  ["TopMetal1", 2070.76, 150.0],
  ["TopMetal1", 2130.76, 150.0],
  ["TopMetal1", 2190.76, 150.0],
  ["TopMetal1", 2250.76, 150.0],
  ["TopMetal1", 2310.76, 150.0],
  ["TopMetal1", 2370.76, 150.0],
  ["TopMetal1", 2430.76, 150.0],
  ["TopMetal1", 30.76, 250.0],
  ["TopMetal1", 90.76, 250.0],
  ["TopMetal1", 150.76, 250.0],
  ["TopMetal1", 210.76, 250.0],
  ["TopMetal1", 270.76, 250.0],
  ["TopMetal1", 330.76, 250.0],
  ["TopMetal1", 390.76, 250.0],
  ["TopMetal1", 450.76, 250.0],
  ["TopMetal1", 510.76, 250.0],
  ["TopMetal1", 570.76, 250.0],
  ["TopMetal1", 630.76, 250.0],
  ["TopMetal1", 690.76, 250.0],
  ["TopMetal1", 750.76, 250.0],
  ["TopMetal1", 810.76, 250.0],
  ["TopMetal1", 870.76, 250.0],
  ["TopMetal1", 930.76, 250.0],
  ["TopMetal1", 990.76, 250.0],
  ["TopMetal1", 1050.76, 250.0],
  ["TopMetal1", 1110.76, 250.0],
  ["TopMetal1", 1170.76, 250.0],
  ["TopMetal1", 1230.76, 250.0],
  ["TopMetal1", 1290.76, 250.0],
  ["TopMetal1", 1350.76, 250.0],
  ["TopMetal1", 1410.76, 250.0],
  ["TopMetal1", 1470.76, 250.0],
  ["TopMetal1", 1530.76, 250.0],
  ["TopMetal1", 1590.76, 250.0],
  ["TopMetal1", 1650.76, 250.0],
  ["TopMetal1", 1710.76, 250.0],
  ["TopMetal1", 1770.76, 250.0],
  ["TopMetal1", 1830.76, 250.0],
  ["TopMetal1", 1890.76, 250.0],
  ["TopMetal1", 1950.76, 250.0],
  ["TopMetal1", 2010.76, 250.0],
  ["TopMetal1", 2070.76, 250.0],
  ["TopMetal1", 2130.76, 250.0],
  ["TopMetal1", 2190.76, 250.0],
  ["TopMetal1", 2250.76, 250.0],
  ["TopMetal1", 2310.76, 250.0],
  ["TopMetal1", 2370.76, 250.0],
  ["TopMetal1", 2430.76, 250.0],
  ["TopMetal1", 30.76, 350.0],
  ["TopMetal1", 90.76, 350.0],
  ["TopMetal1", 150.76, 350.0],
  ["TopMetal1", 210.76, 350.0],
  ["TopMetal1", 270.76, 350.0],
  ["TopMetal1", 330.76, 350.0],
  ["TopMetal1", 390.76, 350.0],
  ["TopMetal1", 450.76, 350.0],
  ["TopMetal1", 510.76, 350.0],
  ["TopMetal1", 570.76, 350.0],
  ["TopMetal1", 630.76, 350.0],
  ["TopMetal1", 690.76, 350.0],
  ["TopMetal1", 750.76, 350.0],
  ["TopMetal1", 810.76, 350.0],
  ["TopMetal1", 870.76, 350.0],
  ["TopMetal1", 930.76, 350.0],
  ["TopMetal1", 990.76, 350.0],
  ["TopMetal1", 1050.76, 350.0],
  ["TopMetal1", 1110.76, 350.0],
  ["TopMetal1", 1170.76, 350.0],
  ["TopMetal1", 1230.76, 350.0],
  ["TopMetal1", 1290.76, 350.0],
  ["TopMetal1", 1350.76, 350.0],
  ["TopMetal1", 1410.76, 350.0],
  ["TopMetal1", 1470.76, 350.0],
  ["TopMetal1", 1530.76, 350.0],
  ["TopMetal1", 1590.76, 350.0],
  ["TopMetal1", 1650.76, 350.0],
  ["TopMetal1", 1710.76, 350.0],
  ["TopMetal1", 1770.76, 350.0],
  ["TopMetal1", 1830.76, 350.0],
  ["TopMetal1", 1890.76, 350.0],
  ["TopMetal1", 1950.76, 350.0],
  ["TopMetal1", 2010.76, 350.0],
  ["TopMetal1", 2070.76, 350.0],
  ["TopMetal1", 2130.76, 350.0],
  ["TopMetal1", 2190.76, 350.0],
  ["TopMetal1", 2250.76, 350.0],
  ["TopMetal1", 2310.76, 350.0],
  ["TopMetal1", 2370.76, 350.0],
  ["TopMetal1", 2430.76, 350.0],
  ["TopMetal1", 30.76, 450.0],
  ["TopMetal1", 90.76, 450.0],
  ["TopMetal1", 150.76, 450.0],
  ["TopMetal1", 210.76, 450.0],
  ["TopMetal1", 270.76, 450.0],
  ["TopMetal1", 330.76, 450.0],
  ["TopMetal1", 390.76, 450.0],
  ["TopMetal1", 450.76, 450.0],
  ["TopMetal1", 510.76, 450.0],
  ["TopMetal1", 570.76, 450.0],
  ["TopMetal1", 630.76, 450.0],
  ["TopMetal1", 690.76, 450.0],
  ["TopMetal1", 750.76, 450.0],
  ["TopMetal1", 810.76, 450.0],
  ["TopMetal1", 870.76, 450.0],
  ["TopMetal1", 930.76, 450.0],
  ["TopMetal1", 990.76, 450.0],
  ["TopMetal1", 1050.76, 450.0],
  ["TopMetal1", 1110.76, 450.0],
  ["TopMetal1", 1170.76, 450.0],
  ["TopMetal1", 1230.76, 450.0],
  ["TopMetal1", 1290.76, 450.0],
  ["TopMetal1", 1350.76, 450.0],
  ["TopMetal1", 1410.76, 450.0],
  ["TopMetal1", 1470.76, 450.0],
  ["TopMetal1", 1530.76, 450.0],
  ["TopMetal1", 1590.76, 450.0],
  ["TopMetal1", 1650.76, 450.0],
  ["TopMetal1", 1710.76, 450.0],
  ["TopMetal1", 1770.76, 450.0],
  ["TopMetal1", 1830.76, 450.0],
  ["TopMetal1", 1890.76, 450.0],
  ["TopMetal1", 1950.76, 450.0],
  ["TopMetal1", 2010.76, 450.0],
  ["TopMetal1", 2070.76, 450.0],
  ["TopMetal1", 2130.76, 450.0],
  ["TopMetal1", 2190.76, 450.0],
  ["TopMetal1", 2250.76, 450.0],
  ["TopMetal1", 2310.76, 450.0],
  ["TopMetal1", 2370.76, 450.0],
  ["TopMetal1", 2430.76, 450.0],
  ["TopMetal1", 30.76, 550.0],
  ["TopMetal1", 90.76, 550.0],
  ["TopMetal1", 150.76, 550.0],
  ["TopMetal1", 210.76, 550.0],
  ["TopMetal1", 270.76, 550.0],
  ["TopMetal1", 330.76, 550.0],
  ["TopMetal1", 390.76, 550.0],
  ["TopMetal1", 450.76, 550.0],
  ["TopMetal1", 510.76, 550.0],
  ["TopMetal1", 570.76, 550.0],
  ["TopMetal1", 630.76, 550.0],
  ["TopMetal1", 690.76, 550.0],
  ["TopMetal1", 750.76, 550.0],
  ["TopMetal1", 810.76, 550.0],
  ["TopMetal1", 870.76, 550.0],
  ["TopMetal1", 930.76, 550.0],
  ["TopMetal1", 990.76, 550.0],
  ["TopMetal1", 1050.76, 550.0],
  ["TopMetal1", 1110.76, 550.0],
  ["TopMetal1", 1170.76, 550.0],
  ["TopMetal1", 1230.76, 550.0],
  ["TopMetal1", 1290.76, 550.0],
  ["TopMetal1", 1350.76, 550.0],
  ["TopMetal1", 1410.76, 550.0],
  ["TopMetal1", 1470.76, 550.0],
  ["TopMetal1", 1530.76, 550.0],
  ["TopMetal1", 1590.76, 550.0],
  ["TopMetal1", 1650.76, 550.0],
  ["TopMetal1", 1710.76, 550.0],
  ["TopMetal1", 1770.76, 550.0],
  ["TopMetal1", 1830.76, 550.0],
  ["TopMetal1", 1890.76, 550.0],
  ["TopMetal1", 1950.76, 550.0],
  ["TopMetal1", 2010.76, 550.0],
  ["TopMetal1", 2070.76, 550.0],
  ["TopMetal1", 2130.76, 550.0],
  ["TopMetal1", 2190.76, 550.0],
  ["TopMetal1", 2250.76, 550.0],
  ["TopMetal1", 2310.76, 550.0],
  ["TopMetal1", 2370.76, 550.0],
  ["TopMetal1", 2430.76, 550.0],
  ["TopMetal1", 30.76, 650.0],
  ["TopMetal1", 90.76, 650.0],
  ["TopMetal1", 150.76, 650.0],
  ["TopMetal1", 210.76, 650.0],
  ["TopMetal1", 270.76, 650.0],
  ["TopMetal1", 330.76, 650.0],
  ["TopMetal1", 390.76, 650.0],
  ["TopMetal1", 450.76, 650.0],
  ["TopMetal1", 510.76, 650.0],
  ["TopMetal1", 570.76, 650.0],
  ["TopMetal1", 630.76, 650.0],
  ["TopMetal1", 690.76, 650.0],
  ["TopMetal1", 750.76, 650.0],
  ["TopMetal1", 810.76, 650.0],
  ["TopMetal1", 870.76, 650.0],
  ["TopMetal1", 930.76, 650.0],
  ["TopMetal1", 990.76, 650.0],
  ["TopMetal1", 1050.76, 650.0],
  ["TopMetal1", 1110.76, 650.0],
  ["TopMetal1", 1170.76, 650.0],
  ["TopMetal1", 1230.76, 650.0],
  ["TopMetal1", 1290.76, 650.0],
  ["TopMetal1", 1350.76, 650.0],
  ["TopMetal1", 1410.76, 650.0],
  ["TopMetal1", 1470.76, 650.0],
  ["TopMetal1", 1530.76, 650.0],
  ["TopMetal1", 1590.76, 650.0],
  ["TopMetal1", 1650.76, 650.0],
  ["TopMetal1", 1710.76, 650.0],
  ["TopMetal1", 1770.76, 650.0],
  ["TopMetal1", 1830.76, 650.0],
  ["TopMetal1", 1890.76, 650.0],
  ["TopMetal1", 1950.76, 650.0],
  ["TopMetal1", 2010.76, 650.0],
  ["TopMetal1", 2070.76, 650.0],
  ["TopMetal1", 2130.76, 650.0],
  ["TopMetal1", 2190.76, 650.0],
  ["TopMetal1", 2250.76, 650.0],
  ["TopMetal1", 2310.76, 650.0],
  ["TopMetal1", 2370.76, 650.0],
  ["TopMetal1", 2430.76, 650.0],
  ["TopMetal1", 30.76, 750.0],
  ["TopMetal1", 90.76, 750.0],
  ["TopMetal1", 150.76, 750.0],
  ["TopMetal1", 210.76, 750.0],
  ["TopMetal1", 270.76, 750.0],
  ["TopMetal1", 330.76, 750.0],
  ["TopMetal1", 390.76, 750.0],
  ["TopMetal1", 450.76, 750.0],
  ["TopMetal1", 510.76, 750.0],
  ["TopMetal1", 570.76, 750.0],
  ["TopMetal1", 630.76, 750.0],
  ["TopMetal1", 690.76, 750.0],
  ["TopMetal1", 750.76, 750.0],
  ["TopMetal1", 810.76, 750.0],
  ["TopMetal1", 870.76, 750.0],
  ["TopMetal1", 930.76, 750.0],
  ["TopMetal1", 990.76, 750.0],
  ["TopMetal1", 1050.76, 750.0],
  ["TopMetal1", 1110.76, 750.0],
  ["TopMetal1", 1170.76, 750.0],
  ["TopMetal1", 1230.76, 750.0],
  ["TopMetal1", 1290.76, 750.0],
  ["TopMetal1", 1350.76, 750.0],
  ["TopMetal1", 1410.76, 750.0],
  ["TopMetal1", 1470.76, 750.0],
  ["TopMetal1", 1530.76, 750.0],
  ["TopMetal1", 1590.76, 750.0],
  ["TopMetal1", 1650.76, 750.0],
  ["TopMetal1", 1710.76, 750.0],
  ["TopMetal1", 1770.76, 750.0],
  ["TopMetal1", 1830.76, 750.0],
  ["TopMetal1", 1890.76, 750.0],
  ["TopMetal1", 1950.76, 750.0],
  ["TopMetal1", 2010.76, 750.0],
  ["TopMetal1", 2070.76, 750.0],
  ["TopMetal1", 2130.76, 750.0],
  ["TopMetal1", 2190.76, 750.0],
  ["TopMetal1", 2250.76, 750.0],
  ["TopMetal1", 2310.76, 750.0],
  ["TopMetal1", 2370.76, 750.0],
  ["TopMetal1", 2430.76, 750.0],
  ["TopMetal1", 30.76, 850.0],
  ["TopMetal1", 90.76, 850.0],
  ["TopMetal1", 150.76, 850.0],
  ["TopMetal1", 210.76, 850.0],
  ["TopMetal1", 270.76, 850.0],
  ["TopMetal1", 330.76, 850.0],
  ["TopMetal1", 390.76, 850.0],
  ["TopMetal1", 450.76, 850.0],
  ["TopMetal1", 510.76, 850.0],
  ["TopMetal1", 570.76, 850.0],
  ["TopMetal1", 630.76, 850.0],
  ["TopMetal1", 690.76, 850.0],
  ["TopMetal1", 750.76, 850.0],
  ["TopMetal1", 810.76, 850.0],
  ["TopMetal1", 870.76, 850.0],
  ["TopMetal1", 930.76, 850.0],
  ["TopMetal1", 990.76, 850.0],
  ["TopMetal1", 1050.76, 850.0],
  ["TopMetal1", 1110.76, 850.0],
  ["TopMetal1", 1170.76, 850.0],
  ["TopMetal1", 1230.76, 850.0],
  ["TopMetal1", 1290.76, 850.0],
  ["TopMetal1", 1350.76, 850.0],
  ["TopMetal1", 1410.76, 850.0],
  ["TopMetal1", 1470.76, 850.0],
  ["TopMetal1", 1530.76, 850.0],
  ["TopMetal1", 1590.76, 850.0],
  ["TopMetal1", 1650.76, 850.0],
  ["TopMetal1", 1710.76, 850.0],
  ["TopMetal1", 1770.76, 850.0],
  ["TopMetal1", 1830.76, 850.0],
  ["TopMetal1", 1890.76, 850.0],
  ["TopMetal1", 1950.76, 850.0],
  ["TopMetal1", 2010.76, 850.0],
  ["TopMetal1", 2070.76, 850.0],
  ["TopMetal1", 2130.76, 850.0],
  ["TopMetal1", 2190.76, 850.0],
  ["TopMetal1", 2250.76, 850.0],
  ["TopMetal1", 2310.76, 850.0],
  ["TopMetal1", 2370.76, 850.0],
  ["TopMetal1", 2430.76, 850.0],
  ["TopMetal1", 30.76, 950.0],
  ["TopMetal1", 90.76, 950.0],
  ["TopMetal1", 150.76, 950.0],
  ["TopMetal1", 210.76, 950.0],
  ["TopMetal1", 270.76, 950.0],
  ["TopMetal1", 330.76, 950.0],
  ["TopMetal1", 390.76, 950.0],
  ["TopMetal1", 450.76, 950.0],
  ["TopMetal1", 510.76, 950.0],
  ["TopMetal1", 570.76, 950.0],
  ["TopMetal1", 630.76, 950.0],
  ["TopMetal1", 690.76, 950.0],
  ["TopMetal1", 750.76, 950.0],
  ["TopMetal1", 810.76, 950.0],
  ["TopMetal1", 870.76, 950.0],
  ["TopMetal1", 930.76, 950.0],
  ["TopMetal1", 990.76, 950.0],
  ["TopMetal1", 1050.76, 950.0],
  ["TopMetal1", 1110.76, 950.0],
  ["TopMetal1", 1170.76, 950.0],
  ["TopMetal1", 1230.76, 950.0],
  ["TopMetal1", 1290.76, 950.0],
  ["TopMetal1", 1350.76, 950.0],
  ["TopMetal1", 1410.76, 950.0],
  ["TopMetal1", 1470.76, 950.0],
  ["TopMetal1", 1530.76, 950.0],
  ["TopMetal1", 1590.76, 950.0],
  ["TopMetal1", 30.76, 1050.0],
  ["TopMetal1", 90.76, 1050.0],
  ["TopMetal1", 150.76, 1050.0],
  ["TopMetal1", 210.76, 1050.0],
  ["TopMetal1", 270.76, 1050.0],
  ["TopMetal1", 330.76, 1050.0],
  ["TopMetal1", 390.76, 1050.0],
  ["TopMetal1", 450.76, 1050.0],
  ["TopMetal1", 510.76, 1050.0],
  ["TopMetal1", 570.76, 1050.0],
  ["TopMetal1", 630.76, 1050.0],
  ["TopMetal1", 690.76, 1050.0],
  ["TopMetal1", 750.76, 1050.0],
  ["TopMetal1", 810.76, 1050.0],
  ["TopMetal1", 870.76, 1050.0],
  ["TopMetal1", 930.76, 1050.0],
  ["TopMetal1", 990.76, 1050.0],
  ["TopMetal1", 1050.76, 1050.0],
  ["TopMetal1", 1110.76, 1050.0],
  ["TopMetal1", 1170.76, 1050.0],
  ["TopMetal1", 1230.76, 1050.0],
  ["TopMetal1", 1290.76, 1050.0],
  ["TopMetal1", 1350.76, 1050.0],
  ["TopMetal1", 1410.76, 1050.0],
  ["TopMetal1", 1470.76, 1050.0],
  ["TopMetal1", 1530.76, 1050.0],
  ["TopMetal1", 1590.76, 1050.0],
  ["TopMetal1", 30.76, 1150.0],
  ["TopMetal1", 90.76, 1150.0],
  ["TopMetal1", 150.76, 1150.0],
  ["TopMetal1", 210.76, 1150.0],
  ["TopMetal1", 270.76, 1150.0],
  ["TopMetal1", 330.76, 1150.0],
  ["TopMetal1", 390.76, 1150.0],
  ["TopMetal1", 450.76, 1150.0],
  ["TopMetal1", 510.76, 1150.0],
  ["TopMetal1", 570.76, 1150.0],
  ["TopMetal1", 630.76, 1150.0],
  ["TopMetal1", 690.76, 1150.0],
  ["TopMetal1", 750.76, 1150.0],
  ["TopMetal1", 810.76, 1150.0],
  ["TopMetal1", 870.76, 1150.0],
  ["TopMetal1", 930.76, 1150.0],
  ["TopMetal1", 990.76, 1150.0],
  ["TopMetal1", 1050.76, 1150.0],
  ["TopMetal1", 1110.76, 1150.0],
  ["TopMetal1", 1170.76, 1150.0],
  ["TopMetal1", 1230.76, 1150.0],
  ["TopMetal1", 1290.76, 1150.0],
  ["TopMetal1", 1350.76, 1150.0],
  ["TopMetal1", 1410.76, 1150.0],
  ["TopMetal1", 1470.76, 1150.0],
  ["TopMetal1", 1530.76, 1150.0],
  ["TopMetal1", 1590.76, 1150.0],
  ["TopMetal1", 30.76, 1250.0],
  ["TopMetal1", 90.76, 1250.0],
  ["TopMetal1", 150.76, 1250.0],
  ["TopMetal1", 210.76, 1250.0],
  ["TopMetal1", 270.76, 1250.0],
  ["TopMetal1", 330.76, 1250.0],
  ["TopMetal1", 390.76, 1250.0],
  ["TopMetal1", 450.76, 1250.0],
  ["TopMetal1", 510.76, 1250.0],
  ["TopMetal1", 570.76, 1250.0],
  ["TopMetal1", 630.76, 1250.0],
  ["TopMetal1", 690.76, 1250.0],
  ["TopMetal1", 750.76, 1250.0],
  ["TopMetal1", 810.76, 1250.0],
  ["TopMetal1", 870.76, 1250.0],
  ["TopMetal1", 930.76, 1250.0],
  ["TopMetal1", 990.76, 1250.0],
  ["TopMetal1", 1050.76, 1250.0],
  ["TopMetal1", 1110.76, 1250.0],
  ["TopMetal1", 1170.76, 1250.0],
  ["TopMetal1", 1230.76, 1250.0],
  ["TopMetal1", 1290.76, 1250.0],
  ["TopMetal1", 1350.76, 1250.0],
  ["TopMetal1", 1410.76, 1250.0],
  ["TopMetal1", 1470.76, 1250.0],
  ["TopMetal1", 1530.76, 1250.0],
  ["TopMetal1", 1590.76, 1250.0],
  ["TopMetal1", 30.76, 1350.0],
  ["TopMetal1", 90.76, 1350.0],
  ["TopMetal1", 150.76, 1350.0],
  ["TopMetal1", 210.76, 1350.0],
  ["TopMetal1", 270.76, 1350.0],
  ["TopMetal1", 330.76, 1350.0],
  ["TopMetal1", 390.76, 1350.0],
  ["TopMetal1", 450.76, 1350.0],
  ["TopMetal1", 510.76, 1350.0],
  ["TopMetal1", 570.76, 1350.0],
  ["TopMetal1", 630.76, 1350.0],
  ["TopMetal1", 690.76, 1350.0],
  ["TopMetal1", 750.76, 1350.0],
  ["TopMetal1", 810.76, 1350.0],
  ["TopMetal1", 870.76, 1350.0],
  ["TopMetal1", 930.76, 1350.0],
  ["TopMetal1", 990.76, 1350.0],
  ["TopMetal1", 1050.76, 1350.0],
  ["TopMetal1", 1110.76, 1350.0],
  ["TopMetal1", 1170.76, 1350.0],
  ["TopMetal1", 1230.76, 1350.0],
  ["TopMetal1", 1290.76, 1350.0],
  ["TopMetal1", 1350.76, 1350.0],
  ["TopMetal1", 1410.76, 1350.0],
  ["TopMetal1", 1470.76, 1350.0],
  ["TopMetal1", 1530.76, 1350.0],
  ["TopMetal1", 1590.76, 1350.0],
  ["TopMetal1", 30.76, 1450.0],
  ["TopMetal1", 90.76, 1450.0],
  ["TopMetal1", 150.76, 1450.0],
  ["TopMetal1", 210.76, 1450.0],
  ["TopMetal1", 270.76, 1450.0],
  ["TopMetal1", 330.76, 1450.0],
  ["TopMetal1", 390.76, 1450.0],
  ["TopMetal1", 450.76, 1450.0],
  ["TopMetal1", 510.76, 1450.0],
  ["TopMetal1", 570.76, 1450.0],
  ["TopMetal1", 630.76, 1450.0],
  ["TopMetal1", 690.76, 1450.0],
  ["TopMetal1", 750.76, 1450.0],
  ["TopMetal1", 810.76, 1450.0],
  ["TopMetal1", 870.76, 1450.0],
  ["TopMetal1", 930.76, 1450.0],
  ["TopMetal1", 990.76, 1450.0],
  ["TopMetal1", 1050.76, 1450.0],
  ["TopMetal1", 1110.76, 1450.0],
  ["TopMetal1", 1170.76, 1450.0],
  ["TopMetal1", 1230.76, 1450.0],
  ["TopMetal1", 1290.76, 1450.0],
  ["TopMetal1", 1350.76, 1450.0],
  ["TopMetal1", 1410.76, 1450.0],
  ["TopMetal1", 1470.76, 1450.0],
  ["TopMetal1", 1530.76, 1450.0],
  ["TopMetal1", 1590.76, 1450.0],
]
sources.VSS = [
  ["TopMetal1", 60.76, 100.0],
  ["TopMetal1", 120.76, 100.0],
  ["TopMetal1", 180.76, 100.0],
  ["TopMetal1", 240.76, 100.0],
  ["TopMetal1", 300.76, 100.0],
  ["TopMetal1", 360.76, 100.0],
  ["TopMetal1", 420.76, 100.0],
  ["TopMetal1", 480.76, 100.0],
  ["TopMetal1", 540.76, 100.0],
  ["TopMetal1", 600.76, 100.0],
  ["TopMetal1", 660.76, 100.0],
  ["TopMetal1", 720.76, 100.0],
  ["TopMetal1", 780.76, 100.0],
  ["TopMetal1", 840.76, 100.0],
  ["TopMetal1", 900.76, 100.0],
  ["TopMetal1", 960.76, 100.0],
  ["TopMetal1", 1020.76, 100.0],
  ["TopMetal1", 1080.76, 100.0],
  ["TopMetal1", 1140.76, 100.0],
  ["TopMetal1", 1200.76, 100.0],
  ["TopMetal1", 1260.76, 100.0],
  ["TopMetal1", 1320.76, 100.0],
  ["TopMetal1", 1380.76, 100.0],
  ["TopMetal1", 1440.76, 100.0],
  ["TopMetal1", 1500.76, 100.0],
  ["TopMetal1", 1560.76, 100.0],
  ["TopMetal1", 1620.76, 100.0],
  ["TopMetal1", 1680.76, 100.0],
  ["TopMetal1", 1740.76, 100.0],
  ["TopMetal1", 1800.76, 100.0],
  ["TopMetal1", 1860.76, 100.0],
  ["TopMetal1", 1920.76, 100.0],
  ["TopMetal1", 1980.76, 100.0],
  ["TopMetal1", 2040.76, 100.0],
  ["TopMetal1", 2100.76, 100.0],
  ["TopMetal1", 2160.76, 100.0],
  ["TopMetal1", 2220.76, 100.0],
  ["TopMetal1", 2280.76, 100.0],
  ["TopMetal1", 2340.76, 100.0],
  ["TopMetal1", 2400.76, 100.0],
  ["TopMetal1", 60.76, 200.0],
  ["TopMetal1", 120.76, 200.0],
  ["TopMetal1", 180.76, 200.0],
  ["TopMetal1", 240.76, 200.0],
  ["TopMetal1", 300.76, 200.0],
  ["TopMetal1", 360.76, 200.0],
  ["TopMetal1", 420.76, 200.0],
  ["TopMetal1", 480.76, 200.0],
  ["TopMetal1", 540.76, 200.0],
  ["TopMetal1", 600.76, 200.0],
  ["TopMetal1", 660.76, 200.0],
  ["TopMetal1", 720.76, 200.0],
  ["TopMetal1", 780.76, 200.0],
  ["TopMetal1", 840.76, 200.0],
  ["TopMetal1", 900.76, 200.0],
  ["TopMetal1", 960.76, 200.0],
  ["TopMetal1", 1020.76, 200.0],
  ["TopMetal1", 1080.76, 200.0],
  ["TopMetal1", 1140.76, 200.0],
  ["TopMetal1", 1200.76, 200.0],
  ["TopMetal1", 1260.76, 200.0],
  ["TopMetal1", 1320.76, 200.0],
  ["TopMetal1", 1380.76, 200.0],
  ["TopMetal1", 1440.76, 200.0],
  ["TopMetal1", 1500.76, 200.0],
  ["TopMetal1", 1560.76, 200.0],
  ["TopMetal1", 1620.76, 200.0],
  ["TopMetal1", 1680.76, 200.0],
  ["TopMetal1", 1740.76, 200.0],
  ["TopMetal1", 1800.76, 200.0],
  ["TopMetal1", 1860.76, 200.0],
  ["TopMetal1", 1920.76, 200.0],
  ["TopMetal1", 1980.76, 200.0],
  ["TopMetal1", 2040.76, 200.0],
  ["TopMetal1", 2100.76, 200.0],
  ["TopMetal1", 2160.76, 200.0],
  ["TopMetal1", 2220.76, 200.0],
  ["TopMetal1", 2280.76, 200.0],
  ["TopMetal1", 2340.76, 200.0],
  ["TopMetal1", 2400.76, 200.0],
  ["TopMetal1", 60.76, 300.0],
  ["TopMetal1", 120.76, 300.0],
  ["TopMetal1", 180.76, 300.0],
  ["TopMetal1", 240.76, 300.0],
  ["TopMetal1", 300.76, 300.0],
  ["TopMetal1", 360.76, 300.0],
  ["TopMetal1", 420.76, 300.0],
  ["TopMetal1", 480.76, 300.0],
  ["TopMetal1", 540.76, 300.0],
  ["TopMetal1", 600.76, 300.0],
  ["TopMetal1", 660.76, 300.0],
  ["TopMetal1", 720.76, 300.0],
  ["TopMetal1", 780.76, 300.0],
  ["TopMetal1", 840.76, 300.0],
  ["TopMetal1", 900.76, 300.0],
  ["TopMetal1", 960.76, 300.0],
  ["TopMetal1", 1020.76, 300.0],
  ["TopMetal1", 1080.76, 300.0],
  ["TopMetal1", 1140.76, 300.0],
  ["TopMetal1", 1200.76, 300.0],
  ["TopMetal1", 1260.76, 300.0],
  ["TopMetal1", 1320.76, 300.0],
  ["TopMetal1", 1380.76, 300.0],
  ["TopMetal1", 1440.76, 300.0],
  ["TopMetal1", 1500.76, 300.0],
  ["TopMetal1", 1560.76, 300.0],
  ["TopMetal1", 1620.76, 300.0],
  ["TopMetal1", 1680.76, 300.0],
  ["TopMetal1", 1740.76, 300.0],
  ["TopMetal1", 1800.76, 300.0],
  ["TopMetal1", 1860.76, 300.0],
  ["TopMetal1", 1920.76, 300.0],
  ["TopMetal1", 1980.76, 300.0],
  ["TopMetal1", 2040.76, 300.0],
  ["TopMetal1", 2100.76, 300.0],
  ["TopMetal1", 2160.76, 300.0],
  ["TopMetal1", 2220.76, 300.0],
  ["TopMetal1", 2280.76, 300.0],
  ["TopMetal1", 2340.76, 300.0],
  ["TopMetal1", 2400.76, 300.0],
  ["TopMetal1", 60.76, 400.0],
  ["TopMetal1", 120.76, 400.0],
  ["TopMetal1", 180.76, 400.0],
  ["TopMetal1", 240.76, 400.0],
  ["TopMetal1", 300.76, 400.0],
  ["TopMetal1", 360.76, 400.0],
  ["TopMetal1", 420.76, 400.0],
  ["TopMetal1", 480.76, 400.0],
  ["TopMetal1", 540.76, 400.0],
  ["TopMetal1", 600.76, 400.0],
  ["TopMetal1", 660.76, 400.0],
  ["TopMetal1", 720.76, 400.0],
  ["TopMetal1", 780.76, 400.0],
  ["TopMetal1", 840.76, 400.0],
  ["TopMetal1", 900.76, 400.0],
  ["TopMetal1", 960.76, 400.0],
  ["TopMetal1", 1020.76, 400.0],
  ["TopMetal1", 1080.76, 400.0],
  ["TopMetal1", 1140.76, 400.0],
  ["TopMetal1", 1200.76, 400.0],
  ["TopMetal1", 1260.76, 400.0],
  ["TopMetal1", 1320.76, 400.0],
  ["TopMetal1", 1380.76, 400.0],
  ["TopMetal1", 1440.76, 400.0],
  ["TopMetal1", 1500.76, 400.0],
  ["TopMetal1", 1560.76, 400.0],
  ["TopMetal1", 1620.76, 400.0],
  ["TopMetal1", 1680.76, 400.0],
  ["TopMetal1", 1740.76, 400.0],
  ["TopMetal1", 1800.76, 400.0],
  ["TopMetal1", 1860.76, 400.0],
  ["TopMetal1", 1920.76, 400.0],
  ["TopMetal1", 1980.76, 400.0],
  ["TopMetal1", 2040.76, 400.0],
  ["TopMetal1", 2100.76, 400.0],
  ["TopMetal1", 2160.76, 400.0],
  ["TopMetal1", 2220.76, 400.0],
  ["TopMetal1", 2280.76, 400.0],
  ["TopMetal1", 2340.76, 400.0],
  ["TopMetal1", 2400.76, 400.0],
  ["TopMetal1", 60.76, 500.0],
  ["TopMetal1", 120.76, 500.0],
  ["TopMetal1", 180.76, 500.0],
  ["TopMetal1", 240.76, 500.0],
  ["TopMetal1", 300.76, 500.0],
  ["TopMetal1", 360.76, 500.0],
  ["TopMetal1", 420.76, 500.0],
  ["TopMetal1", 480.76, 500.0],
  ["TopMetal1", 540.76, 500.0],
  ["TopMetal1", 600.76, 500.0],
  ["TopMetal1", 660.76, 500.0],
  ["TopMetal1", 720.76, 500.0],
  ["TopMetal1", 780.76, 500.0],
  ["TopMetal1", 840.76, 500.0],
  ["TopMetal1", 900.76, 500.0],
  ["TopMetal1", 960.76, 500.0],
  ["TopMetal1", 1020.76, 500.0],
  ["TopMetal1", 1080.76, 500.0],
  ["TopMetal1", 1140.76, 500.0],
  ["TopMetal1", 1200.76, 500.0],
  ["TopMetal1", 1260.76, 500.0],
  ["TopMetal1", 1320.76, 500.0],
  ["TopMetal1", 1380.76, 500.0],
  ["TopMetal1", 1440.76, 500.0],
  ["TopMetal1", 1500.76, 500.0],
  ["TopMetal1", 1560.76, 500.0],
  ["TopMetal1", 1620.76, 500.0],
  ["TopMetal1", 1680.76, 500.0],
  ["TopMetal1", 1740.76, 500.0],
  ["TopMetal1", 1800.76, 500.0],
  ["TopMetal1", 1860.76, 500.0],
  ["TopMetal1", 1920.76, 500.0],
  ["TopMetal1", 1980.76, 500.0],
  ["TopMetal1", 2040.76, 500.0],
  ["TopMetal1", 2100.76, 500.0],
  ["TopMetal1", 2160.76, 500.0],
  ["TopMetal1", 2220.76, 500.0],
  ["TopMetal1", 2280.76, 500.0],
  ["TopMetal1", 2340.76, 500.0],
  ["TopMetal1", 2400.76, 500.0],
  ["TopMetal1", 60.76, 600.0],
  ["TopMetal1", 120.76, 600.0],
  ["TopMetal1", 180.76, 600.0],
  ["TopMetal1", 240.76, 600.0],
  ["TopMetal1", 300.76, 600.0],
  ["TopMetal1", 360.76, 600.0],
  ["TopMetal1", 420.76, 600.0],
  ["TopMetal1", 480.76, 600.0],
  ["TopMetal1", 540.76, 600.0],
  ["TopMetal1", 600.76, 600.0],
  ["TopMetal1", 660.76, 600.0],
  ["TopMetal1", 720.76, 600.0],
  ["TopMetal1", 780.76, 600.0],
  ["TopMetal1", 840.76, 600.0],
  ["TopMetal1", 900.76, 600.0],
  ["TopMetal1", 960.76, 600.0],
  ["TopMetal1", 1020.76, 600.0],
  ["TopMetal1", 1080.76, 600.0],
  ["TopMetal1", 1140.76, 600.0],
  ["TopMetal1", 1200.76, 600.0],
  ["TopMetal1", 1260.76, 600.0],
  ["TopMetal1", 1320.76, 600.0],
  ["TopMetal1", 1380.76, 600.0],
  ["TopMetal1", 1440.76, 600.0],
  ["TopMetal1", 1500.76, 600.0],
  ["TopMetal1", 1560.76, 600.0],
  ["TopMetal1", 1620.76, 600.0],
  ["TopMetal1", 1680.76, 600.0],
  ["TopMetal1", 1740.76, 600.0],
  ["TopMetal1", 1800.76, 600.0],
  ["TopMetal1", 1860.76, 600.0],
  ["TopMetal1", 1920.76, 600.0],
  ["TopMetal1", 1980.76, 600.0],
  ["TopMetal1", 2040.76, 600.0],
  ["TopMetal1", 2100.76, 600.0],
  ["TopMetal1", 2160.76, 600.0],
  ["TopMetal1", 2220.76, 600.0],
  ["TopMetal1", 2280.76, 600.0],
  ["TopMetal1", 2340.76, 600.0],
  ["TopMetal1", 2400.76, 600.0],
  ["TopMetal1", 60.76, 700.0],
  ["TopMetal1", 120.76, 700.0],
  ["TopMetal1", 180.76, 700.0],
  ["TopMetal1", 240.76, 700.0],
  ["TopMetal1", 300.76, 700.0],
  ["TopMetal1", 360.76, 700.0],
  ["TopMetal1", 420.76, 700.0],
  ["TopMetal1", 480.76, 700.0],
  ["TopMetal1", 540.76, 700.0],
  ["TopMetal1", 600.76, 700.0],
  ["TopMetal1", 660.76, 700.0],
  ["TopMetal1", 720.76, 700.0],
  ["TopMetal1", 780.76, 700.0],
  ["TopMetal1", 840.76, 700.0],
  ["TopMetal1", 900.76, 700.0],
  ["TopMetal1", 960.76, 700.0],
  ["TopMetal1", 1020.76, 700.0],
  ["TopMetal1", 1080.76, 700.0],
  ["TopMetal1", 1140.76, 700.0],
  ["TopMetal1", 1200.76, 700.0],
  ["TopMetal1", 1260.76, 700.0],
  ["TopMetal1", 1320.76, 700.0],
  ["TopMetal1", 1380.76, 700.0],
  ["TopMetal1", 1440.76, 700.0],
  ["TopMetal1", 1500.76, 700.0],
  ["TopMetal1", 1560.76, 700.0],
  ["TopMetal1", 1620.76, 700.0],
  ["TopMetal1", 1680.76, 700.0],
  ["TopMetal1", 1740.76, 700.0],
  ["TopMetal1", 1800.76, 700.0],
  ["TopMetal1", 1860.76, 700.0],
  ["TopMetal1", 1920.76, 700.0],
  ["TopMetal1", 1980.76, 700.0],
  ["TopMetal1", 2040.76, 700.0],
  ["TopMetal1", 2100.76, 700.0],
  ["TopMetal1", 2160.76, 700.0],
  ["TopMetal1", 2220.76, 700.0],
  ["TopMetal1", 2280.76, 700.0],
  ["TopMetal1", 2340.76, 700.0],
  ["TopMetal1", 2400.76, 700.0],
  ["TopMetal1", 60.76, 800.0],
  ["TopMetal1", 120.76, 800.0],
  ["TopMetal1", 180.76, 800.0],
  ["TopMetal1", 240.76, 800.0],
  ["TopMetal1", 300.76, 800.0],
  ["TopMetal1", 360.76, 800.0],
  ["TopMetal1", 420.76, 800.0],
  ["TopMetal1", 480.76, 800.0],
  ["TopMetal1", 540.76, 800.0],
  ["TopMetal1", 600.76, 800.0],
  ["TopMetal1", 660.76, 800.0],
  ["TopMetal1", 720.76, 800.0],
  ["TopMetal1", 780.76, 800.0],
  ["TopMetal1", 840.76, 800.0],
  ["TopMetal1", 900.76, 800.0],
  ["TopMetal1", 960.76, 800.0],
  ["TopMetal1", 1020.76, 800.0],
  ["TopMetal1", 1080.76, 800.0],
  ["TopMetal1", 1140.76, 800.0],
  ["TopMetal1", 1200.76, 800.0],
  ["TopMetal1", 1260.76, 800.0],
  ["TopMetal1", 1320.76, 800.0],
  ["TopMetal1", 1380.76, 800.0],
  ["TopMetal1", 1440.76, 800.0],
  ["TopMetal1", 1500.76, 800.0],
  ["TopMetal1", 1560.76, 800.0],
  ["TopMetal1", 1620.76, 800.0],
  ["TopMetal1", 1680.76, 800.0],
  ["TopMetal1", 1740.76, 800.0],
  ["TopMetal1", 1800.76, 800.0],
  ["TopMetal1", 1860.76, 800.0],
  ["TopMetal1", 1920.76, 800.0],
  ["TopMetal1", 1980.76, 800.0],
  ["TopMetal1", 2040.76, 800.0],
  ["TopMetal1", 2100.76, 800.0],
  ["TopMetal1", 2160.76, 800.0],
  ["TopMetal1", 2220.76, 800.0],
  ["TopMetal1", 2280.76, 800.0],
  ["TopMetal1", 2340.76, 800.0],
  ["TopMetal1", 2400.76, 800.0],
  ["TopMetal1", 60.76, 900.0],
  ["TopMetal1", 120.76, 900.0],
  ["TopMetal1", 180.76, 900.0],
  ["TopMetal1", 240.76, 900.0],
  ["TopMetal1", 300.76, 900.0],
  ["TopMetal1", 360.76, 900.0],
  ["TopMetal1", 420.76, 900.0],
  ["TopMetal1", 480.76, 900.0],
  ["TopMetal1", 540.76, 900.0],
  ["TopMetal1", 600.76, 900.0],
  ["TopMetal1", 660.76, 900.0],
  ["TopMetal1", 720.76, 900.0],
  ["TopMetal1", 780.76, 900.0],
  ["TopMetal1", 840.76, 900.0],
  ["TopMetal1", 900.76, 900.0],
  ["TopMetal1", 960.76, 900.0],
  ["TopMetal1", 1020.76, 900.0],
  ["TopMetal1", 1080.76, 900.0],
  ["TopMetal1", 1140.76, 900.0],
  ["TopMetal1", 1200.76, 900.0],
  ["TopMetal1", 1260.76, 900.0],
  ["TopMetal1", 1320.76, 900.0],
  ["TopMetal1", 1380.76, 900.0],
  ["TopMetal1", 1440.76, 900.0],
  ["TopMetal1", 1500.76, 900.0],
  ["TopMetal1", 1560.76, 900.0],
  ["TopMetal1", 1620.76, 900.0],
  ["TopMetal1", 1680.76, 900.0],
  ["TopMetal1", 1740.76, 900.0],
  ["TopMetal1", 1800.76, 900.0],
  ["TopMetal1", 1860.76, 900.0],
  ["TopMetal1", 1920.76, 900.0],
  ["TopMetal1", 1980.76, 900.0],
  ["TopMetal1", 2040.76, 900.0],
  ["TopMetal1", 2100.76, 900.0],
  ["TopMetal1", 2160.76, 900.0],
  ["TopMetal1", 2220.76, 900.0],
  ["TopMetal1", 2280.76, 900.0],
  ["TopMetal1", 2340.76, 900.0],
  ["TopMetal1", 2400.76, 900.0],
  ["TopMetal1", 60.76, 1000.0],
  ["TopMetal1", 120.76, 1000.0],
  ["TopMetal1", 180.76, 1000.0],
  ["TopMetal1", 240.76, 1000.0],
  ["TopMetal1", 300.76, 1000.0],
  ["TopMetal1", 360.76, 1000.0],
  ["TopMetal1", 420.76, 1000.0],
  ["TopMetal1", 480.76, 1000.0],
  ["TopMetal1", 540.76, 1000.0],
  ["TopMetal1", 600.76, 1000.0],
  ["TopMetal1", 660.76, 1000.0],
  ["TopMetal1", 720.76, 1000.0],
  ["TopMetal1", 780.76, 1000.0],
  ["TopMetal1", 840.76, 1000.0],
  ["TopMetal1", 900.76, 1000.0],
  ["TopMetal1", 960.76, 1000.0],
  ["TopMetal1", 1020.76, 1000.0],
  ["TopMetal1", 1080.76, 1000.0],
  ["TopMetal1", 1140.76, 1000.0],
  ["TopMetal1", 1200.76, 1000.0],
  ["TopMetal1", 1260.76, 1000.0],
  ["TopMetal1", 1320.76, 1000.0],
  ["TopMetal1", 1380.76, 1000.0],
  ["TopMetal1", 1440.76, 1000.0],
  ["TopMetal1", 1500.76, 1000.0],
  ["TopMetal1", 1560.76, 1000.0],
  ["TopMetal1", 60.76, 1100.0],
  ["TopMetal1", 120.76, 1100.0],
  ["TopMetal1", 180.76, 1100.0],
  ["TopMetal1", 240.76, 1100.0],
  ["TopMetal1", 300.76, 1100.0],
  ["TopMetal1", 360.76, 1100.0],
  ["TopMetal1", 420.76, 1100.0],
  ["TopMetal1", 480.76, 1100.0],
  ["TopMetal1", 540.76, 1100.0],
  ["TopMetal1", 600.76, 1100.0],
  ["TopMetal1", 660.76, 1100.0],
  ["TopMetal1", 720.76, 1100.0],
  ["TopMetal1", 780.76, 1100.0],
  ["TopMetal1", 840.76, 1100.0],
  ["TopMetal1", 900.76, 1100.0],
  ["TopMetal1", 960.76, 1100.0],
  ["TopMetal1", 1020.76, 1100.0],
  ["TopMetal1", 1080.76, 1100.0],
  ["TopMetal1", 1140.76, 1100.0],
  ["TopMetal1", 1200.76, 1100.0],
  ["TopMetal1", 1260.76, 1100.0],
  ["TopMetal1", 1320.76, 1100.0],
  ["TopMetal1", 1380.76, 1100.0],
  ["TopMetal1", 1440.76, 1100.0],
  ["TopMetal1", 1500.76, 1100.0],
  ["TopMetal1", 1560.76, 1100.0],
  ["TopMetal1", 60.76, 1200.0],
  ["TopMetal1", 120.76, 1200.0],
  ["TopMetal1", 180.76, 1200.0],
  ["TopMetal1", 240.76, 1200.0],
  ["TopMetal1", 300.76, 1200.0],
  ["TopMetal1", 360.76, 1200.0],
  ["TopMetal1", 420.76, 1200.0],
  ["TopMetal1", 480.76, 1200.0],
  ["TopMetal1", 540.76, 1200.0],
  ["TopMetal1", 600.76, 1200.0],
  ["TopMetal1", 660.76, 1200.0],
  ["TopMetal1", 720.76, 1200.0],
  ["TopMetal1", 780.76, 1200.0],
  ["TopMetal1", 840.76, 1200.0],
  ["TopMetal1", 900.76, 1200.0],
  ["TopMetal1", 960.76, 1200.0],
  ["TopMetal1", 1020.76, 1200.0],
  ["TopMetal1", 1080.76, 1200.0],
  ["TopMetal1", 1140.76, 1200.0],
  ["TopMetal1", 1200.76, 1200.0],
  ["TopMetal1", 1260.76, 1200.0],
  ["TopMetal1", 1320.76, 1200.0],
  ["TopMetal1", 1380.76, 1200.0],
  ["TopMetal1", 1440.76, 1200.0],
  ["TopMetal1", 1500.76, 1200.0],
  ["TopMetal1", 1560.76, 1200.0],
  ["TopMetal1", 60.76, 1300.0],
  ["TopMetal1", 120.76, 1300.0],
  ["TopMetal1", 180.76, 1300.0],
  ["TopMetal1", 240.76, 1300.0],
  ["TopMetal1", 300.76, 1300.0],
  ["TopMetal1", 360.76, 1300.0],
  ["TopMetal1", 420.76, 1300.0],
  ["TopMetal1", 480.76, 1300.0],
  ["TopMetal1", 540.76, 1300.0],
  ["TopMetal1", 600.76, 1300.0],
  ["TopMetal1", 660.76, 1300.0],
  ["TopMetal1", 720.76, 1300.0],
  ["TopMetal1", 780.76, 1300.0],
  ["TopMetal1", 840.76, 1300.0],
  ["TopMetal1", 900.76, 1300.0],
  ["TopMetal1", 960.76, 1300.0],
  ["TopMetal1", 1020.76, 1300.0],
  ["TopMetal1", 1080.76, 1300.0],
  ["TopMetal1", 1140.76, 1300.0],
  ["TopMetal1", 1200.76, 1300.0],
  ["TopMetal1", 1260.76, 1300.0],
  ["TopMetal1", 1320.76, 1300.0],
  ["TopMetal1", 1380.76, 1300.0],
  ["TopMetal1", 1440.76, 1300.0],
  ["TopMetal1", 1500.76, 1300.0],
  ["TopMetal1", 1560.76, 1300.0],
  ["TopMetal1", 60.76, 1400.0],
  ["TopMetal1", 120.76, 1400.0],
  ["TopMetal1", 180.76, 1400.0],
  ["TopMetal1", 240.76, 1400.0],
  ["TopMetal1", 300.76, 1400.0],
  ["TopMetal1", 360.76, 1400.0],
  ["TopMetal1", 420.76, 1400.0],
  ["TopMetal1", 480.76, 1400.0],
  ["TopMetal1", 540.76, 1400.0],
  ["TopMetal1", 600.76, 1400.0],
  ["TopMetal1", 660.76, 1400.0],
  ["TopMetal1", 720.76, 1400.0],
  ["TopMetal1", 780.76, 1400.0],
  ["TopMetal1", 840.76, 1400.0],
  ["TopMetal1", 900.76, 1400.0],
  ["TopMetal1", 960.76, 1400.0],
  ["TopMetal1", 1020.76, 1400.0],
  ["TopMetal1", 1080.76, 1400.0],
  ["TopMetal1", 1140.76, 1400.0],
  ["TopMetal1", 1200.76, 1400.0],
  ["TopMetal1", 1260.76, 1400.0],
  ["TopMetal1", 1320.76, 1400.0],
  ["TopMetal1", 1380.76, 1400.0],
  ["TopMetal1", 1440.76, 1400.0],
  ["TopMetal1", 1500.76, 1400.0],
  ["TopMetal1", 1560.76, 1400.0],
  ["TopMetal1", 60.76, 1500.0],
  ["TopMetal1", 120.76, 1500.0],
  ["TopMetal1", 180.76, 1500.0],
  ["TopMetal1", 240.76, 1500.0],
  ["TopMetal1", 300.76, 1500.0],
  ["TopMetal1", 360.76, 1500.0],
  ["TopMetal1", 420.76, 1500.0],
  ["TopMetal1", 480.76, 1500.0],
  ["TopMetal1", 540.76, 1500.0],
  ["TopMetal1", 600.76, 1500.0],
  ["TopMetal1", 660.76, 1500.0],
  ["TopMetal1", 720.76, 1500.0],
  ["TopMetal1", 780.76, 1500.0],
  ["TopMetal1", 840.76, 1500.0],
  ["TopMetal1", 900.76, 1500.0],
  ["TopMetal1", 960.76, 1500.0],
  ["TopMetal1", 1020.76, 1500.0],
  ["TopMetal1", 1080.76, 1500.0],
  ["TopMetal1", 1140.76, 1500.0],
  ["TopMetal1", 1200.76, 1500.0],
  ["TopMetal1", 1260.76, 1500.0],
  ["TopMetal1", 1320.76, 1500.0],
  ["TopMetal1", 1380.76, 1500.0],
  ["TopMetal1", 1440.76, 1500.0],
  ["TopMetal1", 1500.76, 1500.0],
  ["TopMetal1", 1560.76, 1500.0],
]
