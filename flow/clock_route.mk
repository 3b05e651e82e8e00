# ncs settings for the clock tree (included by config.mk)

# Clock tree
# The SRAM clock pins are held out of the build and hung on the register tree afterwards. Timing
# repair runs in the post hook, after the SDC is read again, so that port budgets count from the
# built tree (the flow has unset SDC_FILE by then). The trunks get no non-default rule, since
# timing repair after the tree has stopped on those rules before (ODB-0445).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_size 16 -sink_clustering_max_diameter 20
export PRE_CTS_TCL = $(NCS_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(NCS_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Each clock gate copy drives its registers directly, as a leaf buffer does (flow/cts_balance.tcl).
# The gates are built as ICGx5, and a gate whose output slew at SS exceeds CTS_GATE_SLEW with its
# registers and wire becomes an ICGx8DC. The stronger gate's enable setup time is about 35 ps longer
# (80 to 95 ps against 45 to 55 in the SS Liberty), so it goes only where the load needs it: in a
# trial on W5's placement 277 of 1,366 gates, with the worst gate output at 40.2 ps, where all
# gates as ICGx8DC gave 32.1 ps.
export CTS_GATE_CELL = ICGx5_ASAP7_75t_L
export CTS_GATE_STRONG_CELL = ICGx8DC_ASAP7_75t_L
export CTS_GATE_SLEW = 40
export CTS_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
export CTS_BALANCE_STEP = 29
# Leaves whose input arrives over 50 ps after the median are fed from the nearest last-level tap,
# with a buffer every 80 um at most. At 60 um, the spacing of the builder's own repair buffers on
# W2's tree, the 12 leaves of the through-bus west stage on W8's tree got two buffers for their
# 73 um, and they came in at 461 ps against a median of 381 ps and set the balance target
export CTS_FEED_MARGIN = 50
export CTS_FEED_SPAN = 80
export NCS_SDC = $(NCS_ROOT)/constraints/ncs_func.sdc
export SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export SRAM_CLOCK_LEAD = 50
# From the tap net's driver to the SRAM pin: taken as 25 ps, it measured about 73 ps on C1's tree,
# and the SRAMs came out only 3 ps ahead
export SRAM_CLOCK_STAGE = 70
export HOLD_SLACK_MARGIN = 10

# Clock-gate copies: at most 16 registers within 30 um a copy, the size of the builder's leaf
# clusters, and a buffer beside each copied enable's driver. With 64 within 80 um (W5) the builder
# put a tree of two levels below each copy, and the gate's clock pin came 100 to 112 ps ahead of
# its registers, which every enable path lost and every other leaf was delayed to match.
export NCS_GATE_GROUP = 16
export NCS_GATE_REACH = 30
export NCS_GATE_ENABLE_BUFFER = BUFx12_ASAP7_75t_L
# The copies' enables: a buffer for each group of at most 8 copies within 40 um
export NCS_ENABLE_GROUP = 8
export NCS_ENABLE_REACH = 40
export NCS_ENABLE_LEAF_BUFFER = BUFx6f_ASAP7_75t_L

# Setup repair after the tree, then hold. Bounded at 300, W5's setup repair ran 1,200 iterations in
# 83 minutes. Its worst slack was -143.0 ps at the 140th iteration and -154.3 ps at the 1,200th,
# before the closing swaps to faster cells (-129.5 ps), and on the tree of gated leaves an
# iteration took up to 27 s (W7).
export NCS_SETUP_REPAIR_ITERATIONS = 150

# Routing and finishing: in a file of their own, which only the stages after the tree count, so
# that a change there leaves the tree in place
include $(NCS_ROOT)/flow/route.mk
