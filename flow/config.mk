export DESIGN_NAME = spu
export DESIGN_NICKNAME = spu
export PLATFORM = asap7

# sources
export VERILOG_FILES ?= rtl/spu_pkg.sv $(filter-out rtl/spu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE ?= constraints/spu_func.sdc
export SYNTH_HDL_FRONTEND = slang

# the sdc again after the tree, under a name that the flow does not clear
export CONSTRAINTS_SDC = $(abspath $(SDC_FILE))

# memories
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 0

# Wire parasitics of the estimates, from placement to global route: the platform's values with
# capacitance and resistance scaled up to match OpenRCX on this design's routed database
# (flow/set_rc.tcl, runs/rc-correlation.rst)
export LAYER_PARASITICS_FILE = flow/set_rc.tcl
export RC_CAP_SCALE = 1.2
export RC_RES_SCALE = 1.1

# corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# the stage reports below replace the flow's metrics, which take minutes a stage here
export SKIP_REPORT_METRICS = 1

# floorplan
export OUTLINE_UTILIZATION = 52
export OUTLINE_ASPECT_RATIO = 1.3
# Frozen at RTL freeze. The frozen base's scan-inserted netlist fills it to 51.94%, and the final
# revision keeps it.
export OUTLINE_CORE_SIZE = 264.330 203.310
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pins.tcl

# placement
export PLACE_DENSITY = 0.65
# One site of cell padding in placement was tried and rejected: round 0 of the detailed route fell
# by 7% only, and wire grew by 5% (runs/pad-hold-cells.rst).
# A fence keeping the search lanes in the spine (flow/lane_region.tcl, PRE_GLOBAL_PLACE_TCL) was
# measured and left off: the global placer did not converge with it in any shape tried, and
# placement setup came out at -54.7 ps at best against -20.7 ps without (runs/lane-region.rst).
export POST_GLOBAL_PLACE_TCL = flow/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = flow/detail_place_post.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# clock gates are macro sinks to the tree builder, and 40 um clusters keep a leaf buffer near its gates
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list "$(CTS_BUF_LIST)" -macro_clustering_max_diameter 40
# CTS_DIRECT_GATE_SINKS (flow/pre_cts.tcl) is left unset: at 15 it took 2,323 clock cells out, but
# global route's repair stalled on a gate enable (runs/cts-lean.rst).

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = flow/grt_layers.tcl
# Resistance-aware layer assignment in global route and its reroutes: without it the lanes' long
# nets in the read band were routed around on M3 to M5 (a 115 um net on about 400 um of route guides, 309 ps)
# and the stage ended at -249.8 ps; with it they take M6 and the stage ends met
# (runs/lane-region.rst). It costs the detailed route: 37% more violations after round 1, 71% more
# time for that round, and 47.3 GB of memory at 12 threads (runs/route-resistance-aware.rst).
export ENABLE_RESISTANCE_AWARE = 1
export POST_GLOBAL_ROUTE_TCL = flow/grt_repair.tcl
export GRT_REPAIR_ROUNDS ?= 3
export GRT_REPAIR_SETUP_MARGIN ?= 20
# the detailed router's rounds one at a time, its round 2 left out (flow/detail_route_steps.tcl)
export PRE_DETAIL_ROUTE_TCL = flow/detail_route_steps.tcl
export DETAILED_ROUTE_SKIP_ROUNDS ?= 2

# final
export PRE_FINAL_REPORT_TCL = flow/final_report.tcl
