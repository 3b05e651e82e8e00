# ncs implementation settings for OpenROAD-flow-scripts, by stage.
# Paths are absolute, from NCS_ROOT, which the top Makefile passes in.

export DESIGN_NAME = ncs
export DESIGN_NICKNAME = ncs
export PLATFORM = asap7

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_MASTERS = fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Parasitic estimates
export LAYER_PARASITICS_FILE = $(NCS_ROOT)/flow/rc.tcl

# The flow times setup at the slow corner, so the grade script applies the aging derate, and
# scan_en stays free so that repair sees the shift paths.
export SIGNOFF_ROLE = slow
export NCS_SCAN_FREE = 1

# Synthesis (flow/synth.tcl hands its netlist to the flow)
export SDC_FILE = $(NCS_ROOT)/constraints/ncs_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_NETLIST_FILES = $(NCS_ROOT)/build/flow/synth/ncs.v

# Floorplan
# Synthesis with VERSIONS = 12: 11,780 um2 of cells, 1,290 more for scan, about 670 of taps and
# 17,520 of macros need a core of 60,100 um2 at 52%. That is 348.84 x 172.26 um (6460 sites by
# 638 rows), and a margin of 2.16 um makes the die 2:1.
export DIE_AREA = 0 0 353.16 176.58
export CORE_AREA = 2.16 2.16 351.00 174.42
export FOOTPRINT_TCL = $(NCS_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(NCS_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(NCS_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(NCS_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(NCS_ROOT)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
# The placer's timing-driven repair is kept only below an overflow of 0.3, where wires are near
# their final length. Kept at every overflow, it added about 44,000 buffers at 0.63 (C1); kept at
# none, the later repair_design buffered a placement that had not made room for them (C2).
export GPL_KEEP_OVERFLOW = 0.3
# Its timing iterations run at overflows of 0.64 and 0.15 (the placer's default second one is
# near 0.2). Kept at 0.19, the repair's 56,000 buffers sent J3's first placement off: HPWL rose
# from 1.22 to 3.28 m in the 95 iterations left, with no divergence caught, and detailed placement
# failed on 5,683 cells. At 0.15 the placer sees the jump at once and goes back to its snapshot
# taken just after the repair, at an overflow of 0.144, which legalises without a failure.
ifeq ($(GPL_TIMING_DRIVEN),1)
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_reweight_overflow {64 15}
endif
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(NCS_ROOT)/flow/global_place_post.tcl
# Through-bus repeaters: one BUFx6f a bit in each pool pair's channel, over five columns
# (flow/bus_stages.tcl)
export NCS_BUS_REPEATER = BUFx6f_ASAP7_75t_L
export NCS_BUS_COLUMNS = 5
export POST_RESIZE_TCL = $(NCS_ROOT)/flow/resize_post.tcl
export NCS_PLACE_REPAIR_ITERATIONS = 4000
export PRE_DETAIL_PLACE_TCL = $(NCS_ROOT)/flow/detail_place_pre.tcl

# Routing layers: signals and clocks on M2 to M7, M8 and M9 carry only the supply mesh
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Clock tree, routing and finishing: in a file of their own, so that a change there reruns only
# the stages after placement
include $(NCS_ROOT)/flow/clock_route.mk
