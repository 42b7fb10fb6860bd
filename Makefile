# ==========================================================================
# Makefile  Build, test and sign-off entry points
# ==========================================================================

BUILD ?= build
NPROC ?= 4

.PHONY: all help
all: help

help:
	@echo "targets: bench synth place route signoff ci"

-include tools/tools.mk
-include tb/bench.mk
-include flow/flow.mk
