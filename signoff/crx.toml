include = "signoff/crx.limits.toml"
design = "design.json"

# clk_bus comes from the same PLL as clk_dsp, with its rising edges aligned
related_clocks = [["clk_dsp", "clk_bus"]]

# flow variant, base unless make names another
[vars]
variant = "base"

[files]
synth = "build/flow/results/sky130hd/crx/$variant/1_2_yosys.v"
odb = "build/flow/results/sky130hd/crx/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/crx/$variant/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/crx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crx_shift.sdc"]

# ports outside the specification's budgets
[[timing.port]]
name = "rst_*"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "pm_*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# SRAMs, with the run-time LEF that gives each input an antenna gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# host bus (doc/interface.rst, Registers): every access is one aligned 32-bit
# word, so the two low address bits and the byte strobes are not read, and
# every response is OKAY
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "AXI4-Lite responses are always OKAY; unmapped addresses read as zero and ignore writes"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wstrb[0]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every access is one aligned 32-bit word: the two low address bits and the byte strobes are ignored"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit the slew on their address and mask pins to 0.04 ns, which no kit cell meets at the slow corner, so these pins are held to the SDC's maximum transition"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout, and both test controls are low in operation"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_rx_n"]
to = ["u_clkrst.u_rx_reset.stage1"]
reason = "the front-end reset reaches clk_dsp through a two-stage synchronizer and acts there as a synchronous clear"

[[crossing]]
scheme = "synchroniser"
from = ["rst_dsp_n"]
to = ["u_clkrst.u_rst_dsp_bus.stage1"]
reason = "the clk_dsp reset reaches clk_bus as a level through a two-stage synchronizer, which masks the done toggle's return to zero without clearing any clk_bus register"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_bus_n", "rst_rx_n", "rst_slp_n"]
reason = "each reset asserts asynchronously and is released through a two-stage synchronizer on the clock of the domain it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_gray", "u_rx_fifo.rd_gray", "u_rx_fifo.wr_bin[3]"]
reason = "sample FIFO pointers in Gray code, write to read and read to write. The top bit of a Gray pointer equals that of its binary count, and synthesis keeps the write side's as wr_bin[3]"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.entry"]
reason = "a FIFO word is read only after the synchronized write pointer shows it written"

[[crossing]]
scheme = "synchroniser"
from = ["pm_stop_req", "pm_wake_req"]
reason = "four-phase requests from the power manager, taken on the free-running clk_dsp"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.wake_req", "u_wake_timer.wake_ack", "u_wake_timer.armed", "u_wake_timer.alarm"]
reason = "wake timer request from clk_bus to clk_slp, and its acknowledge, armed state and alarm back to clk_bus"

[[crossing]]
scheme = "qualified"
from = ["u_regs.wake_count", "u_regs.wake_arm"]
reason = "timer settings are held in clk_bus while the request is pending and loaded on the synchronized request"

