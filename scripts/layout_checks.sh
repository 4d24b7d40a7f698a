#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
ROOT=$PWD
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PYTHON_EXE=${PYTHON_EXE:-python3}
THREADS=${NUM_CORES:-4}
OUT=$ROOT/build/layout_checks
BUILD=$ROOT/build
STAGE=final
PARTITION_STAGE=
SELFTEST=0
CHECKS=()
MODES="func shift capture"
CORNERS="slow fast"
LEVELS="context_partition context_top"

usage() {
  cat >&2 <<EOF
usage: $0 [--out DIR] [--build DIR] [--stage STAGE] [--partition-stage STAGE] [--selftest] [hold] [stagger] [keepout] [timing]
  --stage final   routed results (6_final.odb, .v, .spef, .def, .gds) of both levels, the default
  --stage cts     4_cts.odb, with the netlist, DEF and stream exported and the parasitics estimated from placement
  --stage place   3_place.odb, the same way
  --partition-stage STAGE   another stage for the partition than for the top
  --selftest      each check must fail on damaged copies of its inputs
Without a check named, all four run. The levels' results are read from the build folder (default build) and
the checks' own results go to the output folder (default build/layout_checks).
EOF
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --out) OUT=$(realpath -m "$2"); shift 2 ;;
    --build) BUILD=$(realpath -m "$2"); shift 2 ;;
    --stage) STAGE=$2; shift 2 ;;
    --partition-stage) PARTITION_STAGE=$2; shift 2 ;;
    --selftest) SELFTEST=1; shift ;;
    hold|stagger|keepout|timing) CHECKS+=("$1"); shift ;;
    *) usage ;;
  esac
