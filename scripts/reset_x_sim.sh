#!/usr/bin/env bash
set -euo pipefail
caller=$PWD
cd "$(dirname "$0")/.."

KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
BUILD=build/reset_sim
BENCH=tests/reset_sim/reset_x_tb.sv
SIM_TIMEOUT=60

usage() {
  cat >&2 <<EOF
usage: $0                         RTL, elaborated by yosys and written back as Verilog
       $0 --direct                RTL read by Icarus as it is
       $0 --synth                 RTL synthesized flat onto kit cells by yosys (about 75 s)
       $0 --netlist FILE [...]    gate-level netlist files, with the kit cell models
       $0 --selftest              the check must fail on RTL with one reset removed
EOF
  exit 2
}

rtl_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/context_top.json
}

# ELABORATION
# Icarus 13 cannot read parts of the RTL (variable indices into multi-dimensional packed arrays, enum
# assignments without casts), so yosys elaborates the RTL and writes it back as plain Verilog. opt_clean
# is left out of the RTL level because it would drop the kit cells whose outputs are unused (the scan
# lockup latches). The cells level is a quick flat synthesis onto the kit cells, for a gate-level view.
# SYNTHESIS is defined on both, because yosys leaves out the simulation-only BIST_EN assertion in any case.
elaborate() {
  local out=$1 root=$2 level=$3
  local cell_lib=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  local files=()
  mkdir -p "$out"
  while read -r file; do
    files+=("$root/$file")
  done < <(rtl_files)
  {
    echo "read_liberty -lib $cell_lib"
    echo "read_liberty -lib $KIT/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
    echo "read_slang -D SYNTHESIS --top context_top ${files[*]}"
    echo "hierarchy -top context_top"
    if [ "$level" = cells ]; then
      echo "synth -top context_top -flatten"
      echo "dfflibmap -liberty $cell_lib"
      echo "abc -liberty $cell_lib"
      echo "hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO"
      echo "opt_clean"
    else
      echo "proc"
    fi
    echo "write_verilog -noattr $out/context_top_$level.v"
  } > "$out/elaborate.ys"
  if ! nice -n 10 timeout 900 yosys -q -l "$out/elaborate.log" "$out/elaborate.ys" > /dev/null 2>&1; then
    echo "reset_x_sim: yosys failed, see $out/elaborate.log" >&2
    grep -i "error" "$out/elaborate.log" | head -20 >&2 || true
    return 1
  fi
}

# SIMULATION
# Returns 0 only when the bench ran to its end, exited 0 and printed its PASS line.
simulate() {
  local out=$1
  shift
  mkdir -p "$out"
  # The kit models are read as libraries, so only the cells the design instantiates are taken.
  if ! timeout 300 iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$out/reset_x.vvp" \
      "$BENCH" "$@" \
      -l "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
      -l "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      -l "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
      -l "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" \
      > "$out/compile.log" 2>&1; then
    echo "reset_x_sim: compilation failed, see $out/compile.log" >&2
    # The kit models give one harmless 'sorry' per edge-sensitive ifnone path, so those are left out here.
    grep -v "ifnone with an edge-sensitive path" "$out/compile.log" | grep -v "constant selects in always_" \
      | sort | uniq -c | sort -rn | head -30 >&2 || true
    return 1
  fi

  local status=0
  timeout "$SIM_TIMEOUT" vvp -n "$out/reset_x.vvp" > "$out/simulation.log" 2>&1 || status=$?
  grep "^reset_x: \|^ERROR\|^FATAL" "$out/simulation.log" || true
  if [ "$status" -eq 124 ]; then
    echo "reset_x_sim: simulation timed out after $SIM_TIMEOUT s" >&2
    return 1
  fi
  if [ "$status" -ne 0 ]; then
    echo "reset_x_sim: simulation exited with status $status" >&2
    return 1
  fi
  if grep -q "^ERROR" "$out/simulation.log"; then
    echo "reset_x_sim: simulation reported an error" >&2
    return 1
  fi
  if ! grep -q "^reset_x: PASS" "$out/simulation.log"; then
    echo "reset_x_sim: no PASS line in $out/simulation.log" >&2
    return 1
  fi
}

