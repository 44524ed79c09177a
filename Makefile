SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD := build
SIGNOFF_CONFIG := signoff/cfm_top.toml
THREADS ?= 8

-include tools/cfm.mk
-include flow/flow.mk
-include model/model.mk

.PHONY: all ci function early-check signoff clean

all: place

# sign-off function groups, as CI runs them
function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