done
[ ${#CHECKS[@]} -gt 0 ] || CHECKS=(hold stagger keepout timing)
PARTITION_STAGE=${PARTITION_STAGE:-$STAGE}
for stage in "$STAGE" "$PARTITION_STAGE"; do
  [[ $stage =~ ^(final|cts|place)$ ]] || usage
done
declare -A SOURCES=([final]=6_final [cts]=4_cts [place]=3_place)
RUN=$STAGE
[ "$PARTITION_STAGE" = "$STAGE" ] || RUN=${STAGE}_partition_$PARTITION_STAGE
INPUTS=$OUT/inputs/$RUN
LOGS=$OUT/logs/$RUN
mkdir -p "$INPUTS" "$LOGS"
FAILED=()
PASSED=()

wants() {
  [[ " ${CHECKS[*]} " == *" $1 "* ]]
}

flow_variable() {
  make -s --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$ROOT/flow/$1/config.mk" \
    WORK_HOME="$OUT/orfs/$1" "print-$2" | sed -n "s/^$2: //p"
}

openroad_run() {
  openroad -no_init -no_splash -threads "$THREADS" -exit "$@"
}

# Runs one check into its log and prints the lines that carry figures and verdicts.
run_check() {
  local name=$1
  shift
  "$@" > "$LOGS/$name.log" 2>&1
  local rc=$?
  grep -E '^(PASS|FAIL|hold share|stagger|flat |keep-out|flat design|selftest|  )' "$LOGS/$name.log" |
    grep -v '^  *[0-9-]' | head -60
  if [ $rc -eq 0 ]; then
    PASSED+=("$name")
  else
    echo "$name: exit $rc, log $LOGS/$name.log"
    FAILED+=("$name")
  fi
  return $rc
}

# Runs a check on a damaged input, which must fail with a line matching the pattern.
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$LOGS/$name.log" 2>&1
  local rc=$?
  grep -E '^(FAIL|  )' "$LOGS/$name.log" | head -8
  if [ $rc -ne 0 ] && grep -qE "$pattern" "$LOGS/$name.log"; then
    echo "selftest $name: the check failed, as it must"
    PASSED+=("$name")
  else
    echo "selftest $name: the check did not fail as it must (exit $rc), log $LOGS/$name.log"
    FAILED+=("$name")
  fi
}

# INPUTS
# Copies of each level's results, so that a flow run in build/ cannot change them under the checks. Before
# routing, the netlist and the DEF are written from the stage's database, the parasitics are estimated from the
# placement, and the stream is made from the DEF by the flow's own merge.
prepare() {
  local level=$1 stage=$2
  local source=${SOURCES[$stage]}
  local results=$BUILD/$level/results
  local dir=$INPUTS/$level
  rm -rf "$dir" && mkdir -p "$dir/logs"
  cp "$BUILD/$level/logs/"*.log "$dir/logs/" 2> /dev/null
  if [ ! -f "$results/$source.odb" ]; then
    echo "layout_checks: $results/$source.odb is missing"
    return 1
  fi
  cp "$results/$source.odb" "$dir/design.odb"
  if [ "$stage" = final ]; then
    local missing=0
    for extension in v spef gds; do
      if [ -f "$results/6_final.$extension" ]; then
        cp "$results/6_final.$extension" "$dir/design.$extension"
      else
        echo "layout_checks: $results/6_final.$extension is missing"
        missing=1
      fi
    done
    # The flow deletes routing obstructions before it writes 6_final.def, so the DEF comes from the database.
    STAGE_ODB=$dir/design.odb DEF_OUT=$dir/design.def openroad_run "$ROOT/scripts/layout_checks/write_def.tcl" \
      > "$dir/write_def.log" 2>&1 || {
        echo "layout_checks: writing the DEF of $level failed, see $dir/write_def.log"
        missing=1
      }
    return $missing
  fi

  STAGE_ODB=$dir/design.odb EXPORT_DIR=$dir EXPORT_LIB_FILES="$(flow_variable "$level" SLOW_LIB_FILES)" \
    PLATFORM_DIR="$(flow_variable "$level" PLATFORM_DIR)" \
    openroad_run "$ROOT/scripts/layout_checks/export_stage.tcl" > "$dir/export.log" 2>&1 || {
      echo "layout_checks: exporting $level failed, see $dir/export.log"
      return 1
    }
  mv "$dir/netlist.v" "$dir/design.v"
  mv "$dir/estimated.spef" "$dir/design.spef"
  mkdir -p "$dir/stream" "$OUT/orfs/$level/logs" "$OUT/orfs/$level/objects" "$OUT/orfs/$level/reports"
  mv "$dir/6_final.def" "$dir/stream/6_final.def"
  # The top's stream keeps the partition as an empty cell, which the keep-out check fills from the partition's.
  make -s --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$ROOT/flow/$level/config.mk" \
    WORK_HOME="$OUT/orfs/$level" RESULTS_DIR="$dir/stream" LOG_DIR="$OUT/orfs/$level/logs" \
    OBJECTS_DIR="$OUT/orfs/$level/objects" REPORTS_DIR="$OUT/orfs/$level/reports" \
    GDS_ALLOW_EMPTY="$(flow_variable "$level" GDS_ALLOW_EMPTY | sed 's/\\d/[0-9]/g')|context_partition" do-gds > "$dir/stream.log" 2>&1 || {
      echo "layout_checks: making the stream of $level failed, see $dir/stream.log"
      return 1
    }
  mv "$dir/stream/6_final.def" "$dir/design.def"
  mv "$dir/stream/6_final.gds" "$dir/design.gds"
}

prepare context_partition "$PARTITION_STAGE" || echo "layout_checks: inputs of context_partition are incomplete"
prepare context_top "$STAGE" || echo "layout_checks: inputs of context_top are incomplete"
PARTITION=$INPUTS/context_partition
TOP=$INPUTS/context_top
SLOW_LIBS=$(flow_variable context_top SLOW_LIB_FILES)
FAST_LIBS=$(flow_variable context_top FAST_LIB_FILES)

# Runs a flat OpenSTA script at one corner in one mode. Extra NAME=value words override the inputs.
flat_run() {
  local corner=$1 mode=$2 script=$3
  shift 3
  local libraries=$SLOW_LIBS
  [ "$corner" = fast ] && libraries=$FAST_LIBS
  env FLAT_CORNER="$corner" FLAT_LIB_FILES="$libraries" FLAT_MODE="$mode" \
    FLAT_SDC="$ROOT/constraints/context_top/$mode.sdc" \
    TOP_NETLIST="$TOP/design.v" PARTITION_NETLIST="$PARTITION/design.v" \
    TOP_SPEF="$TOP/design.spef" PARTITION_SPEF="$PARTITION/design.spef" "$@" \
    sta -no_init -no_splash -threads "$THREADS" -exit "$ROOT/scripts/$script"
}

