# Release 1.1 ECO: the chip's own settings, with synthesis reading the patched copy of the RTL

include $(dir $(lastword $(MAKEFILE_LIST)))../kariba_chip/config.mk

ECO_SOURCES = $(PROJECT_ROOT)/build/kariba_chip_eco/src/rtl
export VERILOG_FILES = $(sort $(wildcard $(ECO_SOURCES)/common/*.sv)) \
                       $(sort $(wildcard $(ECO_SOURCES)/lane/*.sv)) \
                       $(sort $(wildcard $(ECO_SOURCES)/top/*.sv))

# Plain global routes in the repair sessions (flow/kariba_chip/eco.tcl)
export ECO_PLAIN_GLOBAL_ROUTE = 1

# Names of the cells that the repair sessions add, apart from the release's of the same sessions
export ECO_NAME_PREFIX = rel11_
