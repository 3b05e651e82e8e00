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
export CTS_GATE_CELL = ICGx4_ASAP7_75t_L
export CTS_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
export CTS_BALANCE_STEP = 29
# Leaves whose input arrives over 50 ps after the median are fed from the nearest last-level tap,
# with a buffer every 60 um, the spacing of the builder's own repair buffers on W2's tree
export CTS_FEED_MARGIN = 50
export CTS_FEED_SPAN = 60
export NCS_SDC = $(NCS_ROOT)/constraints/ncs_func.sdc
export SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export SRAM_CLOCK_LEAD = 50
# From the tap net's driver to the SRAM pin: taken as 25 ps, it measured about 73 ps on C1's tree,
# and the SRAMs came out only 3 ps ahead
export SRAM_CLOCK_STAGE = 70
export HOLD_SLACK_MARGIN = 10

# Clock-gate copies: at most 64 registers within 80 um a copy, and a buffer beside each copied
# enable's driver
export NCS_GATE_GROUP = 64
export NCS_GATE_REACH = 80
export NCS_GATE_ENABLE_BUFFER = BUFx12_ASAP7_75t_L

# Setup repair after the tree, then hold. The bound was meant to stop setup repair near its best
# slack, which E1's tree reached in about 210 iterations (T1), but the repair does not keep to it
# (E2's ran 1,072 iterations).
export NCS_SETUP_REPAIR_ITERATIONS = 300

# Routing and finishing: in a file of their own, which only the stages after the tree count, so
# that a change there leaves the tree in place
include $(NCS_ROOT)/flow/route.mk
