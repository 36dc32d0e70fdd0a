# Mosbach-CLS classifier

BUILD ?= build
THREADS ?= 4

.PHONY: all help
all: help

help:
	@echo "make sim       run both testbenches on the RTL"
	@echo "make synth     synthesize the slice and the top"
	@echo "make place     floorplan and place the slice and the top"
	@echo "make check     the project's own checks on the placed design"
	@echo "make ci        what continuous integration runs"

include tb/tb.mk
include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include scripts/scripts.mk
