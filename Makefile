NUM_CORES ?= 4
ANTENNA_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PYTHON_EXE
export TMPDIR = /tmp

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
BUILD := $(CURDIR)/build
MODES := func shift capture

# ORFS RUNS
# Each level keeps its whole run under build/LEVEL, so results, logs and reports sit together.
orfs = nice -n 10 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) \
  RESULTS_DIR=$(BUILD)/$(1)/results \
  LOG_DIR=$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(BUILD)/$(1)/reports \
  OBJECTS_DIR=$(BUILD)/$(1)/objects \
  NUM_CORES=$(NUM_CORES) $($(1)_orfs_args)

# Runs a script of our own in the flow's environment, so it sees the level's settings.
orfs_script = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)

# CONTENT STAMPS
# A stage is rerun when the hash of its inputs changes, never on a file date alone. The hash of a stage takes in
# the hash of the stage before it, so a change reruns every stage after it. A stage's settings are the part of
# config.mk before the first stage heading, the corners, and the part under its own heading.
digest = $(shell { echo '$(3)'; \
  awk -v stage='$(2)' '/^\# [A-Z ]+$$/ { section = substr($$0, 3) } section == "" || section == "CORNERS" || section == stage' flow/$(1)/config.mk; \
  sha1sum $(sort $(wildcard $(4))) /dev/null; } | sha1sum | cut -c1-16)
stamp = $(BUILD)/$(1)/stamps/$(2)-$(3)

