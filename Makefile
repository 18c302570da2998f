# ------------------------------------------------------------------------------
# Makefile -- Skipjack-KLE build, check and hand-off targets
# ------------------------------------------------------------------------------

SHELL     := /bin/bash
TOP       := skipjack_kle
BUILD     := build
THREADS   ?= 8

.PHONY: all help
all: place

help:
	@echo "targets: stack synth floorplan place route gds views bench model ci signoff clean"

include tools/tools.mk
include flow/flow.mk
include tb/tb.mk
include model/model.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
