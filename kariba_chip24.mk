# Kariba-COR 24-channel derivative kariba_chip24: make -f kariba_chip24.mk TARGET
# The release's Makefile is read unchanged, for the lane and the shared checks. Every derivative
# target starts with chip24-.

include Makefile
include flow/kariba_chip24/chip24.mk
