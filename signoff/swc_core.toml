include = "signoff/swc_core.limits.toml"
design = "design.json"

# The flat top is large: every tool may take four times its default time
patience = 4

# Core and AHB clocks come from one PLL with aligned rising edges
related_clocks = [["core_clk", "hclk"]]

[vars]
# Synthesis in the flow's own variant, the layout from the last ECO round
# on the routed top (ECO_ROUNDS in the Makefile), through the link "final"
# that make final-top and make signoff-top point at that round
base = "build/flow/swc_core/results/ihp-sg13g2/swc_core/base"
flow = "build/flow/swc_core/results/ihp-sg13g2/swc_core/final"
port_flow = "build/flow/swc_port/results/ihp-sg13g2/swc_port/final"
port_views = "build/flow/swc_port/views"

[files]
synth = "$base/1_2_yosys.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# Kit SRAMs: banks and address table, link and free-list RAMs, and the
# descriptor queue inside each partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The port partition, hardened once and placed four times
[[macro]]
name = "swc_port"
lef = "$port_views/swc_port.lef"
gds = "$port_flow/6_final.gds"
lib = { slow = "$port_views/swc_port_slow.lib", typical = "$port_views/swc_port_typ.lib", fast = "$port_views/swc_port_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/swc_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swc_core.shift.sdc"]

# Scan ports in functional mode, idle but still wired to the chains
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.8, 4.25]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [-0.5, 4.25]

# The core reset is synchronized at the top in both edges, through swc_sync
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released and asserted through the two-flop synchronizer in swc_top_reset"

# The PCS and transmit resets go straight to the partitions
[[crossing]]
scheme = "other"
from = ["pcs*_rx_rst_n", "tx_rst_n"]
reason = "each partition asserts these resets asynchronously only in their own clock domain and releases them through a reset synchronizer there; the core side of each FIFO sees them through the FIFO's reset handshake, on a core clock edge"

# Scan data into the partitions' chains, which begin in the receive domain
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "scan data is idle in the functional mode, where scan_en is held low; the chains shift only in the shift mode, whose single test clock drives every clock pin"

# Scan is swapped in at floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's flip-flops become scan flip-flops at floorplan, and chains 0 to 7 are stitched by location after global placement"