FLOW_LIB_FILES := $(wildcard flow/lib/*.tcl) flow/context_top/outline.mk

# LEVELS
# A level with flow/LEVEL/route/step.tcl routes globally with that script in place of the flow's step.
# $(1) level, $(2) short name, $(3) RTL files, $(4) synthesis inputs beyond the RTL, $(5) the stamp that makes them
define level_rules
$(1)_synth_hash := $$(call digest,$(1),SYNTHESIS,,$(3) constraints/$(1)/func.sdc $(4))
$(1)_floorplan_hash := $$(call digest,$(1),FLOORPLAN,$$($(1)_synth_hash),$$(FLOW_LIB_FILES) $$(wildcard flow/$(1)/*.tcl constraints/$(1)/*.sdc))
$(1)_place_hash := $$(call digest,$(1),PLACEMENT,$$($(1)_floorplan_hash),$$(FLOW_LIB_FILES) $$(wildcard flow/$(1)/*.tcl constraints/$(1)/*.sdc))
$(1)_cts_hash := $$(call digest,$(1),CLOCK TREE,$$($(1)_place_hash),$$(FLOW_LIB_FILES) $$(wildcard flow/$(1)/*.tcl flow/$(1)/clock/*.tcl constraints/$(1)/*.sdc))
$(1)_route_hash := $$(call digest,$(1),ROUTING,$$($(1)_cts_hash),$$(FLOW_LIB_FILES) $$(wildcard flow/$(1)/*.tcl flow/$(1)/route/*.tcl constraints/$(1)/*.sdc))
$(1)_eco_hash := $$(call digest,$(1),ECO,$$($(1)_route_hash),$$(FLOW_LIB_FILES) $$(wildcard flow/eco/*.tcl flow/$(1)/*.tcl constraints/$(1)/*.sdc))
$(1)_final_hash := $$(call digest,$(1),FINISHING,$$($(1)_eco_hash),$$(FLOW_LIB_FILES) $$(wildcard flow/$(1)/*.tcl flow/$(1)/final/* constraints/$(1)/*.sdc))

.PHONY: synth-$(2) floorplan-$(2) place-$(2) cts-$(2) route-$(2) eco-$(2) final-$(2)
synth-$(2): $$(call stamp,$(1),synth,$$($(1)_synth_hash))
floorplan-$(2): $$(call stamp,$(1),floorplan,$$($(1)_floorplan_hash))
place-$(2): $$(call stamp,$(1),place,$$($(1)_place_hash))
cts-$(2): $$(call stamp,$(1),cts,$$($(1)_cts_hash))
route-$(2): $$(call stamp,$(1),route,$$($(1)_route_hash))
eco-$(2): $$(call stamp,$(1),eco,$$($(1)_eco_hash))
final-$(2): $$(call stamp,$(1),final,$$($(1)_final_hash))

$$(call stamp,$(1),synth,%): $(5)
	rm -f $(BUILD)/$(1)/stamps/*
	rm -f $(BUILD)/$(1)/results/1_* $(BUILD)/$(1)/results/clock_period.txt
	$$(call orfs,$(1)) $(BUILD)/$(1)/results/clock_period.txt
	$$(call orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	$$(call orfs,$(1)) do-synth-report
	mkdir -p $$(@D) && touch $$@

$$(call stamp,$(1),floorplan,%): $$(call stamp,$(1),synth,$$($(1)_synth_hash))
	rm -f $(BUILD)/$(1)/stamps/floorplan-* $(BUILD)/$(1)/stamps/place-* $(BUILD)/$(1)/stamps/cts-* $(BUILD)/$(1)/stamps/route-* $(BUILD)/$(1)/stamps/final-*
	$$(call orfs,$(1)) do-floorplan
	touch $$@

$$(call stamp,$(1),place,%): $$(call stamp,$(1),floorplan,$$($(1)_floorplan_hash))
	rm -f $(BUILD)/$(1)/stamps/place-* $(BUILD)/$(1)/stamps/cts-* $(BUILD)/$(1)/stamps/route-* $(BUILD)/$(1)/stamps/final-*
	$$(call orfs,$(1)) do-place
	touch $$@

$$(call stamp,$(1),cts,%): $$(call stamp,$(1),place,$$($(1)_place_hash))
	rm -f $(BUILD)/$(1)/stamps/cts-* $(BUILD)/$(1)/stamps/route-* $(BUILD)/$(1)/stamps/final-*
	$$(call orfs,$(1)) do-cts
	touch $$@

$$(call stamp,$(1),route,%): $$(call stamp,$(1),cts,$$($(1)_cts_hash))
	rm -f $(BUILD)/$(1)/stamps/route-* $(BUILD)/$(1)/stamps/eco-* $(BUILD)/$(1)/stamps/final-*
	$$(if $$(wildcard flow/$(1)/route/step.tcl), \
	  $$(call orfs_script,$(1),flow/$(1)/route/step.tcl,5_1_grt) \
	    && $$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc, \
	  $$(call orfs,$(1)) do-route)
	touch $$@

# The ECO reads the routed and filled database with its nets renamed apart from instances (flow/eco/names.tcl), so
# it can run again, and its result becomes the routed database that finishing reads. Its repair reads sign-off's extraction of that database, one SPEF a corner.
$$(call stamp,$(1),eco,%): $$(call stamp,$(1),route,$$($(1)_route_hash))
	rm -f $(BUILD)/$(1)/stamps/eco-* $(BUILD)/$(1)/stamps/final-*
	$$(call orfs_script,$(1),flow/eco/names.tcl,5_3_names)
	signoff run signoff/$(1).toml --only parasitics -D layout=5_3_names $($(1)_eco_signoff_args) --out $(BUILD)/$(1)/eco_parasitics
	ECO_PARASITICS=$(BUILD)/$(1)/eco_parasitics/parasitics $$(call orfs_script,$(1),flow/eco/eco.tcl,5_4_eco)
	cp $(BUILD)/$(1)/results/5_4_eco.odb $(BUILD)/$(1)/results/5_route.odb
	cp $(BUILD)/$(1)/results/5_4_eco.sdc $(BUILD)/$(1)/results/5_route.sdc
	touch $$@

# A level with flow/LEVEL/final runs a second ECO round on the ECO's database ahead of finishing, with the views
# that its sign-off reads ($(1)_final_views): taps.tcl lays the supply taps again (5_5_taps.odb), sign-off extracts
# the ECO's database, apb_clock.tcl brings the APB registers' test-mode clock level with the core's (5_5_clock.odb),
# shift_holds.tcl lists the scan data pins and D pins that miss hold in shift mode and, in a second session, in
# capture mode, and mend.tcl repairs them, the engine inputs' functional hold, the electrical limits and the
# functional setup misses and routes what changed (5_6_mend.odb), which becomes the routed database that finishing
# reads. A level with flow/LEVEL/final/engine_holds.tcl (the partition) runs that round instead: sign-off extracts the
# ECO's database, and engine_holds.tcl delays the engine inputs that the top's table (top_engine_inputs.txt beside it)
# shows short of hold and routes what changed (5_5_engine_holds.odb); antennas.tcl then repairs the antenna misses in
# a session of its own and routes the whole level again in detail (5_5_antennas.odb), at ANTENNA_CORES threads, the
# count at which its trial routed clean (runs r22).
# Sign-off's extraction of the ECO's database takes about 47 minutes at the top. It is kept under its own stamp, the
# ECO's hash with the sign-off configuration's, so that a change of the round's scripts alone does not repeat it.
$(1)_final_parasitics_key := $$(shell { echo $$($(1)_eco_hash); sha1sum signoff/$(1).toml signoff/$(1).limits.toml; } | sha1sum | cut -c1-16)
$$(call stamp,$(1),final,%): $$(call stamp,$(1),eco,$$($(1)_eco_hash)) $($(1)_final_prereqs)
	rm -f $(BUILD)/$(1)/stamps/final-* $(BUILD)/$(1)/results/5_7_final_round.odb
	$$(if $$(wildcard flow/$(1)/final/taps.tcl), \
	  $$(call orfs_script,$(1),flow/$(1)/final/taps.tcl,5_5_taps) \
	    && { test -f $(BUILD)/$(1)/stamps/final_parasitics-$$($(1)_final_parasitics_key) \
	      || { rm -f $(BUILD)/$(1)/stamps/final_parasitics-* \
	        && signoff run signoff/$(1).toml --only parasitics -j 8 -D layout=5_4_eco --out $(BUILD)/$(1)/final_parasitics \
	        && touch $(BUILD)/$(1)/stamps/final_parasitics-$$($(1)_final_parasitics_key); }; } \
	    && FINAL_PARASITICS=$(BUILD)/$(1)/final_parasitics/parasitics \
	      $$(call orfs_script,$(1),flow/$(1)/final/apb_clock.tcl,5_5_clock) $($(1)_final_views) \
	    && HOLD_MODE=shift FINAL_PARASITICS=$(BUILD)/$(1)/final_parasitics/parasitics \
	      $$(call orfs_script,$(1),flow/$(1)/final/shift_holds.tcl,5_5_shift_holds) $($(1)_final_views) \
	    && HOLD_MODE=capture FINAL_PARASITICS=$(BUILD)/$(1)/final_parasitics/parasitics \
	      $$(call orfs_script,$(1),flow/$(1)/final/shift_holds.tcl,5_5_capture_holds) $($(1)_final_views) \
	    && FINAL_PARASITICS=$(BUILD)/$(1)/final_parasitics/parasitics \
	      $$(call orfs_script,$(1),flow/$(1)/final/mend.tcl,5_6_mend) $($(1)_final_views) \
	    && cp $(BUILD)/$(1)/results/5_6_mend.odb $(BUILD)/$(1)/results/5_route.odb,)
	$$(if $$(wildcard flow/$(1)/final/engine_holds.tcl), \
	  { test -f $(BUILD)/$(1)/stamps/final_parasitics-$$($(1)_final_parasitics_key) \
	    || { rm -f $(BUILD)/$(1)/stamps/final_parasitics-* \
	      && signoff run signoff/$(1).toml --only parasitics -D layout=5_4_eco --out $(BUILD)/$(1)/final_parasitics \
	      && touch $(BUILD)/$(1)/stamps/final_parasitics-$$($(1)_final_parasitics_key); }; } \
	    && FINAL_PARASITICS=$(BUILD)/$(1)/final_parasitics/parasitics \
	      $$(call orfs_script,$(1),flow/$(1)/final/engine_holds.tcl,5_5_engine_holds) \
	    && $$(call orfs_script,$(1),flow/$(1)/final/antennas.tcl,5_5_antennas) NUM_CORES=$(ANTENNA_CORES) \
	    && cp $(BUILD)/$(1)/results/5_5_antennas.odb $(BUILD)/$(1)/results/5_route.odb,)
	$$(call orfs,$(1)) do-finish
	$$(call orfs,$(1)) do-gds
	touch $$@

# A stamp without its database is stale.
$$(foreach stage,synth:1_synth floorplan:2_floorplan place:3_place cts:4_cts route:5_3_fillcell eco:5_4_eco final:6_final, \
  $$(if $$(wildcard $(BUILD)/$(1)/results/$$(lastword $$(subst :, ,$$(stage))).odb),, \
    $$(shell rm -f $(BUILD)/$(1)/stamps/$$(firstword $$(subst :, ,$$(stage)))-*)))

.PHONY: check-placed-$(2) check-floorplan-$(2) report-$(2) early-$(2)
check-placed-$(2): place-$(2)
	for mode in $(MODES); do \
	  CHECK_ODB=$(BUILD)/$(1)/results/3_place.odb CHECK_SDC=$(CURDIR)/constraints/$(1)/$$$$mode.sdc CHECK_MODE=$$$$mode \
	    $$(call orfs_script,$(1),flow/lib/check_placed.tcl,check_placed_$$$$mode) | grep -v '^read_liberty'; \
	done

check-floorplan-$(2): place-$(2)
	CHECK_ODB=$(BUILD)/$(1)/results/3_place.odb CHECK_SYNTH_ODB=$(BUILD)/$(1)/results/1_synth.odb \
	  $$(call orfs_script,$(1),scripts/check_floorplan.py,check_floorplan)

# A level whose flow sets ideal latencies before its tree is reported with them too.
report-$(2): place-$(2)
	for mode in $(MODES); do \
	  sdc=$(CURDIR)/constraints/$(1)/$$$$mode.sdc; \
	  if [ -f flow/$(1)/ideal_latency.tcl ]; then \
	    { cat $$$$sdc; echo "source $(CURDIR)/flow/$(1)/ideal_latency.tcl"; } > $(BUILD)/$(1)/reports/$$$$mode.ideal.sdc; \
	    sdc=$(BUILD)/$(1)/reports/$$$$mode.ideal.sdc; \
	  fi; \
	  CHECK_ODB=$(BUILD)/$(1)/results/3_place.odb CHECK_SDC=$$$$sdc CHECK_MODE=$$$$mode \
	    $$(call orfs_script,$(1),flow/lib/report_placed.tcl,placed_$$$$mode) > $(BUILD)/$(1)/reports/placed_$$$$mode.txt; \
	  grep ' WNS ' $(BUILD)/$(1)/reports/placed_$$$$mode.txt; \
	done

early-$(2): place-$(2)
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/results/3_place.odb --out $(BUILD)/$(1)/early
endef

# PARTITION
PARTITION_RTL ?= rtl/common/clock_gate.sv $(wildcard rtl/partition/*.sv)
ifeq ($(origin PARTITION_RTL),command line)
  context_partition_orfs_args := VERILOG_FILES="$(abspath $(PARTITION_RTL))"
endif
$(eval $(call level_rules,context_partition,partition,$(PARTITION_RTL),))

# TOP
# The top reads the partition's abstract, written after its clock tree so that the views carry the tree's
# latency, one corner a session, by scripts/write_views.tcl without the constraints' driving cells. With them, the
# views read hold into the partition 0.07 to 0.11 ns high at fast, and the top's clock stage delayed engine inputs
# for it: about 200 hold cells at the west end of each partition's pins, where the port band then overflowed in
# global routing (runs r25).
TOP_RTL ?= $(wildcard rtl/common/*.sv rtl/line_buffer/*.sv rtl/top/*.sv)
ifeq ($(origin TOP_RTL),command line)
  context_top_orfs_args := VERILOG_FILES="$(abspath $(TOP_RTL))"
endif
PARTITION_ABSTRACT := $(BUILD)/context_partition/abstract
# The top's ECO reads its extraction with the views that its flow reads.
context_top_eco_signoff_args := -D partition_views=build/context_partition/abstract
partition_abstract_key := $(shell { echo $(context_partition_cts_hash); sha1sum scripts/write_views.tcl; } | sha1sum | cut -c1-16)
partition_abstract_stamp := $(PARTITION_ABSTRACT)/$(partition_abstract_key)
# The top's second ECO round, ahead of finishing, reads the partition's routed views, as sign-off does. Their stamp
# takes in the partition's final stage and the script that writes them.
PARTITION_ROUTED_VIEWS := $(BUILD)/context_partition/abstract_routed
partition_views_key := $(shell { echo $(context_partition_final_hash); sha1sum scripts/write_views.tcl; } | sha1sum | cut -c1-16)
context_top_final_prereqs := $(PARTITION_ROUTED_VIEWS)/$(partition_views_key)
context_top_final_views := PARTITION_ABSTRACT=$(PARTITION_ROUTED_VIEWS)
$(eval $(call level_rules,context_top,top,$(TOP_RTL),$(wildcard $(PARTITION_ABSTRACT)/*.lef $(PARTITION_ABSTRACT)/*.lib),$(partition_abstract_stamp)))

# HOLD ECO
# The top's functional hold is read again on its finished layout, from sign-off's extraction of it, and the last
# misses are delayed there (flow/context_top/hold/hold.tcl): the final round sets the line-buffer inputs' hold before
# its own edits and routing. The final round's database is kept as 5_7_final_round.odb, so that this stage can run
# again on it, and the stage's result is finished again into 6_final.
TOP_RESULTS := $(BUILD)/context_top/results
context_top_hold_hash := $(call digest,context_top,HOLD ECO,$(context_top_final_hash),$(wildcard flow/context_top/hold/*.tcl) constraints/context_top/func.sdc)
context_top_hold_parasitics_key := $(shell { echo $(context_top_final_hash); sha1sum signoff/context_top.toml signoff/context_top.limits.toml; } | sha1sum | cut -c1-16)
$(if $(wildcard $(TOP_RESULTS)/6_2_hold.odb),,$(shell rm -f $(BUILD)/context_top/stamps/hold-*))

.PHONY: hold-top
hold-top: $(call stamp,context_top,hold,$(context_top_hold_hash))
$(call stamp,context_top,hold,%): $(call stamp,context_top,final,$(context_top_final_hash)) $(PARTITION_ROUTED_VIEWS)/$(partition_views_key)
	rm -f $(BUILD)/context_top/stamps/hold-*
	test -f $(TOP_RESULTS)/5_7_final_round.odb || cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/5_7_final_round.odb
	test -f $(BUILD)/context_top/stamps/hold_parasitics-$(context_top_hold_parasitics_key) \
	  || { rm -f $(BUILD)/context_top/stamps/hold_parasitics-* \
	    && signoff run signoff/context_top.toml --only parasitics -j 8 -D layout=5_7_final_round \
	      --out $(BUILD)/context_top/hold_parasitics \
	    && touch $(BUILD)/context_top/stamps/hold_parasitics-$(context_top_hold_parasitics_key); }
	HOLD_PARASITICS=$(BUILD)/context_top/hold_parasitics/parasitics \
	  $(call orfs_script,context_top,flow/context_top/hold/hold.tcl,6_2_hold) $(context_top_final_views)
	cp $(TOP_RESULTS)/6_2_hold.odb $(TOP_RESULTS)/5_route.odb
	$(call orfs,context_top) do-finish
	$(call orfs,context_top) do-gds
	touch $@

.PHONY: abstract-partition
abstract-partition: $(partition_abstract_stamp)
$(partition_abstract_stamp): $(call stamp,context_partition,cts,$(context_partition_cts_hash))
	rm -rf $(PARTITION_ABSTRACT) && mkdir -p $(PARTITION_ABSTRACT)
	for corner in slow fast typ; do \
	  $(call orfs_script,context_partition,scripts/write_views.tcl,write_abstract_$$corner) ABSTRACT_SOURCE=4_cts \
	    CORNERS=$$corner; \
	  mv $(BUILD)/context_partition/results/context_partition_$$corner.lib $(PARTITION_ABSTRACT)/; \
	done
	mv $(BUILD)/context_partition/results/context_partition.lef $(PARTITION_ABSTRACT)/
	touch $@

# ROUTED VIEWS
# Sign-off of the top reads the partition's timing views written from its routed database and extracted wires,
# one corner a session, into a folder of their own: the top's flow keeps the views that its synthesis read.
# scripts/write_views.tcl writes them from the final constraints without their set_driving_cell commands, which
# write_timing_model would count into every arc (see that script). The views that the top's flow reads (ABSTRACT
# above) are written the same way from the partition's clock-tree database.
.PHONY: abstract-routed-partition
abstract-routed-partition: $(PARTITION_ROUTED_VIEWS)/$(partition_views_key)
$(PARTITION_ROUTED_VIEWS)/$(partition_views_key): $(call stamp,context_partition,final,$(context_partition_final_hash))
	rm -rf $(PARTITION_ROUTED_VIEWS) && mkdir -p $(PARTITION_ROUTED_VIEWS)
	for corner in slow fast typ; do \
	  $(call orfs_script,context_partition,scripts/write_views.tcl,write_views_$$corner) ABSTRACT_SOURCE=6_final \
	    CORNERS=$$corner; \
	  mv $(BUILD)/context_partition/results/context_partition_$$corner.lib $(PARTITION_ROUTED_VIEWS)/; \
	done
	mv $(BUILD)/context_partition/results/context_partition.lef $(PARTITION_ROUTED_VIEWS)/
	touch $@

# TOP VIEWS
# The top's LEF and timing views for chip integration, written like the partition's routed views above: from its
# final database and extracted wires, with the partitions' routed views, one corner a session, without the
# constraints' driving cells (the chip's own cells drive the top's pins).
# The typical view reads the SRAM's and the partition's typical views beside the standard cells: the platform's list
# for that corner holds the standard cells alone, and the first top views written without them (runs r26) kept 128
# of the 5,096 timing arcs of the slow and fast views.
TOP_VIEWS := $(BUILD)/context_top/abstract_routed
TOP_TYP_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(PARTITION_ROUTED_VIEWS)/context_partition_typ.lib
top_views_key := $(shell { echo $(context_top_hold_hash) $(partition_views_key) $(TOP_TYP_LIB_FILES); sha1sum scripts/write_views.tcl; } | sha1sum | cut -c1-16)
.PHONY: abstract-routed-top
abstract-routed-top: $(TOP_VIEWS)/$(top_views_key)
$(TOP_VIEWS)/$(top_views_key): $(call stamp,context_top,hold,$(context_top_hold_hash)) $(PARTITION_ROUTED_VIEWS)/$(partition_views_key)
	rm -rf $(TOP_VIEWS) && mkdir -p $(TOP_VIEWS)
	for corner in slow fast typ; do \
	  $(call orfs_script,context_top,scripts/write_views.tcl,write_views_$$corner) ABSTRACT_SOURCE=6_final \
	    CORNERS=$$corner $(context_top_final_views) TYP_LIB_FILES="$(TOP_TYP_LIB_FILES)"; \
	  mv $(BUILD)/context_top/results/context_top_$$corner.lib $(TOP_VIEWS)/; \
	done
	mv $(BUILD)/context_top/results/context_top.lef $(TOP_VIEWS)/
	touch $@

# ENGINE-INPUT TABLE
# The partition's final round reads the top's slack at its engine inputs from flow/context_partition/final/
# top_engine_inputs.txt. This target writes that table afresh from the top's clock-step database of its final round
# (build/context_top/reports/engine_input_slack.txt); it is copied in by hand. Its figures hold only while the
# partition views that the top read were written from the partition before that round, since the round adds its
# delay to what the table shows.
.PHONY: engine-input-slack
engine-input-slack: final-top
	ENGINE_SLACK_OUT=$(BUILD)/context_top/reports/engine_input_slack.txt \
	  FINAL_PARASITICS=$(BUILD)/context_top/final_parasitics/parasitics \
	  $(call orfs_script,context_top,scripts/engine_input_slack.tcl,engine_input_slack) $(context_top_final_views)

# CI
# The partition through placement, then the checks that must stop a landing. The sign-off runs of the RTL go
# side by side with the flow; each signoff run has its own folder, since a run empties it.
CI := $(BUILD)/ci
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-layout ci-flow ci-early
# The two halves run side by side as separate serial makes: ORFS names several stages on one command line, and
# a parallel make would start them together.
ci:
	mkdir -p $(CI)
	{ $(MAKE) -j1 ci-function > $(CI)/function.log 2>&1; echo $$? > $(CI)/function.rc; } & \
	layout=0; $(MAKE) -j1 ci-layout || layout=$$?; \
	wait; cat $(CI)/function.log; \
	echo "ci-layout exit $$layout, ci-function exit $$(cat $(CI)/function.rc)"; \
	test $$layout -eq 0 && test "$$(cat $(CI)/function.rc)" -eq 0

ci-function:
	signoff run signoff/context_partition.toml --only $(SIGNOFF_FUNCTION) --out $(CI)/partition_function
	signoff run signoff/context_top.toml --only $(SIGNOFF_FUNCTION) --out $(CI)/top_function
	scripts/reset_x_sim.sh
	scripts/reset_x_sim.sh --selftest
	scripts/assertion_check.sh

ci-layout: ci-flow
	$(MAKE) -j1 check-floorplan-selftest
	$(MAKE) -j1 check-placed-selftest
	$(MAKE) -j1 ci-early

ci-flow: place-partition check-placed-partition check-floorplan-partition report-partition

ci-early: place-partition synth-top
	signoff run signoff/context_partition.toml --early $(BUILD)/context_partition/results/3_place.odb --out $(CI)/partition_early
	signoff run signoff/context_top.toml --early $(BUILD)/context_top/results/1_2_yosys.v --out $(CI)/top_early \
	  -D partition_views=build/context_partition/abstract

# CHECK SELF-TEST
# Each damaged copy must make check-floorplan fail. The copies live in build/context_partition/selftest.
SELFTEST := $(BUILD)/context_partition/selftest
.PHONY: check-floorplan-selftest
check-floorplan-selftest: place-partition
	rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	for damage in window_cell pin_order broken_chain; do \
	  CHECK_ODB=$(BUILD)/context_partition/results/3_place.odb DAMAGE=$$damage DAMAGED_ODB=$(SELFTEST)/$$damage.odb \
	    $(call orfs_script,context_partition,flow/lib/damage.tcl,damage_$$damage) > /dev/null; \
	  if CHECK_ODB=$(SELFTEST)/$$damage.odb CHECK_SYNTH_ODB=$(BUILD)/context_partition/results/1_synth.odb \
	      $(call orfs_script,context_partition,scripts/check_floorplan.py,selftest_$$damage) > $(SELFTEST)/$$damage.log; then \
	    echo "check-floorplan passed a database with $$damage"; exit 1; \
	  fi; \
	  grep FAIL: $(SELFTEST)/$$damage.log; \
	done
	if CHECK_ODB=$(BUILD)/context_partition/results/3_place.odb CHECK_SYNTH_ODB=$(BUILD)/context_partition/results/1_synth.odb \
	    $(call orfs_script,context_partition,scripts/check_floorplan.py,selftest_layer) MAX_ROUTING_LAYER=Metal5 \
	    > $(SELFTEST)/layer.log; then \
	  echo "check-floorplan passed signals on Metal5"; exit 1; \
	fi
	grep FAIL: $(SELFTEST)/layer.log
	@echo "check-floorplan failed on every damaged input"

# Each damaged copy of a placed database or of the func constraints must make check-placed fail.
.PHONY: check-placed-selftest
check-placed-selftest: place-partition
	rm -rf $(SELFTEST)/placed && mkdir -p $(SELFTEST)/placed
	CHECK_ODB=$(BUILD)/context_partition/results/3_place.odb DAMAGE=open_supply DAMAGED_ODB=$(SELFTEST)/placed/open_supply.odb \
	  $(call orfs_script,context_partition,flow/lib/damage.tcl,damage_open_supply) > /dev/null
	sed 's/get_ports rst_n\]/get_ports reset_n]/' constraints/context_partition/func.sdc > $(SELFTEST)/placed/unmatched.sdc
	grep -v 'engine_outputs$$' constraints/context_partition/func.sdc > $(SELFTEST)/placed/unconstrained.sdc
	for damage in open_supply:func.sdc good:unmatched.sdc good:unconstrained.sdc; do \
	  odb=$${damage%%:*}; sdc=$${damage##*:}; \
	  odb_file=$$([ $$odb = good ] && echo $(BUILD)/context_partition/results/3_place.odb || echo $(SELFTEST)/placed/$$odb.odb); \
	  sdc_file=$$([ $$sdc = func.sdc ] && echo $(CURDIR)/constraints/context_partition/func.sdc || echo $(SELFTEST)/placed/$$sdc); \
	  if CHECK_ODB=$$odb_file CHECK_SDC=$$sdc_file CHECK_MODE=func \
	      $(call orfs_script,context_partition,flow/lib/check_placed.tcl,selftest_$$odb_$$sdc) > $(SELFTEST)/placed/$$odb.$$sdc.log; then \
	    echo "check-placed passed $$damage"; exit 1; \
	  fi; \
	  grep FAIL: $(SELFTEST)/placed/$$odb.$$sdc.log | head -3; \
	done
	@echo "check-placed failed on every damaged input"

# A macro moved onto its neighbour must make check-placed fail at the top.
.PHONY: check-macro-selftest
check-macro-selftest: place-top
	mkdir -p $(BUILD)/context_top/selftest
	CHECK_ODB=$(BUILD)/context_top/results/3_place.odb DAMAGE=macro_overlap DAMAGED_ODB=$(BUILD)/context_top/selftest/macro_overlap.odb \
	  $(call orfs_script,context_top,flow/lib/damage.tcl,damage_macro_overlap) > /dev/null
	if CHECK_ODB=$(BUILD)/context_top/selftest/macro_overlap.odb CHECK_SDC=$(CURDIR)/constraints/context_top/func.sdc CHECK_MODE=func \
	    $(call orfs_script,context_top,flow/lib/check_placed.tcl,selftest_macro) > $(BUILD)/context_top/selftest/macro_overlap.log; then \
	  echo "check-placed passed overlapping macros"; exit 1; \
	fi
	grep FAIL: $(BUILD)/context_top/selftest/macro_overlap.log
	@echo "check-placed failed on overlapping macros"

# SCAN SHIFT
# Every chain shifted in simulation on the layout's netlist, scan_en changed at the earliest allowed time.
SCAN_SIM := $(BUILD)/scan_shift
.PHONY: scan-shift-sim scan-shift-sim-top
scan-shift-sim: place-partition
	mkdir -p $(SCAN_SIM)
	scripts/scan_shift_sim.sh --write-netlist $(BUILD)/context_partition/results/3_place.odb $(SCAN_SIM)/context_partition.v
	scripts/scan_shift_sim.sh --partition $(SCAN_SIM)/context_partition.v --out $(SCAN_SIM)/partition
	scripts/scan_shift_sim.sh --partition $(SCAN_SIM)/context_partition.v --out $(SCAN_SIM)/partition --selftest

scan-shift-sim-top: scan-shift-sim place-top
	scripts/scan_shift_sim.sh --write-netlist $(BUILD)/context_top/results/3_place.odb $(SCAN_SIM)/context_top.v \
	  $(PARTITION_ABSTRACT)/context_partition_slow.lib
	scripts/scan_shift_sim.sh --top $(SCAN_SIM)/context_top.v --partition $(SCAN_SIM)/context_partition.v --out $(SCAN_SIM)/top

# The partition's routed netlist with its extracted delays at each corner, scan_en changed at that corner's
# earliest allowed time (56 ns after the last rising edge at slow, 35 ns at fast).
ROUTED_SCAN_SIM := $(SCAN_SIM)/routed
.PHONY: scan-shift-sim-routed
scan-shift-sim-routed: final-partition
	mkdir -p $(ROUTED_SCAN_SIM)
	scripts/scan_shift_sim.sh --write-netlist $(BUILD)/context_partition/results/6_final.odb \
	  $(ROUTED_SCAN_SIM)/context_partition.v
	for corner in slow fast; do \
	  scan_en_ns=$$([ $$corner = slow ] && echo 56 || echo 35); \
	  SDF_ODB=$(BUILD)/context_partition/results/6_final.odb SDF_SPEF=$(BUILD)/context_partition/results/6_final.spef \
	    SDF_CORNER=$$corner SDF_OUT=$(ROUTED_SCAN_SIM)/context_partition_$$corner.sdf \
	    openroad -no_init -exit -threads 4 tests/scan_shift/write_sdf.tcl > $(ROUTED_SCAN_SIM)/write_sdf_$$corner.log 2>&1 \
	    || { tail -5 $(ROUTED_SCAN_SIM)/write_sdf_$$corner.log; exit 1; }; \
	  scripts/scan_shift_sim.sh --partition $(ROUTED_SCAN_SIM)/context_partition.v \
	    --partition-sdf $(ROUTED_SCAN_SIM)/context_partition_$$corner.sdf --scan-en-ns $$scan_en_ns \
	    --out $(ROUTED_SCAN_SIM)/$$corner || exit 1; \
	done
	scripts/scan_shift_sim.sh --partition $(ROUTED_SCAN_SIM)/context_partition.v \
	  --partition-sdf $(ROUTED_SCAN_SIM)/context_partition_slow.sdf --out $(ROUTED_SCAN_SIM)/slow --selftest

# The top's routed netlist with its four routed partitions, each level with its own extracted delays at each
# corner (the top's SDF read with the partition's routed view of that corner). Both corners run, and the target
# fails after them if either failed.
.PHONY: scan-shift-sim-top-routed
scan-shift-sim-top-routed: scan-shift-sim-routed hold-top abstract-routed-partition
	scripts/scan_shift_sim.sh --write-netlist $(BUILD)/context_top/results/6_final.odb $(ROUTED_SCAN_SIM)/context_top.v \
	  $(PARTITION_ROUTED_VIEWS)/context_partition_slow.lib
	failed=""; for corner in slow fast; do \
	  scan_en_ns=$$([ $$corner = slow ] && echo 56 || echo 35); \
	  SDF_ODB=$(BUILD)/context_top/results/6_final.odb SDF_SPEF=$(BUILD)/context_top/results/6_final.spef \
	    SDF_CORNER=$$corner SDF_OUT=$(ROUTED_SCAN_SIM)/context_top_$$corner.sdf \
	    SDF_LIBS=$(PARTITION_ROUTED_VIEWS)/context_partition_$$corner.lib \
	    openroad -no_init -exit -threads 4 tests/scan_shift/write_sdf.tcl > $(ROUTED_SCAN_SIM)/write_sdf_top_$$corner.log 2>&1 \
	    || { tail -5 $(ROUTED_SCAN_SIM)/write_sdf_top_$$corner.log; exit 1; }; \
	  scripts/scan_shift_sim.sh --top $(ROUTED_SCAN_SIM)/context_top.v --partition $(ROUTED_SCAN_SIM)/context_partition.v \
	    --top-sdf $(ROUTED_SCAN_SIM)/context_top_$$corner.sdf \
	    --partition-sdf $(ROUTED_SCAN_SIM)/context_partition_$$corner.sdf --scan-en-ns $$scan_en_ns \
	    --out $(ROUTED_SCAN_SIM)/top_$$corner || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "scan-shift-sim-top-routed: failed at:$$failed"; exit 1; fi

# SHIFT-MODE EXCEPTIONS
# Structural proof of shift mode's multicycle and false paths inside clk (constraints/context_top/shift.sdc, SHIFT
# GROUPS) on the routed netlists: with test_mode and scan_en at 1, every endpoint of those paths is a scan flop's D
# whose SCE is 1, a clock gate held open or an SRAM port held off. Its self-test frees one flop's SCE.
SHIFT_PROOF := $(BUILD)/shift_exceptions
SHIFT_PROOF_ARGS = --top $(SHIFT_PROOF)/context_top.v --partition $(SHIFT_PROOF)/context_partition.v \
  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
.PHONY: shift-exceptions-proof
shift-exceptions-proof: final-partition hold-top abstract-routed-partition
	mkdir -p $(SHIFT_PROOF)
	scripts/scan_shift_sim.sh --write-netlist $(BUILD)/context_partition/results/6_final.odb $(SHIFT_PROOF)/context_partition.v
	scripts/scan_shift_sim.sh --write-netlist $(BUILD)/context_top/results/6_final.odb $(SHIFT_PROOF)/context_top.v \
	  $(PARTITION_ROUTED_VIEWS)/context_partition_slow.lib
	scripts/shift_exceptions_proof.py $(SHIFT_PROOF_ARGS)
	scripts/shift_exceptions_proof.py --selftest $(SHIFT_PROOF_ARGS)

# LAYOUT CHECKS
# Shift stagger, hold-buffer share, keep-out and flat timing of the routed levels, which signoff does not measure.
LAYOUT_CHECKS := $(BUILD)/layout_checks
.PHONY: layout-checks layout-checks-selftest
layout-checks: final-partition hold-top
	NUM_CORES=$(NUM_CORES) scripts/layout_checks.sh --out $(LAYOUT_CHECKS) --stage final

layout-checks-selftest: final-partition hold-top
	NUM_CORES=$(NUM_CORES) scripts/layout_checks.sh --out $(LAYOUT_CHECKS) --stage final --selftest

# SIGN-OFF
# Every level to GDS, the sign-off command on each (and on each level's shift configuration for its power and IR
# drop), and the team's own checks.
.PHONY: signoff
# Each step runs even when one before it failed, and the target fails if any did.
signoff: final-partition hold-top abstract-routed-partition abstract-routed-top
	failed=""; \
	signoff run signoff/context_partition.toml --out $(BUILD)/signoff/context_partition || failed="$$failed partition"; \
	signoff run signoff/context_top.toml --out $(BUILD)/signoff/context_top || failed="$$failed top"; \
	signoff run signoff/context_partition_shift.toml --only power,ir --out $(BUILD)/signoff/context_partition_shift \
	  || failed="$$failed partition_shift"; \
	signoff run signoff/context_top_shift.toml --only power,ir --out $(BUILD)/signoff/context_top_shift \
	  || failed="$$failed top_shift"; \
	scripts/reset_x_sim.sh || failed="$$failed reset_x_sim"; \
	for check in scan-shift-sim-routed scan-shift-sim-top-routed shift-exceptions-proof layout-checks layout-checks-selftest; do \
	  $(MAKE) -j1 $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# MODELS
.PHONY: model
model:
	if [ -f model/Makefile ]; then $(MAKE) -C model; fi

.PHONY: help
help:
	@echo "make synth-partition floorplan-partition place-partition"
	@echo "make synth-top floorplan-top place-top hold-top"
	@echo "make abstract-routed-partition abstract-routed-top"
	@echo "make check-placed-partition check-floorplan-partition report-partition early-partition"
	@echo "make ci ci-function ci-layout ci-flow ci-early check-floorplan-selftest model"
