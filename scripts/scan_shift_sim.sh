#!/usr/bin/env bash
set -euo pipefail
caller=$PWD
cd "$(dirname "$0")/.."

KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
CELL_MODELS=$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH=tests/scan_shift/scan_shift_tb.sv
HELPER=tests/scan_shift/netlist.py
OUT=build/scan_shift
SEED=1
RANDOM_BITS=256
# The top with its partitions and extracted delays took 1,773 s at slow beside other runs (runs r23) and timed out
# at 1,800 s at both corners beside sign-off and a final stage (runs r24), so the limit is an hour.
SIM_TIMEOUT=3600
STAGGER_CELLS=15

usage() {
  cat >&2 <<EOF
usage: $0 --partition NETLIST [--partition-sdf SDF] [options]
           the partition alone
       $0 --top NETLIST --partition NETLIST [--top-sdf SDF --partition-sdf SDF] [options]
           the top with its four partitions
       $0 --write-netlist ODB NETLIST [LIBERTY ...]
           writes the netlist of a database, with extra Liberty files such as the partition abstract
Without SDF, flops and latches switch 0.1 ns after their clock and each stagger delay cell takes 0.56 ns.
options:
       --selftest         the check must fail on damaged copies of the netlist
       --scan-en-ns N     scan_en change after the last rising edge (default 56, the slow bound; 35 at fast)
       --seed N           random data seed (default $SEED)
       --out DIR          work folder (default $OUT)
EOF
  exit 2
}

fail() {
  echo "scan_shift_sim: $*" >&2
  exit 1
}

absolute() {
  (cd "$caller" && realpath -m "$1")
}

# NETLIST FROM A DATABASE
write_netlist() {
  local odb=$1 netlist=$2
  shift 2
  command -v openroad > /dev/null || fail "openroad not found"
  test -f "$odb" || fail "no database $odb"
  test -d "${FLOW_HOME:-}/platforms/ihp-sg13g2" || fail "FLOW_HOME does not hold the ihp-sg13g2 platform"
  mkdir -p "$(dirname "$netlist")"
  if ! NETLIST_ODB=$odb NETLIST_OUT=$netlist NETLIST_LIBS="$*" \
      openroad -exit -no_init -threads 4 tests/scan_shift/write_netlist.tcl > "$netlist.log" 2>&1; then
    tail -20 "$netlist.log" >&2
    fail "openroad could not write $netlist, see $netlist.log"
  fi
  grep -q "^module " "$netlist" 2> /dev/null || fail "openroad wrote no module to $netlist, see $netlist.log"
  echo "scan_shift_sim: wrote $netlist"
}