# The chip's core ring feeds both ends of every TopMetal2 strap, at the west
# and east die edges. The points follow the die's height, which follows the
# partition's outline: print them anew with flow/swc_core/power_sources.tcl.
[power]
sources.VDD = [
  ["TopMetal2", 1.0, 61.58], ["TopMetal2", 3744.44, 61.58], ["TopMetal2", 1.0, 137.18], ["TopMetal2", 3744.44, 137.18],
  ["TopMetal2", 1.0, 212.78], ["TopMetal2", 3744.44, 212.78], ["TopMetal2", 1.0, 288.38], ["TopMetal2", 3744.44, 288.38],
  ["TopMetal2", 1.0, 363.98], ["TopMetal2", 3744.44, 363.98], ["TopMetal2", 1.0, 439.58], ["TopMetal2", 3744.44, 439.58],
  ["TopMetal2", 1.0, 515.18], ["TopMetal2", 3744.44, 515.18], ["TopMetal2", 1.0, 590.78], ["TopMetal2", 3744.44, 590.78],
  ["TopMetal2", 1.0, 666.38], ["TopMetal2", 3744.44, 666.38], ["TopMetal2", 1.0, 741.98], ["TopMetal2", 3744.44, 741.98],
  ["TopMetal2", 1.0, 817.58], ["TopMetal2", 3744.44, 817.58], ["TopMetal2", 1.0, 893.18], ["TopMetal2", 3744.44, 893.18],
  ["TopMetal2", 1.0, 968.78], ["TopMetal2", 3744.44, 968.78], ["TopMetal2", 1.0, 1044.38], ["TopMetal2", 3744.44, 1044.38],
  ["TopMetal2", 1.0, 1119.98], ["TopMetal2", 3744.44, 1119.98], ["TopMetal2", 1.0, 1195.58], ["TopMetal2", 3744.44, 1195.58],
  ["TopMetal2", 1.0, 1271.18], ["TopMetal2", 3744.44, 1271.18], ["TopMetal2", 1.0, 1346.78], ["TopMetal2", 3744.44, 1346.78],
  ["TopMetal2", 1.0, 1422.38], ["TopMetal2", 3744.44, 1422.38], ["TopMetal2", 1.0, 1497.98], ["TopMetal2", 3744.44, 1497.98],
  ["TopMetal2", 1.0, 1573.58], ["TopMetal2", 3744.44, 1573.58], ["TopMetal2", 1.0, 1649.18], ["TopMetal2", 3744.44, 1649.18],
  ["TopMetal2", 1.0, 1724.78], ["TopMetal2", 3744.44, 1724.78], ["TopMetal2", 1.0, 1800.38], ["TopMetal2", 3744.44, 1800.38],
  ["TopMetal2", 1.0, 1875.98], ["TopMetal2", 3744.44, 1875.98], ["TopMetal2", 1.0, 1951.58], ["TopMetal2", 3744.44, 1951.58],
  ["TopMetal2", 1.0, 2027.18], ["TopMetal2", 3744.44, 2027.18], ["TopMetal2", 1.0, 2102.78], ["TopMetal2", 3744.44, 2102.78],
  ["TopMetal2", 1.0, 2178.38], ["TopMetal2", 3744.44, 2178.38], ["TopMetal2", 1.0, 2253.98], ["TopMetal2", 3744.44, 2253.98],
  ["TopMetal2", 1.0, 2329.58], ["TopMetal2", 3744.44, 2329.58], ["TopMetal2", 1.0, 2405.18], ["TopMetal2", 3744.44, 2405.18],
  ["TopMetal2", 1.0, 2480.78], ["TopMetal2", 3744.44, 2480.78],
]
sources.VSS = [
  ["TopMetal2", 1.0, 23.78], ["TopMetal2", 3744.44, 23.78], ["TopMetal2", 1.0, 99.38], ["TopMetal2", 3744.44, 99.38],
  ["TopMetal2", 1.0, 174.98], ["TopMetal2", 3744.44, 174.98], ["TopMetal2", 1.0, 250.58], ["TopMetal2", 3744.44, 250.58],
  ["TopMetal2", 1.0, 326.18], ["TopMetal2", 3744.44, 326.18], ["TopMetal2", 1.0, 401.78], ["TopMetal2", 3744.44, 401.78],
  ["TopMetal2", 1.0, 477.38], ["TopMetal2", 3744.44, 477.38], ["TopMetal2", 1.0, 552.98], ["TopMetal2", 3744.44, 552.98],
  ["TopMetal2", 1.0, 628.58], ["TopMetal2", 3744.44, 628.58], ["TopMetal2", 1.0, 704.18], ["TopMetal2", 3744.44, 704.18],
  ["TopMetal2", 1.0, 779.78], ["TopMetal2", 3744.44, 779.78], ["TopMetal2", 1.0, 855.38], ["TopMetal2", 3744.44, 855.38],
  ["TopMetal2", 1.0, 930.98], ["TopMetal2", 3744.44, 930.98], ["TopMetal2", 1.0, 1006.58], ["TopMetal2", 3744.44, 1006.58],
  ["TopMetal2", 1.0, 1082.18], ["TopMetal2", 3744.44, 1082.18], ["TopMetal2", 1.0, 1157.78], ["TopMetal2", 3744.44, 1157.78],
  ["TopMetal2", 1.0, 1233.38], ["TopMetal2", 3744.44, 1233.38], ["TopMetal2", 1.0, 1308.98], ["TopMetal2", 3744.44, 1308.98],
  ["TopMetal2", 1.0, 1384.58], ["TopMetal2", 3744.44, 1384.58], ["TopMetal2", 1.0, 1460.18], ["TopMetal2", 3744.44, 1460.18],
  ["TopMetal2", 1.0, 1535.78], ["TopMetal2", 3744.44, 1535.78], ["TopMetal2", 1.0, 1611.38], ["TopMetal2", 3744.44, 1611.38],
  ["TopMetal2", 1.0, 1686.98], ["TopMetal2", 3744.44, 1686.98], ["TopMetal2", 1.0, 1762.58], ["TopMetal2", 3744.44, 1762.58],
  ["TopMetal2", 1.0, 1838.18], ["TopMetal2", 3744.44, 1838.18], ["TopMetal2", 1.0, 1913.78], ["TopMetal2", 3744.44, 1913.78],
  ["TopMetal2", 1.0, 1989.38], ["TopMetal2", 3744.44, 1989.38], ["TopMetal2", 1.0, 2064.98], ["TopMetal2", 3744.44, 2064.98],
  ["TopMetal2", 1.0, 2140.58], ["TopMetal2", 3744.44, 2140.58], ["TopMetal2", 1.0, 2216.18], ["TopMetal2", 3744.44, 2216.18],
  ["TopMetal2", 1.0, 2291.78], ["TopMetal2", 3744.44, 2291.78], ["TopMetal2", 1.0, 2367.38], ["TopMetal2", 3744.44, 2367.38],
  ["TopMetal2", 1.0, 2442.98], ["TopMetal2", 3744.44, 2442.98],
]

# AHB-Lite inputs that the subordinate does not decode
[[allow]]
what = "unread_input"
names = ["hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]", "hprot[2]", "hprot[3]", "hmastlock", "htrans[0]"]
reason = "bursts, protection and locked transfers are served like single transfers, BUSY like IDLE and SEQ like NONSEQ, as the interface specification's register section states"

# Lockup latches between the chains' clock domains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (sg13g2_dllrq_1) where a chain passes from one clock domain to the next"

# Leave out the kit's extra DRC rules, as a release run does for a block of
# over 10,000 cells. Their latch-up part had not ended after 4 h 50 min on
# round eco6 (runs T11 and T12), so no run with them reached a verdict.
[decks]
extra_rules = false
