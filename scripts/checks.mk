# Checks of the placed and routed levels, included by the Makefile