# power
[power]
mode = "func"
workload = "test=workload"
# feed points at the ends of the met5 straps on the outer edges of the L: the
# west edge (x = 0, every strap) and the east edge of the south leg
# (x = 2534, straps below y = 1267). Straps are 1.6 um wide at a 27.2 um pitch,
# VDD from y = 38.08 um and VSS from y = 24.48 um, as the power grid script
# draws them; the points sit 0.8 um inside the die edge.
sources.VDD = [
  ["met5", 0.8, 38.08], ["met5", 0.8, 65.28], ["met5", 0.8, 92.48], ["met5", 0.8, 119.68],
  ["met5", 0.8, 146.88], ["met5", 0.8, 174.08], ["met5", 0.8, 201.28], ["met5", 0.8, 228.48],
  ["met5", 0.8, 255.68], ["met5", 0.8, 282.88], ["met5", 0.8, 310.08], ["met5", 0.8, 337.28],
  ["met5", 0.8, 364.48], ["met5", 0.8, 391.68], ["met5", 0.8, 418.88], ["met5", 0.8, 446.08],
  ["met5", 0.8, 473.28], ["met5", 0.8, 500.48], ["met5", 0.8, 527.68], ["met5", 0.8, 554.88],
  ["met5", 0.8, 582.08], ["met5", 0.8, 609.28], ["met5", 0.8, 636.48], ["met5", 0.8, 663.68],
  ["met5", 0.8, 690.88], ["met5", 0.8, 718.08], ["met5", 0.8, 745.28], ["met5", 0.8, 772.48],
  ["met5", 0.8, 799.68], ["met5", 0.8, 826.88], ["met5", 0.8, 854.08], ["met5", 0.8, 881.28],
  ["met5", 0.8, 908.48], ["met5", 0.8, 935.68], ["met5", 0.8, 962.88], ["met5", 0.8, 990.08],
  ["met5", 0.8, 1017.28], ["met5", 0.8, 1044.48], ["met5", 0.8, 1071.68], ["met5", 0.8, 1098.88],
  ["met5", 0.8, 1126.08], ["met5", 0.8, 1153.28], ["met5", 0.8, 1180.48], ["met5", 0.8, 1207.68],
  ["met5", 0.8, 1234.88], ["met5", 0.8, 1262.08], ["met5", 0.8, 1289.28], ["met5", 0.8, 1316.48],
  ["met5", 0.8, 1343.68], ["met5", 0.8, 1370.88], ["met5", 0.8, 1398.08], ["met5", 0.8, 1425.28],
  ["met5", 0.8, 1452.48], ["met5", 0.8, 1479.68], ["met5", 0.8, 1506.88], ["met5", 0.8, 1534.08],
  ["met5", 0.8, 1561.28], ["met5", 0.8, 1588.48], ["met5", 0.8, 1615.68], ["met5", 0.8, 1642.88],
  ["met5", 0.8, 1670.08], ["met5", 0.8, 1697.28], ["met5", 0.8, 1724.48], ["met5", 0.8, 1751.68],
  ["met5", 0.8, 1778.88], ["met5", 0.8, 1806.08], ["met5", 0.8, 1833.28], ["met5", 0.8, 1860.48],
  ["met5", 0.8, 1887.68], ["met5", 0.8, 1914.88], ["met5", 0.8, 1942.08], ["met5", 0.8, 1969.28],
  ["met5", 0.8, 1996.48], ["met5", 0.8, 2023.68], ["met5", 0.8, 2050.88], ["met5", 0.8, 2078.08],
  ["met5", 0.8, 2105.28], ["met5", 0.8, 2132.48], ["met5", 0.8, 2159.68], ["met5", 0.8, 2186.88],
  ["met5", 0.8, 2214.08], ["met5", 0.8, 2241.28], ["met5", 0.8, 2268.48], ["met5", 0.8, 2295.68],
  ["met5", 0.8, 2322.88], ["met5", 0.8, 2350.08], ["met5", 0.8, 2377.28], ["met5", 0.8, 2404.48],
  ["met5", 0.8, 2431.68], ["met5", 0.8, 2458.88], ["met5", 0.8, 2486.08], ["met5", 0.8, 2513.28],
  ["met5", 2533.2, 38.08], ["met5", 2533.2, 65.28], ["met5", 2533.2, 92.48], ["met5", 2533.2, 119.68],
  ["met5", 2533.2, 146.88], ["met5", 2533.2, 174.08], ["met5", 2533.2, 201.28], ["met5", 2533.2, 228.48],
  ["met5", 2533.2, 255.68], ["met5", 2533.2, 282.88], ["met5", 2533.2, 310.08], ["met5", 2533.2, 337.28],
  ["met5", 2533.2, 364.48], ["met5", 2533.2, 391.68], ["met5", 2533.2, 418.88], ["met5", 2533.2, 446.08],
  ["met5", 2533.2, 473.28], ["met5", 2533.2, 500.48], ["met5", 2533.2, 527.68], ["met5", 2533.2, 554.88],
  ["met5", 2533.2, 582.08], ["met5", 2533.2, 609.28], ["met5", 2533.2, 636.48], ["met5", 2533.2, 663.68],
  ["met5", 2533.2, 690.88], ["met5", 2533.2, 718.08], ["met5", 2533.2, 745.28], ["met5", 2533.2, 772.48],
  ["met5", 2533.2, 799.68], ["met5", 2533.2, 826.88], ["met5", 2533.2, 854.08], ["met5", 2533.2, 881.28],
  ["met5", 2533.2, 908.48], ["met5", 2533.2, 935.68], ["met5", 2533.2, 962.88], ["met5", 2533.2, 990.08],
  ["met5", 2533.2, 1017.28], ["met5", 2533.2, 1044.48], ["met5", 2533.2, 1071.68], ["met5", 2533.2, 1098.88],
  ["met5", 2533.2, 1126.08], ["met5", 2533.2, 1153.28], ["met5", 2533.2, 1180.48], ["met5", 2533.2, 1207.68],
  ["met5", 2533.2, 1234.88], ["met5", 2533.2, 1262.08],
]
sources.VSS = [
  ["met5", 0.8, 24.48], ["met5", 0.8, 51.68], ["met5", 0.8, 78.88], ["met5", 0.8, 106.08],
  ["met5", 0.8, 133.28], ["met5", 0.8, 160.48], ["met5", 0.8, 187.68], ["met5", 0.8, 214.88],
  ["met5", 0.8, 242.08], ["met5", 0.8, 269.28], ["met5", 0.8, 296.48], ["met5", 0.8, 323.68],
  ["met5", 0.8, 350.88], ["met5", 0.8, 378.08], ["met5", 0.8, 405.28], ["met5", 0.8, 432.48],
  ["met5", 0.8, 459.68], ["met5", 0.8, 486.88], ["met5", 0.8, 514.08], ["met5", 0.8, 541.28],
  ["met5", 0.8, 568.48], ["met5", 0.8, 595.68], ["met5", 0.8, 622.88], ["met5", 0.8, 650.08],
  ["met5", 0.8, 677.28], ["met5", 0.8, 704.48], ["met5", 0.8, 731.68], ["met5", 0.8, 758.88],
  ["met5", 0.8, 786.08], ["met5", 0.8, 813.28], ["met5", 0.8, 840.48], ["met5", 0.8, 867.68],
  ["met5", 0.8, 894.88], ["met5", 0.8, 922.08], ["met5", 0.8, 949.28], ["met5", 0.8, 976.48],
  ["met5", 0.8, 1003.68], ["met5", 0.8, 1030.88], ["met5", 0.8, 1058.08], ["met5", 0.8, 1085.28],
  ["met5", 0.8, 1112.48], ["met5", 0.8, 1139.68], ["met5", 0.8, 1166.88], ["met5", 0.8, 1194.08],
  ["met5", 0.8, 1221.28], ["met5", 0.8, 1248.48], ["met5", 0.8, 1275.68], ["met5", 0.8, 1302.88],
  ["met5", 0.8, 1330.08], ["met5", 0.8, 1357.28], ["met5", 0.8, 1384.48], ["met5", 0.8, 1411.68],
  ["met5", 0.8, 1438.88], ["met5", 0.8, 1466.08], ["met5", 0.8, 1493.28], ["met5", 0.8, 1520.48],
  ["met5", 0.8, 1547.68], ["met5", 0.8, 1574.88], ["met5", 0.8, 1602.08], ["met5", 0.8, 1629.28],
  ["met5", 0.8, 1656.48], ["met5", 0.8, 1683.68], ["met5", 0.8, 1710.88], ["met5", 0.8, 1738.08],
  ["met5", 0.8, 1765.28], ["met5", 0.8, 1792.48], ["met5", 0.8, 1819.68], ["met5", 0.8, 1846.88],
  ["met5", 0.8, 1874.08], ["met5", 0.8, 1901.28], ["met5", 0.8, 1928.48], ["met5", 0.8, 1955.68],
  ["met5", 0.8, 1982.88], ["met5", 0.8, 2010.08], ["met5", 0.8, 2037.28], ["met5", 0.8, 2064.48],
  ["met5", 0.8, 2091.68], ["met5", 0.8, 2118.88], ["met5", 0.8, 2146.08], ["met5", 0.8, 2173.28],
  ["met5", 0.8, 2200.48], ["met5", 0.8, 2227.68], ["met5", 0.8, 2254.88], ["met5", 0.8, 2282.08],
  ["met5", 0.8, 2309.28], ["met5", 0.8, 2336.48], ["met5", 0.8, 2363.68], ["met5", 0.8, 2390.88],
  ["met5", 0.8, 2418.08], ["met5", 0.8, 2445.28], ["met5", 0.8, 2472.48], ["met5", 0.8, 2499.68],
  ["met5", 2533.2, 24.48], ["met5", 2533.2, 51.68], ["met5", 2533.2, 78.88], ["met5", 2533.2, 106.08],
  ["met5", 2533.2, 133.28], ["met5", 2533.2, 160.48], ["met5", 2533.2, 187.68], ["met5", 2533.2, 214.88],
  ["met5", 2533.2, 242.08], ["met5", 2533.2, 269.28], ["met5", 2533.2, 296.48], ["met5", 2533.2, 323.68],
  ["met5", 2533.2, 350.88], ["met5", 2533.2, 378.08], ["met5", 2533.2, 405.28], ["met5", 2533.2, 432.48],
  ["met5", 2533.2, 459.68], ["met5", 2533.2, 486.88], ["met5", 2533.2, 514.08], ["met5", 2533.2, 541.28],
  ["met5", 2533.2, 568.48], ["met5", 2533.2, 595.68], ["met5", 2533.2, 622.88], ["met5", 2533.2, 650.08],
  ["met5", 2533.2, 677.28], ["met5", 2533.2, 704.48], ["met5", 2533.2, 731.68], ["met5", 2533.2, 758.88],
  ["met5", 2533.2, 786.08], ["met5", 2533.2, 813.28], ["met5", 2533.2, 840.48], ["met5", 2533.2, 867.68],
  ["met5", 2533.2, 894.88], ["met5", 2533.2, 922.08], ["met5", 2533.2, 949.28], ["met5", 2533.2, 976.48],
  ["met5", 2533.2, 1003.68], ["met5", 2533.2, 1030.88], ["met5", 2533.2, 1058.08], ["met5", 2533.2, 1085.28],
  ["met5", 2533.2, 1112.48], ["met5", 2533.2, 1139.68], ["met5", 2533.2, 1166.88], ["met5", 2533.2, 1194.08],
  ["met5", 2533.2, 1221.28], ["met5", 2533.2, 1248.48],
]

