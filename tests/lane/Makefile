# -----------------------------------------------------------------------------
# Makefile  Lane equivalence proof and co-simulation
# -----------------------------------------------------------------------------
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL     ?= rtl
BUILD   ?= build/lane_tests
THREADS ?= 4

.PHONY: all proof cosim

all: proof cosim

proof:
	cd $(ROOT) && tests/lane/prove.sh $(RTL) $(BUILD)/proof

cosim:
	cd $(ROOT) && THREADS=$(THREADS) tests/lane/cosim.sh $(RTL) $(BUILD)/cosim
