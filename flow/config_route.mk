# ORFS settings of tyne_mpa from the clock tree to the GDS

# Clock tree
# Liberty's fanout limit of 8 binds the clock tree too. Register clusters span
# 40 um at most and clock-gate clusters 100 um. Left to itself, the tree builder
# grouped clock gates up to 1,569 um apart (CTS-0029), and their arrivals
# spread over 0.77 ns at the slow corner.
# The buffer list gives the tree builder the kit's buffers from sg13g2_buf_2 up
# (it still builds sg13g2_buf_16 only). flow/clock_size.tcl then gives each tree
# buffer at most CLOCK_SIZE_LEVELS levels above the leaves the smallest cell
# whose pins stay within CLOCK_SIZE_SLEW at the slow corner.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 40 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
  $(CTS_BUFFER_ARGS)
CTS_BUFFER_ARGS ?= -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
export CLOCK_SIZE_SLEW ?= 0.12
export CLOCK_SIZE_LEVELS ?= 1
# Balance buffers leave early any group whose registers launch a path with less
# setup slack than the balance window and this margin (flow/clock_balance.tcl).
export CLOCK_BALANCE_LAUNCH_MARGIN ?= 0.05
# Early groups that share a parent net, up to the highest net whose every load
# leads only to early groups, take one balance buffer there. The window hangs
# from this percentile of the registers' arrivals, below the late tail of the
# tree (runs/clock_balance_tail.rst).
export CLOCK_BALANCE_HOIST ?= 1
export CLOCK_BALANCE_PERCENTILE ?= 0.97
export PRE_CTS_TCL      = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL     = $(FLOW_DIR)/cts_post.tcl
# Port budgets count from the mean clock arrival once the tree exists, so timing
# repair runs in POST_CTS_TCL after the SDC is read again. The tree step unsets
# SDC_FILE, hence a name of our own.
export SKIP_CTS_REPAIR_TIMING = 1
export TYNE_SDC_FILE          = $(FLOW_DIR)/sdc/flow.sdc
export HOLD_SLACK_MARGIN      = 0.05

# Global route
# The layer capacities by layer are set in the hook before global routing, where
# the placer doesn't read them. Antennas are repaired in the hook after it, with a
# ratio margin, in place of the stock repair.
# Timing repair runs in the hook after it as well, in place of the stock
# incremental repair, whose hold repair reroutes each buffer as it goes.
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route_post.tcl
export SKIP_ANTENNA_REPAIR     = 1
export SKIP_INCREMENTAL_REPAIR = 1

# Fill
# Plain fill cells only: IHP's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