# hand-off views (views/README.rst), committed from make views-commit and
# compared with those that make views builds from the same layout
[[rebuilt]]
committed = "views/crx.lef"
built = "build/views/crx.lef"

[[rebuilt]]
committed = "views/crx_pins.csv"
built = "build/views/crx_pins.csv"

[[rebuilt]]
committed = "views/crx_*.sdc"
built = "build/views/crx_*.sdc"

[[rebuilt]]
committed = "views/crx_*.lib"
built = "build/views/crx_*.lib"

[[rebuilt]]
committed = "views/crx_arcs.rst"
built = "build/views/crx_arcs.rst"

[[rebuilt]]
committed = "views/SHA256SUMS"
built = "build/views/SHA256SUMS"

# own checks, each against a defect it exists to catch; the database faults
# edit the final layout in the run's copy of the build
[[fault]]
name = "reset_left_out"
patch = "tests/faults/reset_count.patch"
command = "make reset-x"
says = "RESET X FAIL"

[[fault]]
name = "scan_enable_low"
build = "CHECK_DB=build/flow/results/sky130hd/crx/$variant/6_final.odb FAULT_DB=build/flow/results/sky130hd/crx/$variant/6_final.odb openroad -no_init -threads 1 -exit tests/faults/scan_enable_low.tcl"
needs = ["build/flow/results/sky130hd/crx/$variant/6_final.odb"]
command = "make scan FLOW_VARIANT=$variant STAGE_DB=6_final.odb"
says = "SCAN FAIL"

