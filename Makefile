# BANBURY-SMEM build
#
# make synth        synthesized netlists of every level
# make place        every level through global and detailed placement
# make signoff      every level to GDS, then the sign-off command and own checks
# make model        protocol models (outside CI)
# make ci           what CI runs

SHELL := /bin/bash
BUILD ?= build
BANKS ?= 32
THREADS ?= 4
LEVELS := smem_bank_group smem_collector smem_top
PARTITIONS := smem_bank_group smem_collector

RTL_PKG := rtl/smem_pkg.sv
RTL := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := $(sort $(wildcard sim/*.sv))

.PHONY: all synth place signoff model ci clean
all: place

include tools/tools.mk
include flow/flow.mk
include model/model.mk

clean:
	rm -rf $(BUILD)/*
