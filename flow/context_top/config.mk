PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR := $(PROJECT_ROOT)/flow/context_top
export FLOW_LIB := $(PROJECT_ROOT)/flow/lib
include $(PROJECT_ROOT)/flow/context_top/outline.mk

export DESIGN_NAME = context_top
export DESIGN_NICKNAME = context_top
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/line_buffer/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/context_top/func.sdc

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export PARTITION_ABSTRACT = $(PROJECT_ROOT)/build/context_partition/abstract
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(PARTITION_ABSTRACT)/context_partition.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(PROJECT_ROOT)/build/context_partition/results/6_final.gds

# CORNERS
# Synthesis maps against the slow corner, with the partition as its abstract.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
                        $(PARTITION_ABSTRACT)/context_partition_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                        $(PARTITION_ABSTRACT)/context_partition_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(PARTITION_ABSTRACT)/context_partition_slow.lib
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1

# FLOORPLAN
export SRAM_NAME = $(SRAM)
export CORE_UTILIZATION = $(TOP_UTILIZATION)
export CORE_ASPECT_RATIO = $(TOP_ASPECT_RATIO)
export CORE_MARGIN = $(TOP_MARGIN_UM)
export LOAD_ADDITIONAL_FILES = 0
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/scan.tcl
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_LIB)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_LIB)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_DIR)/taps.tcl
export SCAN_CHAINS = 16

# PLACEMENT
export PLACE_DENSITY = 0.62
export PLACED_UTILIZATION_LIMIT = 62
# Timing-driven placement stopped in its rebuffering (RSZ-2008 on an input port buffer) with the bank fences in, so
# the fences group the banks and repair after placement closes timing.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export PRE_RESIZE_TCL = $(BLOCK_DIR)/resize_begin.tcl
export POST_RESIZE_TCL = $(BLOCK_DIR)/resize_end.tcl
export PRE_DETAIL_PLACE_TCL = $(BLOCK_DIR)/fences.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/place_repair.tcl

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
# 250 um between the root's repeaters: at 100 um the register tree carried about 20 levels of single-fanout
# buf_16 repeaters and the top's registers took the edge at 6.52 ns (slow); at 250 um, 6.18 ns, with the same
# strip offsets (runs r12, probe 2).
export CTS_BUF_DISTANCE = 250
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_DIR)/clock/pre_cts.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock/post_cts.tcl
# 0.5 ns at fast is the bound, and a cell branch scales about 2.3 times from fast to slow.
export SRAM_CLOCK_OFFSET_NS = 1.15
export FLOW_SDC_FILE = $(SDC_FILE)
# ROUTING
# Antenna diodes at the partitions' pins, whose abstract states no antenna areas (route/global_route.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route/global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# Antennas are repaired on the routed wires, by the ECO stage's diodes (flow/eco/eco.tcl). Repair after global
# routing found 1,140 violations, added 578 jumpers and 845 diodes, and its incremental reroute of 2,433 nets around
# the last overflow ran on one thread for more than 1 h 40 min without ending (runs r15); the flow's repair after
# detailed routing reroutes the same way.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The last overflow goes to the detailed router. The global router's congestion rounds left 1,318 overflowing
# cells after 5, 506 after 10 and 447 after 15, most of them in the port band under partition 3 and at macro
# edges (runs r14), so 15 rounds serve.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion
# Repair after global routing legalizes its buffers with no hook to keep them in the bank fences.
export SKIP_INCREMENTAL_REPAIR = 1

# FINISHING
# Ahead of finishing, a second ECO round (flow/context_top/final) lays the supply taps again over straps that reach the
# edge, lists the scan data pins and D pins below SHIFT_HOLD_MARGIN ns of hold in shift and capture modes, delays them,
# delays the engine inputs short of functional hold, repairs the functional
# misses that sign-off's views show with the ECO's margins, and routes what changed. With the taps of runs r16, the
# flow's drop analysis of VSS had stopped the final report (PSM-0069), and it was left out; it runs again on both nets.
# The margin is read on the ECO's extraction, before the round's own routing: with 0.05 ns, timing of the r18 top
# in shift mode at fast left about 120 scan data pins 0.001 to 0.034 ns short of hold after that routing, so 0.10.
export SHIFT_HOLD_MARGIN = 0.10
# The round also gives each engine input into a partition below ENGINE_HOLD_MARGIN ns of functional hold at slow or
# fast one delay cell. A probe of runs r21 read, with the cell that 0.08 asks for on each of the 246 engine inputs
# then below 0.05 ns, hold of 0.185 ns or more at slow and 0.048 ns or more at fast, and setup of 0.069 ns or more at
# slow (placement estimates for the new nets).
export ENGINE_HOLD_MARGIN = 0.08
# Only these partitions' engine inputs take the cells. With cells under all four, the port band under partitions 2 and
# 3 did not route (runs r21, first run). With cells under partitions 0 and 1 (runs r21, third run), legalization put
# the 82 cells 41 to 126 um from their port buffers, beside a full band, and sign-off read 26 engine inputs of
# partition 1 at -10.58 ns of functional setup at slow, with slews of 7 to 8.6 ns at the cells' pins. So none takes
# them now, until the cells get room beside their pins or the partition delays its own inputs; this setting has not
# been through a run.
export ENGINE_HOLD_PARTITIONS =
# Each line-buffer input into a partition below RESPONSE_HOLD_MARGIN ns of functional hold at slow or fast gets a delay
# cell on its crossbar gate's input (flow/context_top/final/mend.tcl). Sign-off of runs r22 read 5 such pins of
# partition 1 at -0.021 to -0.001 ns at fast. The round's own reading of the r22 clock-step database (the ECO's
# extraction, before the round's routing; a probe of runs r23 that stopped before the setup repair) put the worst at
# -0.016 ns and only 3 pins below 0.03 ns, so the margin is that of the engine inputs. This setting has not been
# through a run.
export RESPONSE_HOLD_MARGIN = 0.08
# An SRAM input over this share of its slew limit at slow, with its driver more than 150 um away, gets a buffer of its
# own (flow/context_top/final/mend.tcl, ELECTRICAL LIMITS AT MACRO PINS). On the ECO's extraction of runs r16, 0.9
# takes in 149 SRAM inputs between 0.536 and 0.595 ns (56 more are over the limit), before the distance is counted.
export MACRO_SLEW_SHARE = 0.9

# ECO
# Margins of the repair on the routed database (flow/eco/eco.tcl).
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.05
# HOLD ECO
# Functional endpoints below this hold slack at slow or fast on the finished layout take a delay cell or a larger one
# (flow/context_top/hold/hold.tcl). The plan reads sign-off's extraction, but new cells' nets have no wires until the
# stage routes them, so the margin covers that difference.
export HOLD_ECO_MARGIN = 0.04
