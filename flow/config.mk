# DESIGN
FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)..)

export DESIGN_NAME = consett_sync
export DESIGN_NICKNAME = consett_sync
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/consett_sync_flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Pinned so that runs repeat exactly
export NUM_CORES = 8
export OR_SEED = 1

# MEMORIES
MEMORY = RM_IHPSG13_1P_256x32_c2_bm_bist
MEMORY_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(MEMORY_DIR)/lef/$(MEMORY).lef
export ADDITIONAL_GDS = $(MEMORY_DIR)/gds/$(MEMORY).gds
export ADDITIONAL_LIBS = $(MEMORY_DIR)/lib/$(MEMORY)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(MEMORY_DIR)/lib/$(MEMORY)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(MEMORY_DIR)/lib/$(MEMORY)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(MEMORY_DIR)/lib/$(MEMORY)_typ_1p20V_25C.lib

# CORNERS
export CORNERS = slow fast
# Wire estimates at sign-off's corner capacitance factors
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl
# Synthesis maps against the slow corner, where the period is set
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# On this kit the area script gives the shorter paths
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7233
# Yosys reads each lane's 256-entry twiddle case as an 18-bit ROM, which it then maps to gates
export SYNTH_MEMORY_MAX_BITS = 4608

# FLOORPLAN
# Outline at RTL freeze: 56% starting utilization at 1.4:1 from the frozen area after scan
# replacement (710,532 um2 of cells and 247,442 um2 of memories), 3,224 sites by 292 rows
export DIE_AREA = 0 0 1587.84 1134.00
export CORE_AREA = 20.16 15.12 1567.68 1118.88
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACE_HALO = 20 10
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/global_place.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY_LB_ADDON = 0.2
export GPL_TIMING_DRIVEN = 0
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the clock too, so a leaf buffer takes at most 8 sinks. A
# buf_16 drives the root, buf_8 and buf_4 the branches, and a buf_4 each leaf of 8 sinks, well
# inside the clock slew limit at the slow corner. Release 1.1's tree had no buffer list and was
# built from buf_16 throughout, with 456 dummy loads; both cost power and bought no timing.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-distance_between_buffers $(CTS_BUF_DISTANCE) -root_buf sg13g2_buf_16 \
	-buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load
# Each clock gate drives at most 8 sinks within this half-perimeter, in um, and is copied for more
export CLOCK_GATE_REACH = 400
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
# Repair waits for the SDC to be read again on the built tree, in the POST_CTS_TCL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03
# On R06's routed database the placement estimate, at sign-off's capacitance factor, read the 20
# worst setup endpoints 0.43 ns better than sign-off on average and 0.69 ns at most, while the
# flow's own extraction agreed exactly (correlation table in the R08 record). The repair after the
# tree aims above the mean.
export SETUP_SLACK_MARGIN = 0.4

# ELECTRICAL REPAIR
# Most of the estimate's error lies on long nets driven by small cells, whose slew the estimate
# puts 20 to 30% low; electrical repair keeps slew and load well inside the limits.
export SLEW_MARGIN = 40
export CAP_MARGIN = 20

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
# Fill cells alone: the kit's decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# The repair after the tree, on the constraints read again there, is the flow's last. Routed
# timing is read from the extracted layout.
export SKIP_INCREMENTAL_REPAIR = 1
