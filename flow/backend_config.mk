LPS_BACKEND_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# CLOCK TREE
# LVT buffers of x12 and up, with the tree's wire model on M5 (cts_pre.tcl).
# The non-default rule is assigned after timing repair (cts_post.tcl), so the
# builder applies none.
export PRE_CTS_TCL = $(LPS_BACKEND_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(LPS_BACKEND_FLOW)/cts_post.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
export LPS_SRAM_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export LPS_FUNC_SDC = $(abspath $(LPS_BACKEND_FLOW)/../constraints/func.sdc)

# TIMING REPAIR
# In ps. The flow repairs both corners in one session, sign-off one at a time.
export SETUP_SLACK_MARGIN ?= 10
export HOLD_SLACK_MARGIN ?= 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(LPS_BACKEND_FLOW)/route_global.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(LPS_BACKEND_FLOW)/final_report.tcl
