#!/usr/bin/env bash
# Bench runs of cpr_top
set -u
cd "$(dirname "$0")/.."

# One entry per run, as the sign-off command takes the bench's plusargs. A run may name several tests,
# separated by commas, which run one after the other.
RUNS=(
  "+test=offsets"
  "+test=hypotheses"
  "+test=gaps"
  "+test=skew"
  "+test=fullscale"
  "+test=ring"
  "+test=tap"
  "+test=mbist"
  "+test=resets"
  "+test=noise"
  "+test=workload"
  "+test=first_frame,realign,tap_tdo,tap_update"
)

usage() {
  cat <<'EOF'
usage: tb/run_bench.sh [--sim] [--only NAME] [--no-build] [--period NS] [--work DIR]

Builds the bench with Verilator (--binary --timing) and runs every entry of
RUNS from the project's root, with +period_ns added last. --sim runs the
same entries in the team's simulator through tools/sim.mk instead. --only
keeps the runs whose plusargs contain NAME.
EOF
}

SIMULATOR=verilator
ONLY=""
BUILD=1
PERIOD=0.709
WORK=/var/cache/igil-cpr/bench/run
while [ $# -gt 0 ]; do
  case "$1" in
    --sim) SIMULATOR=team ;;
    --only) ONLY="$2"; shift ;;
    --no-build) BUILD=0 ;;
    --period) PERIOD="$2"; shift ;;
    --work) WORK="$2"; shift ;;
    -h|--help) usage; exit 0 ;;
    *) echo "unknown option $1"; usage; exit 2 ;;
  esac
  shift
done
mkdir -p "$WORK/logs"

# File list: the design's files from design.json, the macro and cell models, the bench
python3 - "$WORK/files.f" <<'EOF'
import json, sys, glob
design = json.load(open("design.json"))
files = list(design["files"])
for name in sorted(glob.glob("rtl/*/*.sv")):
    if name not in files:
        print(f"warning: {name} is not in design.json; the sign-off build will miss it, this one adds it")
        files.append(name)
files += sorted(glob.glob("tb/models/*.sv")) + sorted(glob.glob("tb/models/cells/*.sv"))
bench = design.get("bench") or {}
files += [name for name in bench.get("files", []) if name not in files]
if "tb/cpr_top_tb.sv" not in files:
    files.append("tb/cpr_top_tb.sv")
open(sys.argv[1], "w").write("\n".join(files) + "\n")
EOF
echo "file list: $WORK/files.f ($(wc -l < "$WORK/files.f") files)"

# Build once for Verilator
if [ "$SIMULATOR" = verilator ] && [ "$BUILD" = 1 ]; then
  echo "building the bench with Verilator"
  start=$(date +%s.%N)
  rm -rf "$WORK/obj"
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module cpr_top_tb -f "$WORK/files.f" \
       -Mdir "$WORK/obj" > "$WORK/logs/build.log" 2>&1; then
    echo "BUILD FAILED, see $WORK/logs/build.log"
    exit 1
  fi
  echo "built in $(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.0f", b - a }') s"
fi

# A run passes when its own last line is BENCH PASS and nothing failed on the way
judge() {
  local log=$1
  local rc=$2
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ "$rc" -ne 0 ]; then
    echo FAIL
  elif grep -q 'BENCH FAIL\|%Error\|Assertion failed\|^ERROR: ' "$log"; then
    echo FAIL
  elif [ "$last" = "BENCH PASS" ]; then
    echo PASS
  else
    echo FAIL
  fi
}

total=0
failed=0
for args in "${RUNS[@]}"; do
  if [ -n "$ONLY" ] && [[ "$args" != *"$ONLY"* ]]; then
    continue
  fi
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$WORK/logs/$SIMULATOR-$name.log"
  start=$(date +%s.%N)
  if [ "$SIMULATOR" = verilator ]; then
    timeout 600 "$WORK/obj/Vcpr_top_tb" $args "+period_ns=$PERIOD" > "$log" 2>&1
  else
    timeout 900 make -s -f tools/sim.mk sim-run SIM_FILES="$WORK/files.f" SIM_ARGS="$args +period_ns=$PERIOD" > "$log" 2>&1
  fi
  rc=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.2f", b - a }')
  total=$(awk -v a="$total" -v b="$seconds" 'BEGIN { printf "%.2f", a + b }')
  verdict=$(judge "$log" "$rc")
  if [ "$verdict" != PASS ]; then
    failed=$((failed + 1))
  fi
  printf '%-24s %-4s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -c '^\[.*ERROR' "$log") errors"
  grep '^FIGURE ' "$log" | sed 's/^/    /'
done

printf 'total %.2f s of run time, %d failed\n' "$total" "$failed"
if [ "$SIMULATOR" = verilator ] && awk -v t="$total" 'BEGIN { exit !(t > 40) }'; then
  echo "over the 40 s that the runs may take together"
  failed=$((failed + 1))
fi
[ "$failed" = 0 ]
