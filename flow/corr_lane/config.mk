# corr_lane on the IHP SG13G2 platform

export DESIGN_NAME = corr_lane
export DESIGN_NICKNAME = corr_lane
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export LANE_FLOW = $(PROJECT_DIR)/flow/corr_lane
export COMMON_FLOW = $(PROJECT_DIR)/flow/common
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/corr_lane.sdc
export LEVEL_SDC = $(SDC_FILE)
export LANE_TEST_PINS_FREE = 1

# Memories
# Liberty for both SRAMs comes from the PDK. The platform's copies of the 1024x64 views state
# max_capacitance 6.4e-14 in pF units, a million times too small, which stops the resizer
# (RSZ-0169). LEF and GDS come from the platform where it has them, as sign-off takes them.
CODE_MEMORY = RM_IHPSG13_1P_1024x64_c2_bm_bist
CHANNEL_STORE = RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(CODE_MEMORY).lef \
                         $(SRAM_DIR)/lef/$(CHANNEL_STORE).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(CODE_MEMORY).gds \
                        $(SRAM_DIR)/gds/$(CHANNEL_STORE).gds
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(CODE_MEMORY) $(CHANNEL_STORE),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(CODE_MEMORY) $(CHANNEL_STORE),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(CODE_MEMORY) $(CHANNEL_STORE),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast

# Synthesis
# Synthesis maps against the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 9775
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The core leaves 512,000 um2 beside the SRAMs and their halos, which the scan-inserted lane fills
# to 55%. The width is a whole number of 0.48 um tracks and the height of 3.78 um rows, so the
# mirrored copies at the top stay on the grid.
export DIE_AREA = 0 0 941.76 941.22
export CORE_AREA = 6.72 7.56 935.04 933.66
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export LANE_HALO_UM = 20
export MACRO_PLACE_HALO = $(LANE_HALO_UM) $(LANE_HALO_UM)
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export TAPCELL_TCL = $(COMMON_FLOW)/cut_rows.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/scan_swap.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(LANE_FLOW)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(LANE_FLOW)/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/free_registers.tcl
export PLACE_DENSITY = 0.65
# rst_n and scan_en each fan out to every flop. The default port buffer is a buf_1, which
# turns a fanout tree's first stage into a 1 ns ramp, so ports get a buf_4.
export BUFFER_PORTS_ARGS = -buffer_cell sg13g2_buf_4
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/connect_supplies.tcl

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LANE_FLOW)/sram_clocks_off.tcl
export POST_CTS_TCL = $(LANE_FLOW)/clock_tree.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.08

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/port_diodes.tcl

# Finishing
# Decap cells break rule M1.b next to some cells, so the rows are filled with plain filler.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
