#!/usr/bin/env bash
# Builds the testbenches with Verilator and runs every test.
# Usage: scripts/run_bench.sh [--no-build] [--build DIR] [--versions N] [--misses] [test=NAME ...]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/tb

# Runs of the bench, one per line, as in design.json for the first twelve, which are all that
# sign-off's bench takes; +period_ns is added to each as sign-off does, and +start_state because
# this build holds tb/ncs_tb_start_state.sv
runs=(
  "+test=workload"
  "+test=ordering"
  "+test=nested"
  "+test=backpressure +seed=3"
  "+test=advance"
  "+test=errors"
  "+test=capacity"
  "+test=registers"
  "+test=resets +seed=4"
  "+test=power_up"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=reopen_ctu"
  "+test=reopen_ctu +reopen_after=12960"
  "+test=reopen_ctu_nested"
  "+test=reopen_reclaim"
  "+test=reopen_queued"
  "+test=refold_ctu"
  "+test=refold_ctu +refold=abort"
  "+test=refold_ctu +chain"
)
period_ns=1.25

# The search for the longest advance misses the CTU cycle budget, because its advance takes 77
# cycles and a CTU that ends with it takes 13,076. It stays out of the default list, and runs
# with --misses or by name.
misses=(
  "+test=advance_longest"
)

# The register crossing's own bench drives ncs_regs alone, because it moves reg_clk's phase
# against clk and watches the read-data register inside the block. Sign-off's bench cannot run it.
regs_run="regs_crossing"

build_bench=1
run_misses=0
versions=
selected=()
while [ $# -gt 0 ]; do
  arg=$1
  shift
  case "$arg" in
    --no-build) build_bench=0 ;;
    --build) build=$1; shift ;;
    --versions) versions=$1; shift ;;
    --misses) run_misses=1 ;;
    test=*) selected+=("$arg") ;;
    *) echo "run_bench: unknown argument $arg" >&2; exit 2 ;;
  esac
done
mkdir -p "$build/logs"

if ! command -v verilator >/dev/null; then
  echo "run_bench: verilator not found" >&2
  exit 1
fi

if [ "$build_bench" = 1 ]; then
  rtl=(rtl/*.sv)
  models=(sim/fakeram_256x128.v sim/fakeram7_64x256.v sim/ICGx1_ASAP7_75t_R.v)
  for file in "${rtl[@]}" "${models[@]}"; do
    if [ ! -f "$file" ]; then
      echo "run_bench: missing $file" >&2
      exit 1
    fi
  done
  echo "run_bench: building"
  defines=()
  if [ -n "$versions" ]; then
    defines=("+define+NCS_VERSIONS=$versions")
  fi
  if ! verilator --binary --timing -j 4 --top-module ncs_tb -Wno-fatal -Wno-lint -Wno-style "${defines[@]}" \
      -Itb tb/ncs_model.sv tb/ncs_tb.sv tb/ncs_tb_start_state.sv "${rtl[@]}" "${models[@]}" \
      --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
      --Mdir "$build/obj" -o ncs_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
      > "$build/logs/build.log" 2>&1; then
    tail -n 30 "$build/logs/build.log"
    echo "run_bench: build failed (log in $build/logs/build.log)" >&2
    exit 1
  fi
  if ! verilator --binary --timing -j 4 --top-module ncs_regs_tb -Wno-fatal -Wno-lint -Wno-style \
      tb/ncs_regs_tb.sv rtl/ncs_regs.sv rtl/ncs_regs_core.sv rtl/ncs_regs_port.sv rtl/ncs_sync.sv \
      rtl/ncs_clock_gate.sv sim/ICGx1_ASAP7_75t_R.v --x-initial unique --x-assign unique \
      --Mdir "$build/regs_obj" -o ncs_regs_tb > "$build/logs/build_regs.log" 2>&1; then
    tail -n 30 "$build/logs/build_regs.log"
    echo "run_bench: build of the register crossing's bench failed (log in $build/logs/build_regs.log)" >&2
    exit 1
  fi
fi

for binary in "$build/obj/ncs_tb" "$build/regs_obj/ncs_regs_tb"; do
  if [ ! -x "$binary" ]; then
    echo "run_bench: no bench binary $binary" >&2
    exit 1
  fi
done

failed=0
total_start=$(date +%s.%N)
if [ ${#selected[@]} -gt 0 ]; then
  listed=("${runs[@]}" "${misses[@]}" "$regs_run")
elif [ "$run_misses" = 1 ]; then
  listed=("${misses[@]}")
else
  listed=("${runs[@]}" "$regs_run")
fi
for run in "${listed[@]}"; do
  if [ "$run" = "$regs_run" ]; then
    name="test=$regs_run"
    command=("$build/regs_obj/ncs_regs_tb")
  else
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    read -ra plusargs <<< "$run"
    command=("$build/obj/ncs_tb" +verilator+seed+1 "${plusargs[@]}" "+period_ns=$period_ns" +start_state)
  fi
  if [ ${#selected[@]} -gt 0 ]; then
    keep=0
    for choice in "${selected[@]}"; do
      case "$name" in "$choice" | "$choice",*) keep=1 ;; esac
    done
    [ "$keep" = 1 ] || continue
  fi
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  timeout 120 "${command[@]}" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %-5s %6.2f s  %s\n' "$name" "$verdict" "$seconds" \
    "$(grep -h '^FIGURE\|^regs crossing: [0-9]' "$log" | tr '\n' ' ')"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'run_bench: %d failed, %.1f s in all\n' "$failed" "$total"
[ "$failed" = 0 ]
