# Kariba-COR 24-channel derivative kariba_chip24: the chip's settings, four lanes and the
# derivative's own sources, outline and floorplan

include $(dir $(lastword $(MAKEFILE_LIST)))../kariba_chip/config.mk

export DESIGN_NAME = kariba_chip24
export DESIGN_NICKNAME = kariba_chip24
export CHIP24_FLOW = $(PROJECT_ROOT)/flow/kariba_chip24

# Sources
# The released RTL with the patch in derivative/ (make -f kariba_chip24.mk chip24-src)
CHIP24_SOURCES = $(PROJECT_ROOT)/build/kariba_chip24/src/rtl
export VERILOG_FILES = $(sort $(wildcard $(CHIP24_SOURCES)/common/*.sv)) \
                       $(sort $(wildcard $(CHIP24_SOURCES)/lane/*.sv)) \
                       $(sort $(wildcard $(CHIP24_SOURCES)/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/kariba_chip24.sdc
export CHIP_SDC = $(PROJECT_ROOT)/constraints/kariba_chip24.sdc
export CHIP_SCAN_SDC = $(PROJECT_ROOT)/constraints/kariba_chip24_scan.sdc

# Fenced units, one station and arbiter for each of the four lanes
LANE_INDICES = 0 1 2 3
export SYNTH_KEEP_MODULES = $(foreach unit,$(CORE_UNITS),$(word 1,$(subst :, ,$(unit)))$$kariba_chip24.u_core.$(word 2,$(subst :, ,$(unit))))

# Outline
# A core of 73 x 30.24 um = 2,207.52 um square, with the chip's 355.2 um a side for the ring,
# pads, bond pads and seal ring, until the freeze run fixes it (floorplan.tcl).
export DIE_AREA = 0 0 2917.92 2917.92
export CORE_AREA = 355.2 355.32 2562.72 2562.84

# Floorplan and placement scripts of the derivative
export MACRO_PLACEMENT_TCL = $(CHIP24_FLOW)/floorplan.tcl
export PRE_GLOBAL_PLACE_TCL = $(CHIP24_FLOW)/scan_stitch.tcl
export PDN_TCL = $(CHIP24_FLOW)/pdn.tcl

# Clock tree
# Without dummy loads: the tree builder hung unconnected buffers (clkload*) below the arbiters'
# read gates, and the port-register branches that lane_clock.tcl rebuilds take every buffer below
# a gate for a tree buffer with a load.
export CTS_ARGS += -dont_use_dummy_load

# Placement repair, with a buffer beside every read pin of the sample buffers
export POST_DETAIL_PLACE_TCL = $(CHIP24_FLOW)/place_repair.tcl
