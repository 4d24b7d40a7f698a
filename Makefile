NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python
export FLOW_HOME PYTHON_EXE
export TMPDIR = /tmp

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
BUILD := $(CURDIR)/build

# ORFS RUNS
# Each level keeps its whole run under build/LEVEL, so results, logs and reports sit together.
orfs = nice -n 10 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) \
  RESULTS_DIR=$(BUILD)/$(1)/results \
  LOG_DIR=$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(BUILD)/$(1)/reports \
  OBJECTS_DIR=$(BUILD)/$(1)/objects \
  NUM_CORES=$(NUM_CORES) $(ORFS_ARGS)

# CONTENT STAMPS
# A stage is rerun when the hash of its inputs changes, never on a file date alone. The hash of a stage takes in
# the hash of the stage before it, so a change reruns every stage after it. A stage's settings are the part of
# config.mk before the first stage heading and the part under its own heading.
digest = $(shell { echo '$(3)'; \
  awk -v stage='$(2)' '/^\# [A-Z ]+$$/ { section = substr($$0, 3) } section == "" || section == "CORNERS" || section == stage' flow/$(1)/config.mk; \
  sha1sum $(sort $(wildcard $(4))) /dev/null; } | sha1sum | cut -c1-16)
stamp = $(BUILD)/$(1)/stamps/$(2)-$(3)

FLOW_LIB_FILES := $(wildcard flow/lib/*.tcl)

# PARTITION
PARTITION_RTL ?= rtl/common/clock_gate.sv $(wildcard rtl/partition/*.sv)
PARTITION_SDC := $(wildcard constraints/context_partition/*.sdc)
partition_synth_hash := $(call digest,context_partition,SYNTHESIS,,$(PARTITION_RTL) constraints/context_partition/func.sdc)
partition_floorplan_hash := $(call digest,context_partition,FLOORPLAN,$(partition_synth_hash),$(FLOW_LIB_FILES) $(wildcard flow/context_partition/*.tcl) $(PARTITION_SDC) flow/context_top/outline.mk)
partition_place_hash := $(call digest,context_partition,PLACEMENT,$(partition_floorplan_hash),$(FLOW_LIB_FILES) $(wildcard flow/context_partition/*.tcl) $(PARTITION_SDC))

PARTITION_RESULTS := $(BUILD)/context_partition/results
ifeq ($(origin PARTITION_RTL),command line)
  partition_orfs_args := VERILOG_FILES="$(abspath $(PARTITION_RTL))"
endif

.PHONY: synth-partition floorplan-partition place-partition
synth-partition: $(call stamp,context_partition,synth,$(partition_synth_hash))
floorplan-partition: $(call stamp,context_partition,floorplan,$(partition_floorplan_hash))
place-partition: $(call stamp,context_partition,place,$(partition_place_hash))

$(call stamp,context_partition,synth,%):
	rm -f $(BUILD)/context_partition/stamps/*
	@test -n "$(PARTITION_RTL)" || { echo "no partition RTL under rtl/partition"; exit 1; }
	rm -f $(PARTITION_RESULTS)/1_* $(PARTITION_RESULTS)/clock_period.txt
	$(call orfs,context_partition) $(partition_orfs_args) $(PARTITION_RESULTS)/clock_period.txt
	$(call orfs,context_partition) $(partition_orfs_args) do-yosys-canonicalize do-yosys do-1_synth
	$(call orfs,context_partition) $(partition_orfs_args) synth-report
	mkdir -p $(@D) && touch $@

$(call stamp,context_partition,floorplan,%): $(call stamp,context_partition,synth,$(partition_synth_hash))
	rm -f $(BUILD)/context_partition/stamps/floorplan-* $(BUILD)/context_partition/stamps/place-*
	$(call orfs,context_partition) $(partition_orfs_args) do-floorplan
	touch $@

$(call stamp,context_partition,place,%): $(call stamp,context_partition,floorplan,$(partition_floorplan_hash))
	rm -f $(BUILD)/context_partition/stamps/place-*
	$(call orfs,context_partition) $(partition_orfs_args) do-place
	touch $@

# A stamp without its database is stale.
$(foreach stage,synth:1_synth floorplan:2_floorplan place:3_place, \
  $(if $(wildcard $(PARTITION_RESULTS)/$(lastword $(subst :, ,$(stage))).odb),, \
    $(shell rm -f $(BUILD)/context_partition/stamps/$(firstword $(subst :, ,$(stage)))-*)))

.PHONY: help
help:
	@echo "make synth-partition floorplan-partition place-partition"
	@echo "make synth-top floorplan-top place-top"
	@echo "make ci-flow | check-floorplan-selftest | model"
