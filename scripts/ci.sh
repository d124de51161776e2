#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export THREADS=${THREADS:-3}
out=build/ci
rm -rf "$out"
mkdir -p "$out"

for tool in signoff openroad; do
  command -v "$tool" >/dev/null || echo "ci: $tool is not installed, so the steps that use it fail"
done

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED, last lines of $out/$name.log:"
    tail -25 "$out/$name.log"
  fi
}

# a check that must fail on a bad input
step_fails() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@" >"$out/$name.log" 2>&1; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED, the check passed a bad input"
  else
    passed=$((passed + 1))
    echo "ci: $name passed (the check rejected the bad input)"
  fi
}

# sources and bench
step bench signoff run signoff/banchory_mc.toml --only lock,design,bench,coverage,mutants -j "$THREADS" --out "$out/signoff_bench"

# no control output unknown after reset, in four-state simulation
step xcheck make xcheck
mkdir -p "$out/bad_rtl"
sed "0,/write_pointer <= '0;/{/write_pointer <= '0;/d}" rtl/mc_output_fifo.sv >"$out/bad_rtl/mc_output_fifo.sv"
bad_rtl="rtl/mc_pkg.sv $(ls rtl/*.sv | grep -v -e mc_pkg.sv -e mc_output_fifo.sv | tr '\n' ' ') $out/bad_rtl/mc_output_fifo.sv"
step_fails xcheck_bad_input make xcheck XCHECK_RTL="$bad_rtl"

# synthesis and the flow through global placement
step flow make ci-flow THREADS="$THREADS"

# generated files against their committed copies: test cases and power sources
step generated make generated THREADS="$THREADS"
step rebuilt signoff run signoff/banchory_mc.toml --only rebuilt --out "$out/signoff_rebuilt"

synth=build/synth/banchory_mc.v
placed_def=build/place/banchory_mc.def
placed_netlist=build/place/banchory_mc.v

# placed netlist against the rtl, and the synthesized netlist, which sign-off
# proves equal to the final one
step equivalence make ci-equivalence THREADS="$THREADS"
step equivalence_synth make ci-equivalence THREADS="$THREADS" PLACED_NETLIST="$synth"

# constraints and taps on the placed design
step early signoff run signoff/banchory_mc.toml --early "$placed_def" --out "$out/signoff_early"

# floorplan and scan targets
floorplan_check() {
  PLACED_DEF=$1 SYNTH_NETLIST=$synth CHAIN_FILE=$2 \
    openroad -no_init -no_splash -threads "$THREADS" -exit scripts/floorplan_check.tcl
}
step floorplan floorplan_check "$placed_def" "$out/scan_chains.txt"
sed -E '/^DIEAREA/s/\( ([0-9]+) ([0-9]+) \) \( ([0-9]+) ([0-9]+) \)/( \1 \2 ) ( \4 \3 )/' \
  "$placed_def" >"$out/bad_outline.def"
step_fails floorplan_bad_input floorplan_check "$out/bad_outline.def" "$out/bad_outline_chains.txt"

# scan shift through every chain
step scan_shift make scan-shift THREADS="$THREADS" SCAN_CHAINS="$out/scan_chains.txt"
awk 'NR == 1 { $NF = $NF + 1 } { print }' "$out/scan_chains.txt" >"$out/bad_chains.txt"
step_fails scan_shift_bad_input make scan-shift THREADS="$THREADS" SCAN_CHAINS="$out/bad_chains.txt"

# threshold mix after synthesis and placement
step vt_synth tclsh scripts/vt_share.tcl "$synth"
step vt_placed tclsh scripts/vt_share.tcl "$placed_netlist"
sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' "$placed_netlist" >"$out/all_slvt.v"
step_fails vt_bad_input tclsh scripts/vt_share.tcl "$out/all_slvt.v"

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
