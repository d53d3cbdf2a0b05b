#!/usr/bin/env bash
# Crossbar testbench build and runs

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BUILD_DIR:-build/tb}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Read the file lists and runs from design.json, or take runs as arguments
design=${DESIGN_JSON:-design.json}
mapfile -t rtl < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design")
mapfile -t bench < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["bench"]["files"]]' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; [print(r) for r in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Build
echo "building the bench in $build"
mkdir -p "$build"
build_start=$(date +%s.%N)
printf '%s\n' +define+FUNCTIONAL \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tb/cells/sg13g2_slgcp_1.v \
  "${rtl[@]}" "${bench[@]}" > "$build/files.f"
tools/bench.sh build "$build" xbar_tb "$build/files.f" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
}
awk -v start="$build_start" -v end="$(date +%s.%N)" 'BEGIN { printf "built in %.1f s\n", end - start }'

# Runs
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  # The simulator's own report lines start with a dash and follow the verdict
  if tools/bench.sh run "$build" $run +period_ns=10 > "$log" 2>&1 && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    verdict=pass
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
  printf '%-28s %s  %5.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -m1 '^FIGURE' "$log" || true)"
done
echo "bench: $passed passed, $failed failed"
test "$failed" -eq 0
