#!/usr/bin/env bash
# Equivalence run and verdict

set -u
work_dir=$1
job=$2
out_dir=$3
label=$4
wall=$5
expect=${6:-}

# Run inside the real folder, since the checker refuses symbolic links
cd "$work_dir" || { echo "$label: FAIL, no folder $work_dir"; exit 1; }
rm -rf "$out_dir"
mkdir -p "$out_dir"

# Stop the checker a minute after its own budget
echo "$label: eqcheck --config $job in $work_dir, budget $wall s"
/usr/bin/time -f "%e %M" -o "$out_dir/usage.txt" \
  timeout --kill-after=30 $((wall + 60)) "${EQCHECK:-eqcheck}" --config "$job" > "$out_dir/stdout.txt" 2>&1
code=$?
read -r seconds memory_kb < <(tail -1 "$out_dir/usage.txt" 2>/dev/null) || true
case "${seconds:-}${memory_kb:-}" in
  *[!0-9.]*|"") seconds="?"; memory_kb=0 ;;
esac
verdict=$(grep -h "Verdict:" "$out_dir/stdout.txt" | tail -1 | sed 's/.*Verdict: //')
[ -n "$verdict" ] || verdict="no verdict in the output"
summary="$label: exit $code after $seconds s, peak $((memory_kb / 1024)) MB: $verdict"
echo "$summary" | tee "$out_dir/summary.txt"

# Judge the exit code
# Exit 0 is the only pass. A changed netlist must end as a difference (1)
# or, where the search cannot place it, with no answer (2), and never with
# a refused input or a crash.
case $expect in
  --expect-fail)
    if [ "$code" -eq 1 ]; then
      echo "$label: PASS, the changed netlist was found different"
      exit 0
    fi
    if [ "$code" -eq 2 ]; then
      echo "$label: PASS, the changed netlist got no answer, which fails the check"
      exit 0
    fi
    echo "$label: FAIL, exit $code does not show the change"
    exit 1
    ;;
  "") ;;
  *)
    echo "$label: FAIL, unknown option $expect"
    exit 1
    ;;
esac
if [ "$code" -eq 0 ]; then
  echo "$label: PASS"
  exit 0
fi
case $code in
  1) reason="not equivalent" ;;
  2) reason="no answer" ;;
  3) reason="candidate refused" ;;
  4) reason="job, library or reference refused" ;;
  5) reason="the checker could not run" ;;
  124|137) reason="stopped at the wall-time limit" ;;
  127) reason="eqcheck not found" ;;
  *) reason="unexpected exit" ;;
esac
echo "$label: FAIL, $reason; see $work_dir/$out_dir/eqcheck.log"
exit 1
