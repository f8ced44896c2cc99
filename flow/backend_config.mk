LPS_BACKEND_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# CLOCK TREE
# SLVT buffers, with the tree's wire model on M5 (cts_pre.tcl), because LVT
# left the insertion delay over its cap (runs/cts_two_lanes.rst; again 40 ps
# later at global route in runs/cts_power.rst). Clusters of 30 sinks within
# 50 um, buffers every 80 um, balanced levels and ICGx4 gates took the latest
# arrival at the tree from 470 to 412 ps (runs/cts_insertion.rst). The root
# and the levels above the clusters are BUFx24; the builder takes the leaf
# buffers from the list, and BUFx8 leaves in place of BUFx24 took the
# ungated top of the tree from 2.19 to 1.46 mW at placement, with the same
# insertion delay and less skew (runs/cts_power.rst). Its delay buffers in
# front of clock gates become BUFx4f after the tree (cts_post.tcl). The
# non-default rule is assigned after timing repair (cts_post.tcl), so the
# builder applies none.
LPS_CLOCK_VT ?= SL
export LPS_CLOCK_BUFFERS = $(foreach size,6f 8 12f,BUFx$(size)_ASAP7_75t_$(LPS_CLOCK_VT))
export LPS_CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_$(LPS_CLOCK_VT)
export LPS_GATED_CLOCK_BUFFER = BUFx12f_ASAP7_75t_$(LPS_CLOCK_VT)
export PRE_CTS_TCL = $(LPS_BACKEND_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(LPS_BACKEND_FLOW)/cts_post.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -balance_levels -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 80 \
  -root_buf $(LPS_CLOCK_ROOT_BUFFER) -buf_list {$(LPS_CLOCK_BUFFERS)}
export LPS_CLOCK_DELAY_BUFFER = BUFx4f_ASAP7_75t_$(LPS_CLOCK_VT)
export LPS_SRAM_CLOCK_BUFFER = BUFx4f_ASAP7_75t_$(LPS_CLOCK_VT)

# SRAM CLOCK BRANCHES
# A tap buffer beside the tap net's driver, on a net at most four buffers
# below the clock pin, and a chain of up to three delay buffers beside the
# SRAM (cts_post.tcl, sram_branches.tcl).
export LPS_SRAM_TAP_BUFFER = BUFx12f_ASAP7_75t_$(LPS_CLOCK_VT)
export LPS_SRAM_DELAY_BUFFER = BUFx2_ASAP7_75t_$(LPS_CLOCK_VT)
export LPS_SRAM_DELAY_MAX = 3
export LPS_SRAM_TAP_DEPTH = 4
export LPS_CLOCK_GATE = ICGx4_ASAP7_75t_$(LPS_CLOCK_VT)
export SKIP_CTS_REPAIR_TIMING = 1
export LPS_FUNC_SDC = $(abspath $(LPS_BACKEND_FLOW)/../constraints/func.sdc)

# TIMING REPAIR
# In ps. The flow repairs both corners in one session, sign-off one at a time.
export SETUP_SLACK_MARGIN ?= 10
export HOLD_SLACK_MARGIN ?= 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(LPS_BACKEND_FLOW)/route_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(LPS_BACKEND_FLOW)/route_global_post.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(LPS_BACKEND_FLOW)/final_report.tcl
