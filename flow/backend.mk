# Stages after placement: clock tree, routing and the final layout

# Clock tree
# Liberty's fanout limit of 8 binds the clock tree too, so leaf clusters
# hold 8 sinks at most. The trunk of the core clock and the SRAM branches are
# built by the hook before the tree builder runs.
export PRE_CTS_TCL = $(FLOW_DIR)clock_tree.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200

# Timing repair after the tree
# The flow's own repair runs before the constraints are read again with the
# tree in place, so it is skipped and the hook repairs instead. The SRAMs
# want 1.05 ns of input hold at the slow corner, so hold gets some margin.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)post_clock_tree.tcl
export KWANGO_SDC_FILES = $(foreach sdc,kwango_func kwango_flow kwango_layout_clocks,$(PROJECT_DIR)/constraints/$(sdc).sdc)
export HOLD_SLACK_MARGIN = 0.1

# Shift-mode hold repair
# It runs on placement estimates after the tree. Routing took up to 0.56 ns
# of hold from the cell bus and scan inputs (cb_data[4] into chain 4's head,
# aimed at 0.5 ns and left at -0.04), so their paths are aimed at 1.0 ns.
export SHIFT_HOLD_MARGIN = 1.0

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)post_global_route.tcl

# Detailed routing
# Antennas are repaired after global routing, and filler cells go in before
# detailed routing. IHP's decap cells break M1.b, so only plain fillers are
# used.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)pre_detail_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Final layout
# Metal fill and the seal ring are added to the GDS by finish.mk, and static
# drop is left to the sign-off run, which feeds the grid from the pads.
export USE_FILL = 0
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