# SIMULATION
# Prints the bench's lines and returns 0 only on its PASS line with exit status 0.
simulate() {
  local work=$1 scan_en_ns=$2
  shift 2
  local netlists=("$@")
  local sdf_options=()
  rm -rf "$work"
  mkdir -p "$work"
  for netlist in "${netlists[@]}"; do
    test -f "$netlist" || fail "no netlist $netlist"
  done

  local info
  info=$(python3 "$HELPER" info --level "$level" --models "$CELL_MODELS" --instance "$work/dut_instance.vh" \
    "${netlists[@]}") \
    || fail "cannot read the netlists"
  local scan_cells delay_cells
  scan_cells=$(python3 -c 'import json, sys; print(json.loads(sys.argv[1])["scan_cells"])' "$info")
  delay_cells=$(python3 -c 'import json, sys; print(json.loads(sys.argv[1])["delay_cells"])' "$info")
  [ "$scan_cells" -ge 16 ] || fail "$scan_cells scan flops in the netlists, too few for 16 chains"

  if [ -n "$top_sdf" ]; then
    sdf_options+=(--sdf "context_top=$top_sdf")
  fi
  if [ -n "$partition_sdf" ]; then
    sdf_options+=(--sdf "context_partition=$partition_sdf")
  fi
  python3 "$HELPER" delay --models "$CELL_MODELS" "${sdf_options[@]}" --out "$work/netlist.v" "${netlists[@]}" \
    > "$work/delay.log" || fail "cannot put the delays into the netlist"
  sed 's/^/scan_shift_sim: /' "$work/delay.log"

  # The SRAM views are read as libraries, so only the top takes them.
  local libraries=(-l "$CELL_MODELS" -l "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v")
  if [ "$level" = context_top ]; then
    libraries+=(-l "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
                -l "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
  fi
  if ! timeout 900 iverilog -g2012 -DFUNCTIONAL -I "$work" -s scan_shift_tb -o "$work/scan_shift.vvp" \
      "$BENCH" "$work/netlist.v" "${libraries[@]}" > "$work/compile.log" 2>&1; then
    grep -v "warning: Timing checks are not supported" "$work/compile.log" | sort | uniq -c | sort -rn | head -20 >&2
    fail "compilation failed, see $work/compile.log"
  fi

  # The flow balances the chains, so a chain half as long again as the mean counts as broken.
  local max_length=$(( (scan_cells + 15) / 16 * 3 / 2 + 64 ))
  local status=0 started=$SECONDS
  timeout "$SIM_TIMEOUT" vvp -n "$work/scan_shift.vvp" +scan_cells="$scan_cells" +max_length="$max_length" \
    +random_bits="$RANDOM_BITS" +seed="$SEED" +scan_en_ns="$scan_en_ns" > "$work/simulation.log" 2>&1 || status=$?
  grep "^scan_shift: " "$work/simulation.log" || true
  echo "scan_shift_sim: simulation took $((SECONDS - started)) s"
  if [ "$status" -eq 124 ]; then
    echo "scan_shift_sim: simulation timed out after $SIM_TIMEOUT s" >&2
    return 1
  fi
  if [ "$status" -ne 0 ]; then
    echo "scan_shift_sim: simulation exited with status $status, see $work/simulation.log" >&2
    return 1
  fi
  if ! grep -q "^scan_shift: PASS" "$work/simulation.log"; then
    echo "scan_shift_sim: no PASS line in $work/simulation.log" >&2
    return 1
  fi

  # Without the stagger line every group shifts on the same edge, and the scan_en timing goes untested.
  if [ "$level" = context_top ] && [ "$delay_cells" -ne $((4 * STAGGER_CELLS)) ]; then
    echo "scan_shift_sim: FAIL, the top holds $delay_cells stagger delay cells, not $((4 * STAGGER_CELLS))" >&2
    return 1
  fi
}

# SELF-TEST
# Each case damages a copy of the level's own netlist or its stimulus, and the check must fail for the named reason.
selftest_case() {
  local name=$1 expected=$2 scan_en_ns=$3
  shift 3
  local work=$OUT/selftest/$name
  if (simulate "$work" "$scan_en_ns" "$@") > "$OUT/selftest/$name.txt" 2>&1; then
    cat "$OUT/selftest/$name.txt"
    fail "self-test $name passed the check, so the check is blind to it"
  fi
  if ! grep -q "$expected" "$work/simulation.log" 2> /dev/null; then
    cat "$OUT/selftest/$name.txt" >&2
    fail "self-test $name failed, but not with '$expected'"
  fi
  echo "scan_shift_sim: self-test $name failed as required:"
  grep "$expected" "$work/simulation.log" | head -3 | sed 's/^/  /'
}

selftest() {
  local own=${netlists[0]} rest=("${netlists[@]:1}")
  local chain=5
  rm -rf "$OUT/selftest"
  mkdir -p "$OUT/selftest"

  # Two neighbouring flops swap scan inputs: the first loops on itself and drops out of the chain.
  python3 "$HELPER" damage --kind swap --chain $chain "$own" "$OUT/selftest/swap.v" | sed 's/^/scan_shift_sim: /'
  selftest_case swap "chains hold .* scan flops" 56 "$OUT/selftest/swap.v" "${rest[@]}"

  # One flop's scan input is left open.
  python3 "$HELPER" damage --kind open --chain $chain "$own" "$OUT/selftest/open.v" | sed 's/^/scan_shift_sim: /'
  selftest_case open "chain  $chain .*FAIL" 56 "$OUT/selftest/open.v" "${rest[@]}"

  # At the top a scan_en change while the delayed pulse is still in the line adds an edge to partition 3.
  if [ "$level" = context_top ] && [ -z "$top_sdf" ]; then
    selftest_case early_scan_en "chain .*FAIL\|chains hold" 35 "${netlists[@]}"
  fi
  echo "scan_shift_sim: self-test PASS, the check failed on every damaged copy"
}

top_netlist=""
partition_netlist=""
top_sdf=""
partition_sdf=""
scan_en_ns=56
mode=check
while [ $# -gt 0 ]; do
  case $1 in
    --top)           [ $# -ge 2 ] || usage; top_netlist=$(absolute "$2"); shift ;;
    --partition)     [ $# -ge 2 ] || usage; partition_netlist=$(absolute "$2"); shift ;;
    --top-sdf)       [ $# -ge 2 ] || usage; top_sdf=$(absolute "$2"); shift ;;
    --partition-sdf) [ $# -ge 2 ] || usage; partition_sdf=$(absolute "$2"); shift ;;
    --scan-en-ns)    [ $# -ge 2 ] || usage; scan_en_ns=$2; shift ;;
    --seed)          [ $# -ge 2 ] || usage; SEED=$2; shift ;;
    --out)           [ $# -ge 2 ] || usage; OUT=$(absolute "$2"); shift ;;
    --selftest)      mode=selftest ;;
    --write-netlist)
      [ $# -ge 3 ] || usage
      odb=$(absolute "$2")
      netlist=$(absolute "$3")
      shift 3
      libs=()
      for lib in "$@"; do
        test -f "$(absolute "$lib")" || fail "no Liberty file $lib"
        libs+=("$(absolute "$lib")")
      done
      write_netlist "$odb" "$netlist" "${libs[@]}"
      exit 0 ;;
    *) usage ;;
  esac
  shift
done

[ -n "$partition_netlist" ] || usage
if [ -n "$top_netlist" ]; then
  level=context_top
  netlists=("$top_netlist" "$partition_netlist")
  if [ "${top_sdf:+given}" != "${partition_sdf:+given}" ]; then
    fail "the top takes an SDF file for both netlists or for neither"
  fi
else
  level=context_partition
  netlists=("$partition_netlist")
  [ -z "$top_sdf" ] || fail "--top-sdf needs --top"
fi
for file in "${netlists[@]}" $top_sdf $partition_sdf; do
  test -f "$file" || fail "no file $file"
done

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
command -v python3 > /dev/null || fail "python3 not found"
test -f "$CELL_MODELS" || fail "no cell models at $CELL_MODELS"

case $mode in
  check)
    simulate "$OUT/$level" "$scan_en_ns" "${netlists[@]}" || fail "FAIL on ${netlists[*]}"
    echo "scan_shift_sim: PASS on ${netlists[*]}" ;;
  selftest)
    selftest ;;
esac