# SELF-TEST
# Each case removes one reset from a copy of the RTL. The check must fail on it and name the output.
selftest_case() {
  local name=$1 file=$2 pattern=$3 expected=$4
  local out=$BUILD/bad/$name
  rm -rf "$out"
  mkdir -p "$out"
  cp -r rtl "$out/rtl"
  sed -i "/if (!rst_n) begin/,/end else begin/{/$pattern/d}" "$out/$file"
  if [ "$(diff "$file" "$out/$file" | grep -c '^<')" -ne 1 ]; then
    echo "reset_x_sim: self-test $name did not remove exactly one line of $file" >&2
    return 1
  fi
  elaborate "$out" "$out" rtl || return 1
  if simulate "$out" "$out/context_top_rtl.v" > "$out/check.txt" 2>&1; then
    echo "reset_x_sim: self-test $name passed the check, so the check is blind to it" >&2
    return 1
  fi
  if ! grep -q "^reset_x: $expected unknown" "$out/simulation.log" \
      || ! grep -q "reset_x: FAIL" "$out/simulation.log"; then
    echo "reset_x_sim: self-test $name failed, but not on $expected:" >&2
    cat "$out/check.txt" >&2
    return 1
  fi
  echo "reset_x_sim: self-test $name failed as required:"
  grep "^reset_x: .* unknown" "$out/simulation.log" | sed 's/^/  /'
}

mode=rtl
netlists=()
while [ $# -gt 0 ]; do
  case $1 in
    --direct)   mode=direct ;;
    --synth)    mode=synth ;;
    --selftest) mode=selftest ;;
    --netlist)
      [ $# -ge 2 ] || usage
      mode=netlist
      netlists+=("$(cd "$caller" && realpath -m "$2")")
      shift ;;
    *) usage ;;
  esac
  shift
done

command -v iverilog > /dev/null || { echo "reset_x_sim: iverilog not found" >&2; exit 1; }
command -v vvp > /dev/null || { echo "reset_x_sim: vvp not found" >&2; exit 1; }
test -d "$KIT" || { echo "reset_x_sim: kit not found at $KIT" >&2; exit 1; }

case $mode in
  rtl)
    command -v yosys > /dev/null || { echo "reset_x_sim: yosys not found" >&2; exit 1; }
    rm -rf "$BUILD/rtl"
    elaborate "$BUILD/rtl" . rtl
    simulate "$BUILD/rtl" "$BUILD/rtl/context_top_rtl.v"
    echo "reset_x_sim: PASS on the elaborated RTL" ;;

  synth)
    command -v yosys > /dev/null || { echo "reset_x_sim: yosys not found" >&2; exit 1; }
    rm -rf "$BUILD/synth"
    elaborate "$BUILD/synth" . cells
    simulate "$BUILD/synth" "$BUILD/synth/context_top_cells.v"
    echo "reset_x_sim: PASS on the RTL synthesized onto kit cells" ;;

  direct)
    mapfile -t files < <(rtl_files)
    rm -rf "$BUILD/direct"
    simulate "$BUILD/direct" "${files[@]}"
    echo "reset_x_sim: PASS on the RTL" ;;

  netlist)
    for netlist in "${netlists[@]}"; do
      test -f "$netlist" || { echo "reset_x_sim: no netlist $netlist" >&2; exit 1; }
    done
    rm -rf "$BUILD/netlist"
    simulate "$BUILD/netlist" "${netlists[@]}"
    echo "reset_x_sim: PASS on ${netlists[*]}" ;;

  selftest)
    command -v yosys > /dev/null || { echo "reset_x_sim: yosys not found" >&2; exit 1; }
    selftest_case query_ready rtl/partition/query_pipeline.sv "req_ready <= 1'b0;" eng0_parse_req_ready
    selftest_case apb_ready rtl/top/apb_registers.sv "apb_pready *<= 1'b0;" apb_pready
    echo "reset_x_sim: self-test PASS, the check failed on both bad copies" ;;
esac
