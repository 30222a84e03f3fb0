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

# SRAMs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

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
# feed points on the met5 straps at the outer edges of the L, filled in from the floorplan
sources.VDD = []
sources.VSS = []
