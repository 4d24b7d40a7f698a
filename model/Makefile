SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := lb_messages lb_bank_pipeline

.PHONY: all python throughput murphi rumur $(MODELS)
all: python throughput murphi

python:
	python3 -m unittest discover -s $(CURDIR)

throughput:
	python3 $(CURDIR)/throughput.py

murphi: $(MODELS)

rumur:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y rumur; }

# A model that runs out of time fails like one that finds an error.
$(MODELS): rumur
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) --output $(BUILD)/$@.c $(CURDIR)/$@.m
	cc -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	{ time nice timeout $(MODEL_TIMEOUT) $(BUILD)/$@; } > $(BUILD)/$@.log 2>&1 \
	  || { tail -40 $(BUILD)/$@.log; echo "$@: FAIL"; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log || { echo "$@: FAIL"; exit 1; }
	grep -E "states, .* rules fired|^real" $(BUILD)/$@.log
	echo "$@: PASS"