hold_run() {
  local level=$1 odb=$2
  CHECK_LEVEL=$level CHECK_ODB=$odb CHECK_LOG_DIR=$INPUTS/$level/logs \
    openroad_run "$ROOT/scripts/check_hold_share.tcl"
}

keepout_run() {
  "$PYTHON_EXE" "$ROOT/scripts/check_keepout.py" --top-gds "$TOP/design.gds" --partition-gds "$PARTITION/design.gds" \
    --top-def "$TOP/design.def" --partition-def "$PARTITION/design.def" \
    --settings "$ROOT/flow/context_top/outline.mk" "$@"
}

echo "layout checks: top ${SOURCES[$STAGE]}, partition ${SOURCES[$PARTITION_STAGE]}, results in $LOGS"
[ "$STAGE $PARTITION_STAGE" = "final final" ] || echo "note: parasitics before routing are estimated from placement, not extracted"

if [ $SELFTEST -eq 0 ]; then
  # CHECKS
  if wants hold; then
    for level in $LEVELS; do
      run_check "hold_$level" hold_run "$level" "$INPUTS/$level/design.odb"
    done
  fi
  if wants stagger; then
    for corner in $CORNERS; do
      run_check "stagger_$corner" flat_run "$corner" shift check_stagger.tcl
    done
  fi
  if wants keepout; then
    run_check keepout keepout_run
  fi
  if wants timing; then
    for mode in $MODES; do
      for corner in $CORNERS; do
        run_check "timing_${mode}_$corner" flat_run "$corner" "$mode" flat_timing.tcl
      done
    done
  fi
else
  # SELFTEST
  DAMAGED=$OUT/damaged/$RUN
  rm -rf "$DAMAGED" && mkdir -p "$DAMAGED"
  if wants hold; then
    CHECK_ODB=$PARTITION/design.odb DAMAGED_ODB=$DAMAGED/hold_cells.odb \
      openroad_run "$ROOT/scripts/layout_checks/add_hold_cells.tcl" > "$LOGS/damage_hold.log" 2>&1
    expect_failure selftest_hold 'FAIL: hold share .*limit' hold_run context_partition "$DAMAGED/hold_cells.odb"
  fi
  if wants stagger; then
    for damage in shorten swap; do
      "$PYTHON_EXE" "$ROOT/scripts/layout_checks/damage_netlist.py" $damage "$TOP/design.v" "$DAMAGED/top_$damage.v"
    done
    expect_failure selftest_stagger_shorten 'FAIL: stagger fast nominal: group 2 ' \
      flat_run fast shift check_stagger.tcl TOP_NETLIST="$DAMAGED/top_shorten.v"
    expect_failure selftest_stagger_swap 'in the wrong group' \
      flat_run fast shift check_stagger.tcl TOP_NETLIST="$DAMAGED/top_swap.v"
  fi
  if wants keepout; then
    run_check selftest_keepout keepout_run --selftest
  fi
  if wants timing; then
    sed 's/u_mux_apb\.u_cell/u_mux_pab.u_cell/' "$ROOT/constraints/context_top/func.sdc" > "$DAMAGED/func_unmatched.sdc"
    expect_failure selftest_timing_spef 'PARTITION_SPEF: cannot read' \
      flat_run slow func flat_timing.tcl PARTITION_SPEF="$DAMAGED/missing.spef"
    expect_failure selftest_timing_sdc 'match nothing' \
      flat_run slow func flat_timing.tcl FLAT_SDC="$DAMAGED/func_unmatched.sdc"
  fi
fi

# SUMMARY
echo "layout checks ($RUN$([ $SELFTEST -eq 1 ] && echo ", selftest")): ${#PASSED[@]} passed, ${#FAILED[@]} failed${FAILED[*]:+: ${FAILED[*]}}"
[ ${#FAILED[@]} -eq 0 ]
