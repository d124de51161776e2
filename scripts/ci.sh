#!/usr/bin/env bash
# continuous integration: the bench and the checks of the sources, and each speed grade's flow through
# global placement with its early sign-off, equivalence, floorplan, spare, scan and threshold checks and
# the proof of its metal revision's netlist; the two grades and the bench run side by side, each group in
# order, and the results are listed at the end
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export THREADS=${THREADS:-4}
out=build/ci
rm -rf "$out"
mkdir -p "$out"

for tool in signoff openroad; do
  command -v "$tool" >/dev/null || echo "ci: $tool is not installed, so the steps that use it fail"
done

# a step passes when its command does; a step_fails passes when its command rejects a bad input
run() {
  local expect=$1 name=$2
  shift 2
  local start status
  start=$(date +%s)
  echo "ci: $name started"
  if "$@" >"$out/$name.log" 2>&1; then status=pass; else status=fail; fi
  if [ "$expect" = fail ]; then
    if [ "$status" = fail ]; then status=pass; else status=passed-bad-input; fi
  fi
  echo "$status $(( $(date +%s) - start ))" >"$out/$name.status"
  echo "ci: $name $status"
}
step() { run pass "$@"; }
step_fails() { run fail "$@"; }

# sources and bench: lock, design, bench, coverage and mutants at 1.125 GHz, the design and bench
# with the 1.25 GHz grade's description, and the four-state check
sources() {
  step bench signoff run signoff/banchory_mc.toml --only lock,design,bench,coverage,mutants -j "$THREADS" --out "$out/signoff_bench"
  step bench_1250 signoff run signoff/banchory_mc_1250.toml --only lock,design,bench -j "$THREADS" --out "$out/signoff_bench_1250"
  step xcheck make xcheck
  mkdir -p "$out/bad_rtl"
  sed "0,/write_pointer <= '0;/{/write_pointer <= '0;/d}" rtl/mc_output_fifo.sv >"$out/bad_rtl/mc_output_fifo.sv"
  local bad_rtl
  bad_rtl="rtl/mc_pkg.sv $(ls rtl/*.sv | grep -v -e mc_pkg.sv -e mc_output_fifo.sv | tr '\n' ' ') $out/bad_rtl/mc_output_fifo.sv"
  step_fails xcheck_bad_input make xcheck XCHECK_RTL="$bad_rtl"
  # checks of the layout that have small cases of their own
  step clock_spacing_cases make clock-spacing-cases
  step metal_masks_cases make metal-masks-cases
  step release_timeline make release-timeline
  step release_timeline_bad_input make release-timeline-bad
}

floorplan_check() {
  local grade=$1
  PLACED_DEF=$2 SYNTH_NETLIST=build/$grade/synth/banchory_mc.v CHAIN_FILE=$3 \
    openroad -no_init -no_splash -threads "$THREADS" -exit scripts/floorplan_check.tcl
}

# one speed grade: synthesis and the flow through global placement, generated files, equivalence,
# the early sign-off, floorplan and scan targets, scan shift and threshold shares; the checks that
# must fail on a bad input run on the 1.125 GHz grade
grade() {
  local grade=$1 config=$2 suffix=$3
  local synth=build/$grade/synth/banchory_mc.v
  local placed_def=build/$grade/place/banchory_mc.def
  local placed_netlist=build/$grade/place/banchory_mc.v
  step "flow$suffix" make ci-flow GRADE="$grade" THREADS="$THREADS"
  step "generated$suffix" make generated GRADE="$grade" THREADS="$THREADS"
  step "rebuilt$suffix" signoff run "signoff/$config.toml" --only rebuilt --out "$out/signoff_rebuilt$suffix"
  # placed netlist against the rtl, and the synthesized netlist, which sign-off proves equal to the final one
  step "equivalence$suffix" make ci-equivalence GRADE="$grade" THREADS="$THREADS"
  step "equivalence_synth$suffix" make ci-equivalence GRADE="$grade" THREADS="$THREADS" PLACED_NETLIST="$synth"
  step "early$suffix" signoff run "signoff/$config.toml" --early "$placed_def" -j "$THREADS" --out "$out/signoff_early$suffix"
  step "floorplan$suffix" floorplan_check "$grade" "$placed_def" "$out/scan_chains$suffix.txt"
  step "scan_shift$suffix" make scan-shift GRADE="$grade" THREADS="$THREADS" SCAN_CHAINS="$out/scan_chains$suffix.txt"
  step "spares$suffix" make spare-check GRADE="$grade" DELIVERY=place SPARE_CHAINS="$(pwd)/$out/scan_chains$suffix.txt"
  # metal revision 1: the change table on the synthesized netlist, proved equal to the patched rtl
  step "metal_equivalence$suffix" make metal-netlist metal-equivalence GRADE="$grade" THREADS="$THREADS"
  step "vt_synth$suffix" tclsh scripts/vt_share.tcl "$synth"
  step "vt_placed$suffix" tclsh scripts/vt_share.tcl "$placed_netlist"
  if [ "$grade" = 1125 ]; then
    sed -E '/^DIEAREA/s/\( ([0-9]+) ([0-9]+) \) \( ([0-9]+) ([0-9]+) \)/( \1 \2 ) ( \4 \3 )/' \
      "$placed_def" >"$out/bad_outline.def"
    step_fails floorplan_bad_input floorplan_check "$grade" "$out/bad_outline.def" "$out/bad_outline_chains.txt"
    awk 'NR == 1 { $NF = $NF + 1 } { print }' "$out/scan_chains$suffix.txt" >"$out/bad_chains.txt"
    step_fails scan_shift_bad_input make scan-shift GRADE="$grade" THREADS="$THREADS" SCAN_CHAINS="$out/bad_chains.txt"
    sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' "$placed_netlist" >"$out/all_slvt.v"
    step_fails vt_bad_input tclsh scripts/vt_share.tcl "$out/all_slvt.v"
    step spares_bad_input make spare-check-bad GRADE="$grade" DELIVERY=place SPARE_CHAINS="$(pwd)/$out/scan_chains$suffix.txt"
  else
    step bench_metal_1250 signoff run signoff/banchory_mc_1250_metal.toml --only design,bench -j "$THREADS" --out "$out/signoff_bench_metal_1250"
    step metal_mutants make metal-mutants GRADE="$grade" THREADS="$THREADS"
  fi
}

start=$(date +%s)
# the metal revision's patched copies, which both grades' groups read
step metal_sources make metal-sources
sources &
grade 1125 banchory_mc "" &
grade 1250 banchory_mc_1250 _1250 &
wait

passed=0
failed=0
failures=()
echo "ci: results (step, result, seconds)"
for status_file in "$out"/*.status; do
  name=$(basename "$status_file" .status)
  read -r result seconds <"$status_file"
  printf 'ci: %-28s %-6s %5s s\n' "$name" "$result" "$seconds"
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: last lines of $out/$name.log:"
    tail -25 "$out/$name.log"
  fi
done
echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed in $(( ($(date +%s) - start) / 60 )) minutes"
[ "$passed" -eq 39 ] && [ "$failed" -eq 0 ]
