export PLATFORM = asap7
export DESIGN_NAME = hop_port
export DESIGN_NICKNAME = hop_port

PARTITION_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_LIB_DIR := $(abspath $(PARTITION_DIR)/../lib)

# constraints
export SDC_FILE ?= $(abspath $(PARTITION_DIR)/../../constraints/hop_port/func.sdc)
export LEVEL_SDC = $(SDC_FILE)

# libraries
# LVT comes first, so it gives the flops, taps and clock buffers
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram7_256x32.lib \
                         $(LIB_DIR)/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# the platform sets its own list after this file, so the override keeps ours
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* ICGx*DC_*
export DONT_USE_CELLS

# floorplan
# the height is set by the east-west tracks that the cuts through the wheel
# columns need, not by the cell area, so utilization stays below the target
export DIE_AREA = 0 0 199.8 199.8
export CORE_AREA = 0 0 199.8 199.8
export MACRO_PLACEMENT_TCL = $(PARTITION_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = $(PARTITION_DIR)/scan.tcl
export PDN_TCL = $(PARTITION_DIR)/pdn.tcl
export POST_PDN_TCL = $(PARTITION_DIR)/pins.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PARTITION_DIR)/stitch.tcl

# clock tree
# trunks run on M5 and M6, whose resistance is a third of the platform's
# clock estimate; SLVT buffers keep the latency, and with it the derates that
# every port path pays on it, near 210 ps; skew is bounded, or the tree
# builder spends it on slack and port registers drift from the mean arrival
# that the port budgets count from
export MIN_CLK_ROUTING_LAYER = M5
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25 \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_LIB_DIR)/pre_clock.tcl
export POST_CTS_TCL = $(FLOW_LIB_DIR)/post_clock.tcl

# timing repair
# the macros' inputs ask 50 ps of hold, the top's flat timing reads hold
# inside the partition a few picoseconds worse than the partition alone, and
# sign-off read fast-corner hold 14 ps under the flow's figure at the input
# ports (run P5)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 25
# setup repair removed the buffers of some input ports, which hold repair
# then could not mend and sign-off needs at every switching port (run P6)
export SKIP_BUFFER_REMOVAL = 1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB_DIR)/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB_DIR)/post_route.tcl
