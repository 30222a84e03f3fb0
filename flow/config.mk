export DESIGN_NAME = crx
export PLATFORM = sky130hd

CRX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CRX_FLOW := $(CRX_ROOT)/flow
export WORK_HOME ?= $(CRX_ROOT)/build/flow

# design
FFT_WIDTH ?= 11
export VERILOG_FILES = $(sort $(wildcard $(CRX_ROOT)/rtl/*.v))
export VERILOG_TOP_PARAMS = FFT_WIDTH $(FFT_WIDTH)

export CRX_FUNC_SDC = $(CRX_ROOT)/constraints/crx_func.sdc
export SDC_FILE = $(CRX_FLOW)/flow.sdc

# sram views
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export CRX_VIEWS ?= $(WORK_HOME)/views
ifeq ($(wildcard $(CRX_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef),)
  $(shell $(PYTHON_EXE) $(CRX_FLOW)/make_views.py $(PDK_ROOT) $(CRX_VIEWS))
endif
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(CRX_VIEWS)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(CRX_VIEWS)/$(macro).lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

# corners
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis maps at ss, so the platform's typical library is overridden
override export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# the stock mapping chains the kit's full adders, 0.9 ns each at ss, and missed clk_dsp by 9 ns at placement
export ABC_CLOCK_PERIOD_IN_PS = 13021
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
# L outline: a 2534 um square less its north-east quarter, sized for 45% starting utilization
# (44.99% at FFT_WIDTH 11)
# core edges lie on the site and row grid
export DIE_AREA = 0 0 2534 0 2534 1267 1267 1267 1267 2534 0 2534
export CORE_AREA = 10.12 10.88 2523.56 10.88 2523.56 1256.64 1256.72 1256.64 1256.72 2521.44 10.12 2521.44
# the global-route hook reads the outline again, after the flow has cleared these
export CRX_DIE_AREA = $(DIE_AREA)
export CRX_CORE_AREA = $(CORE_AREA)
export FOOTPRINT_TCL = $(CRX_FLOW)/pin_place.tcl
export POST_FLOORPLAN_TCL = $(CRX_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(CRX_FLOW)/macro_place.tcl
# routing resource against a macro's offset from the gcell grid, made by scripts/gcell_sweep.sh
export CRX_MACRO_GCELLS = $(CRX_FLOW)/macro_gcells.txt
export PDN_TCL = $(CRX_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CRX_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(CRX_FLOW)/legalize_padding.tcl
export POST_DETAIL_PLACE_TCL = $(CRX_FLOW)/post_place.tcl
export PLACE_DENSITY = 0.5
export GPL_TIMING_DRIVEN = 1
export HOLD_SLACK_MARGIN = 0.1

# repair_design aims this far inside the slew and capacitance limits: sign-off's
# extraction read up to 8% more slew than the flow's own on run 5's final
# layout, and detailed routing adds more. Global routing raises the slew
# margin to 50 (flow/grt_pre.tcl).
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
export TNS_END_PERCENT = 100

# the routability mode found a third of its bins overflowing at every pass, with cells on 11% of the free area,
# and only inflated cells
export GPL_ROUTABILITY_DRIVEN = 0

# clock tree: own hub and trees for clk_dsp and clk_bus (flow/clock_tree.tcl), the stock builder
# for rx_clk and clk_slp alone, then own padding to one insertion delay (flow/clock_balance.tcl)
export PRE_CTS_TCL = $(CRX_FLOW)/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -clk_nets {rx_clk clk_slp}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CRX_FLOW)/post_cts.tcl

# the tree hook reads the constraints again, after SDC_FILE is cleared
export CRX_FLOW_SDC = $(SDC_FILE)

# routing
export PRE_GLOBAL_ROUTE_TCL = $(CRX_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(CRX_FLOW)/grt_post.tcl
# antennas are repaired in the hook above, with a ratio margin
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# final report: keep the system obstructions of the L-shaped die
export PRE_FINAL_REPORT_TCL = $(CRX_FLOW)/final_pre.tcl

# continuous integration (variant ci) stops at global placement. Setup repair at the floorplan
# took 9 of that stage's 9.5 minutes and resized 3 cells, so it is skipped by a margin below
# any slack there (the worst is -442 ns, on wire-load models). Timing-driven placement took
# 16 minutes against 2 without.
ifeq ($(FLOW_VARIANT),ci)
  export SETUP_SLACK_MARGIN = -1000
  export GPL_TIMING_DRIVEN = 0
  export SKIP_REPORT_METRICS = 1
endif
