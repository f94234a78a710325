# Trancoso-TMU on IHP SG13G2, OpenROAD-flow-scripts design configuration

export DESIGN_NAME = trancoso_tmu
export PLATFORM = ihp-sg13g2

TMU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export TMU_ROOT
export TMU_FLOW = $(TMU_ROOT)/flow
PDK_ROOT ?= /opt/pdk

# sources
TMU_RTL ?= $(TMU_ROOT)/rtl/tmu_pkg.sv $(filter-out %/tmu_pkg.sv,$(sort $(wildcard $(TMU_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(TMU_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TMU_ROOT)/constraints/flow.sdc
export TMU_FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 8333

# SRAM macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
              RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners
# Synthesis maps against the slow corner, which is the one that signs off setup.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# The platform appends sg13g2_slgcp_1 to its list, but tmu_clock_gate instantiates it, so the list
# is replaced here and the platform's later append is ignored.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 1

# floorplan
# The outline is committed. The floorplan and clocking note (Core size) derives it from the area
# after the scan swap, and `make outline` prints the figures again from a fresh floorplan.
export DIE_AREA = 0 0 2390.40 1602.72
export CORE_AREA = 10.08 11.34 2380.32 1591.38
export FLOORPLAN_UTILIZATION = 56
# Both mean banks on the north edge, cell buffers and variance on the south edge; lines is the plan
# of the first full pass, with the odd bank across the middle.
export FLOORPLAN_MACRO_PLAN = edges
export FLOORPLAN_MACRO_GAP = 1.92
export FLOORPLAN_LANE_BAND = 573
export FLOORPLAN_VARIANCE_CHANNEL = 80
export FLOORPLAN_PIN_HALO = 40
export FLOORPLAN_SIDE_HALO = 10
export MAKE_TRACKS = $(TMU_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(TMU_FLOW)/fastroute.tcl
export IO_CONSTRAINTS = $(TMU_FLOW)/pins.tcl
# placed orders the pins within their spans by the placement, fixed reads release 1.0's pins back
export PIN_PLACEMENT ?= placed
export POST_FLOORPLAN_TCL = $(TMU_FLOW)/floorplan.tcl
export PDN_TCL = $(TMU_FLOW)/pdn.tcl
export LAYER_PARASITICS_FILE = $(TMU_FLOW)/parasitics.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TMU_FLOW)/post_global_place.tcl
export CLOCK_GATE_FANOUT = 5
export CLOCK_GATE_SPAN = 60
export CLOCK_GATE_TREE ?=
export CLOCK_GATE_BUFFER ?= sg13g2_buf_2
export CLOCK_GATE_TREE_SPAN ?= 200
export CLOCK_GATE_DIRECT ?=
export POST_RESIZE_TCL = $(TMU_FLOW)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(TMU_FLOW)/supply_connect.tcl
export SCAN_CHAINS = 8

# clock tree
# The builder takes only the two root nets. Each split clock gate drives its few registers directly,
# so the gated nets need no tree of their own. Liberty's fanout limit of 8 binds the leaves.
export CTS_ARGS = -clk_nets {clk cfg_clk} -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 100 -balance_levels \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 -repair_clock_nets
export PRE_CTS_TCL = $(TMU_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TMU_FLOW)/post_cts.tcl
export MACRO_CLOCK_LEAD = 0.4
export HOLD_SLACK_MARGIN = 0.08
export ECO_SETUP_MARGIN ?= 0.05
# Detailed routing lengthens some nets beyond their global route, so repair leaves headroom.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# No wire is left longer than this without a buffer. The estimates take the average coupling of a
# net, but the long bus nets from the logic to the SRAM pins run side by side on Metal5 in the pin
# channels and couple to a neighbour on each side along their whole length: routed at 1.3 mm from
# one sg13g2_buf_8, such a net had 0.39 pF against the estimate's 0.23 and broke the SRAM pin limit
# (0.595 ns at slow). Slew grows with the square of the length, and from those nets a fully coupled
# wire of 600 um driven by sg13g2_buf_4 stays near 0.3 ns. Repair applies it at placement, after
# global routing and in the ECO.
export MAX_WIRE_LENGTH_UM = 600

# Leaves of the tree that span more than this are split, after the tree and again in the ECO
export CLOCK_LEAF_SPAN = 150
export CLOCK_LEAF_BUFFER ?= sg13g2_buf_8

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(TMU_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TMU_FLOW)/post_global_route.tcl

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# release 1.1
# The clock plan for power. FLOW_RELEASE = 1.1 builds release 1.1; 1.0 builds release
# 1.0 as it was released. Release 1.1 reads the pins of release 1.0 back as fixed, gives each split
# gate a small tree of its own, clusters the gates eight to a leaf and sizes the tree's leaves at
# sg13g2_buf_4 with repeaters every 200 um, and repairs setup to the margin of release 1.0. The run records in runs/ give the figures behind each setting.
FLOW_RELEASE ?= 1.4
ifneq ($(filter 1.1 1.2 1.4,$(FLOW_RELEASE)),)
export PIN_PLACEMENT = fixed
export CLOCK_GATE_TREE = 1
# The enable of the pixel accept gate comes from s_pix_tvalid through the 3.3 ns input budget and
# cannot give up the depth of a gate tree in its gating check.
export CLOCK_GATE_DIRECT = u_framing/u_accept_gate/u_cell
export CTS_ARGS = -clk_nets {clk cfg_clk} -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -macro_clustering_size 8 -macro_clustering_max_diameter 60 \
  -distance_between_buffers 200 -balance_levels -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_buffer sg13g2_buf_4 -root_buf sg13g2_buf_16 -repair_clock_nets
export CLOCK_LEAF_BUFFER = sg13g2_buf_4
export SETUP_SLACK_MARGIN = 0.7
export ECO_SETUP_MARGIN = 0.7
export ECO_MACRO_PIN_SLEW = 0.45
# 80% of the SRAM outputs' 64 fF at slow
export ECO_MACRO_OUTPUT_CAP = 0.051
# about 135 ps at typical, from the slow-to-typical slew ratio of the tree's leaves (1.56)
export ECO_CLOCK_PIN_SLEW = 0.21
else ifneq ($(FLOW_RELEASE),1.0)
$(error FLOW_RELEASE is $(FLOW_RELEASE), 1.0, 1.1, 1.2 or 1.4 wanted)
endif

# release 1.2
# The 133 MHz grade on the same silicon. FLOW_RELEASE = 1.2 keeps the clock plan of release 1.1 and
# times the block at 7.5 ns from synthesis to the ECO, so that the 120 MHz figures carry 0.833 ns
# more. Each SRAM clock gets a lead of its own, and the gates' clock pins are moved within the tree
# so that the registers under them arrive with the free registers.
ifneq ($(filter 1.2 1.4,$(FLOW_RELEASE)),)
export SDC_FILE = $(TMU_ROOT)/constraints/flow_133.sdc
export TMU_FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 7500
export SETUP_SLACK_MARGIN = 0.3
export ECO_SETUP_MARGIN = 0.3
export ECO_INPUT_HOLD_MARGIN = 0.07
# Leads by macro, from release 1.1's layout timed at 7.5 ns: the variance read path is the block's
# worst (-0.036 ns at slow) with 1.05 ns on its inputs, the cell buffers read at +0.29 to +0.44 ns
# with 3.5 ns on their inputs, and every read path holds by 1.6 ns at fast. The mean banks keep 0.4,
# since the setup of their inputs (+0.18 ns) binds as much as their reads.
export MACRO_CLOCK_LEADS = u_variance/u_macro 0.85 u_cell_buffer_0/u_macro 0.7 u_cell_buffer_1/u_macro 0.7 \
  u_cell_buffer_2/u_macro 0.7
# A gate's delay grows with the leaf buffers that it drives (0.25 ns for two, 0.42 ns for eight at
# slow in release 1.1), so a gate copy drives four at most.
export CLOCK_GATE_TREE_FANOUT = 4
export CLOCK_BALANCE = 1
export CLOCK_BALANCE_TOLERANCE = 0.06
export ECO_CLOCK_BALANCE = 1
endif

# release 1.4
# FLOW_RELEASE = 1.4, the default, is the flow of release 1.2 with an antenna diode at every SRAM input
# and at every gate that an SRAM output drives, placed before global routing and again after each
# repair (flow/macro_diodes.tcl).
ifeq ($(FLOW_RELEASE),1.4)
export MACRO_DIODES = 1
endif
