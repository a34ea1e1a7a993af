export PLATFORM = ihp-sg13g2
export DESIGN_NAME = tas_station
export DESIGN_NICKNAME = tas_station

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_BUILD = $(PROJECT_ROOT)/build/tas_station
COMMON = $(PROJECT_ROOT)/flow/common
export RULES_DIR = $(PROJECT_ROOT)/build/rules

export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/tas_station.json'))['files']))"))
export SDC_FILE = $(LEVEL_BUILD)/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export FLOW_TEST_FREE = 1

# kit and SRAM views
MEMORY = RM_IHPSG13_2P_512x32_c2_bm_bist
MEMORY_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(MEMORY_DIR)/lef/$(MEMORY).lef
export ADDITIONAL_GDS = $(MEMORY_DIR)/gds/$(MEMORY).gds
export ADDITIONAL_LIBS = $(MEMORY_DIR)/lib/$(MEMORY)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(MEMORY_DIR)/lib/$(MEMORY)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(MEMORY_DIR)/lib/$(MEMORY)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(MEMORY_DIR)/lib/$(MEMORY)_fast_1p32V_m55C.lib
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
# west column 307.96 um plus four SRAMs of 685.49 um; 132 rows of 3.78 um
export DIE_AREA = 0 0 3049.92 498.96
export CORE_AREA = 0 0 3049.92 498.96
export MAKE_TRACKS = $(RULES_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON)/fastroute.tcl
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(COMMON)/footprint.tcl
export PLAN_TCL ?= $(LEVEL_BUILD)/plan.tcl
export POST_FLOORPLAN_TCL = $(COMMON)/scan_replace.tcl
# rows stop 4.8 um from the SRAMs' side edges, clear of their buried n-layer
export MACRO_ROWS_HALO_X = 4.8
export MACRO_ROWS_HALO_Y = 10
export TAPCELL_TCL = $(COMMON)/tapcell.tcl
export PDN_TCL = $(COMMON)/pdn.tcl
export PDN_STRIPE_OFFSET = 18.9
export POST_PDN_TCL = $(COMMON)/pdn_cut.tcl

# scan: three receive-domain chains, then five core-domain chains
export SCAN_CHAIN_CLOCKS = rx_clk rx_clk rx_clk core_clk core_clk core_clk core_clk core_clk

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
# the routability loop diverged (overflow held at 0.19 from iteration 871), and the detailed placer then
# moved cells 24 um on average and up to 505 um; congestion is judged at global route instead
export GPL_ROUTABILITY_DRIVEN = 0
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_TCL = $(COMMON)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(COMMON)/detail_place.tcl
# sign-off's extracted loads ran 15% over the flow's estimates on the SRAM pins, so repair keeps 20% in hand
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# clock tree and routing
export CTS_CLUSTER_SIZE = 8
# Buffers every 300 um suit the tree's Metal4 and Metal5 wire: against the stock 100 um the tree lost 3 levels
# at its root and up to 4 below the gates, 0.6 ns of insertion on placed wires (run station-clock-tree)
export CTS_BUF_DISTANCE = 300
# 0.03 ns left scan inputs 0.1 ns short of hold at sign-off's fast corner
export HOLD_SLACK_MARGIN = 0.1
export PRE_CTS_TCL = $(COMMON)/gate_clones.tcl
# timing repair after the tree runs in the hook, once the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON)/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(COMMON)/block_antennas.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(COMMON)/antennas.tcl
export POST_DETAIL_ROUTE_TCL = $(COMMON)/diode_padding.tcl
export SKIP_REPORT_METRICS = 1
# the trunks are routed first and alone, then held while the rest is routed (flow/common/trunk_route.tcl)
export TRUNK_ROUTE_ITERATIONS = 20
export ROUTE_ITERATIONS = 20
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# fill
# decap cells break M1.b, so only plain fill cells are used
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
