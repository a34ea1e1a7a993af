export PLATFORM = ihp-sg13g2
export DESIGN_NAME = drumlin_tas
export DESIGN_NICKNAME = drumlin_tas

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_BUILD = $(PROJECT_ROOT)/build/drumlin_tas
COMMON = $(PROJECT_ROOT)/flow/common
export RULES_DIR = $(PROJECT_ROOT)/build/rules

# the top's own RTL: the station is read from its Liberty view as a black box, so files used only
# inside the station are left out
TOP_FILES = $(shell python3 -c "import json; top = json.load(open('$(PROJECT_ROOT)/design.json'))['files']; station = json.load(open('$(PROJECT_ROOT)/designs/tas_station.json'))['files']; shared = ('rtl/tas_pkg.sv', 'rtl/tas_clock_gate.sv', 'rtl/tas_sync.sv', 'rtl/tas_reset_sync.sv'); print(' '.join(f for f in top if f not in station or f in shared))")
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(TOP_FILES))
export SDC_FILE = $(LEVEL_BUILD)/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export FLOW_TEST_FREE = 1

# station views, written from the station's placed database one corner at a time
STATION_VIEWS = $(PROJECT_ROOT)/build/tas_station/views
export ADDITIONAL_LEFS = $(STATION_VIEWS)/tas_station.lef
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/tas_station/results/ihp-sg13g2/tas_station/eco/6_final.gds
MEMORY_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_LIBS = $(STATION_VIEWS)/tas_station_slow.lib $(MEMORY_LIB)
export ADDITIONAL_SLOW_LIBS = $(STATION_VIEWS)/tas_station_slow.lib
export ADDITIONAL_FAST_LIBS = $(STATION_VIEWS)/tas_station_fast.lib
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
# 7084 sites by 550 rows; stations 3049.92 by 498.96 um at x = 29.4 um, 518.7 um apart from y = 12.6 um
export DIE_AREA = 0 0 3400.32 2079.0
export CORE_AREA = 0 0 3400.32 2079.0
export MAKE_TRACKS = $(RULES_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON)/fastroute.tcl
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(COMMON)/footprint.tcl
export PLAN_TCL ?= $(LEVEL_BUILD)/plan.tcl
export POST_FLOORPLAN_TCL = $(COMMON)/scan_replace.tcl
# The top's rows ran up to the stations' east edges and to station 0's north edge, and the rule deck then
# found about 4,200 well, buried-layer and Metal1 spacing markers there (run top-route-1): rows stop 4.8 um
# from each station, as the station's own rows do beside its SRAMs
export MACRO_ROWS_HALO_X = 4.8
export MACRO_ROWS_HALO_Y = 4.8
export TAPCELL_TCL = $(COMMON)/tapcell.tcl
export PDN_TCL = $(COMMON)/pdn.tcl
# the station's stripe offset of 18.9 um, moved by its origin at x = 29.4 um
export PDN_STRIPE_OFFSET = 48.3
export POST_PDN_TCL = $(COMMON)/pdn_cut.tcl

# scan: the top's own chains 32 to 35
export SCAN_CHAIN_FIRST = 32
export SCAN_CHAIN_CLOCKS = core_clk core_clk axi_clk rx_clk

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_TCL = $(COMMON)/root_gates.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(COMMON)/detail_place.tcl
# sign-off's extracted loads ran 15% over the flow's estimates on the SRAM pins, so repair keeps 20% in hand
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# clock tree and routing
export CTS_CLUSTER_SIZE = 8
# buffers every 300 um, as in the station, for the tree's Metal4 and Metal5 wire
export CTS_BUF_DISTANCE = 300
# 0.03 ns left scan inputs 0.1 ns short of hold at sign-off's fast corner
export HOLD_SLACK_MARGIN = 0.1
export PRE_CTS_TCL = $(COMMON)/station_trunks.tcl
# timing repair after the tree runs in the hook, once the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON)/axi_balance.tcl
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