[[fault]]
name = "clock_leaf_delay"
build = "CHECK_DB=build/flow/results/sky130hd/crx/$variant/6_final.odb FAULT_DB=build/flow/results/sky130hd/crx/$variant/6_final.odb openroad -no_init -threads 1 -exit tests/faults/clock_leaf_delay.tcl"
needs = ["build/flow/results/sky130hd/crx/$variant/6_final.odb", "build/flow/results/sky130hd/crx/$variant/6_final.spef"]
command = "make clock-report FLOW_VARIANT=$variant CLOCK_MODES=func CLOCK_CORNERS=fast"
says = "CLOCK FAIL: clk_dsp skew"

[[fault]]
name = "macro_in_channel"
build = "CHECK_DB=build/flow/results/sky130hd/crx/$variant/6_final.odb FAULT_DB=build/flow/results/sky130hd/crx/$variant/6_final.odb openroad -no_init -threads 1 -exit flow/fault_macro.tcl"
needs = ["build/flow/results/sky130hd/crx/$variant/6_final.odb"]
command = "make check-floorplan FLOW_VARIANT=$variant STAGE_DB=6_final.odb"
says = "FAIL macro_channels"

[[fault]]
name = "supply_pin_open"
build = "CHECK_DB=build/flow/results/sky130hd/crx/$variant/6_final.odb FAULT_DB=build/flow/results/sky130hd/crx/$variant/6_final.odb openroad -no_init -threads 1 -exit tests/faults/supply_pin_open.tcl"
needs = ["build/flow/results/sky130hd/crx/$variant/6_final.odb"]
command = "make check-supply FLOW_VARIANT=$variant STAGE_DB=6_final.odb"
says = "FAIL supply_pins"

[[fault]]
name = "gate_without_latch"
patch = "tests/faults/clock_gate_latch.patch"
command = "make pulse-rtl"
says = "PULSE FAIL"
