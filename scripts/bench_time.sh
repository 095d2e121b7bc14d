#!/usr/bin/env bash
# Bench time alone
set -u
out_root=${BENCH_TIME_OUT:-build/bench_time}
configs=("$@")
[ ${#configs[@]} -gt 0 ] || { echo "bench time: name at least one cluster configuration"; exit 2; }
mkdir -p "$out_root"
table=$out_root/table.csv
echo "config,load_before,load_after,wall_s,check_s,bench_s,one_at_a_time_s,verdict" > "$table"

status=0
for config in "${configs[@]}"; do
  file=signoff/$config.toml
  [ -f "$file" ] || { echo "bench time: no $file"; status=1; continue; }

  # wait for a quiet machine when asked, up to the given minutes
  if [ -n "${BENCH_TIME_IDLE:-}" ]; then
    waited=0
    while [ "$(echo "$(cut -d' ' -f1 /proc/loadavg) > $BENCH_TIME_IDLE" | bc)" = 1 ]; do
      [ $waited -ge "${BENCH_TIME_WAIT_MIN:-60}" ] && { echo "bench time: load stayed over $BENCH_TIME_IDLE, running anyway"; break; }
      sleep 60; waited=$((waited + 1))
    done
  fi

  # take the 1-minute load just before and after
  before=$(cut -d' ' -f1 /proc/loadavg)
  echo "bench time: $config, load $before ($(uptime))"
  start=$(date +%s.%N)
  signoff run "$file" --only bench --out "$out_root/$config" > "$out_root/$config.log" 2>&1
  rc=$?
  end=$(date +%s.%N)
  after=$(cut -d' ' -f1 /proc/loadavg)
  wall=$(echo "$end - $start" | bc)

  # read the runs' own seconds and the check's, which includes the build
  read seconds check_seconds < <(python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
figures = report["figures"]
print(round(figures["rtl_simulation_s"], 1) if "rtl_simulation_s" in figures else "none",
      report["checks"].get("bench", {}).get("seconds", "none"))
' "$out_root/$config/report.json" 2>/dev/null)

  # repeat the built runs one at a time, which shows how far the parallel runs were slowed
  alone=
  if [ -n "${BENCH_TIME_SEQUENTIAL:-}" ] && [ -d "$out_root/$config/bench" ]; then
    alone=0
    for cmd in "$out_root/$config"/bench/run.*.log.cmd; do
      cpu=$(bash "$cmd" 2>&1 | grep -o 'cpu [0-9.]*' | cut -d' ' -f2)
      [ -n "$cpu" ] || { echo "bench time: no cpu time from $cmd"; status=1; cpu=0; }
      alone=$(echo "$alone + $cpu" | bc)
    done
    echo "bench time: $config runs one at a time $alone s, load $(cut -d' ' -f1 /proc/loadavg)"
  fi

  verdict=$(tail -1 "$out_root/$config.log")
  printf 'bench time: %s wall %.1f s, check %s s, runs %s s, load after %s\n' "$config" "$wall" "${check_seconds:-?}" "${seconds:-?}" "$after"
  echo "bench time: $verdict"
  [ "${seconds:-none}" != none ] || { seconds=; echo "bench time: no rtl_simulation_s in $out_root/$config/report.json"; status=1; }
  [ $rc -eq 0 ] || status=1
  printf '%s,%s,%s,%.1f,%s,%s,%s,%s\n' "$config" "$before" "$after" "$wall" "$check_seconds" "$seconds" "$alone" \
    "${verdict%%:*}" >> "$table"
done
cat "$table"
exit $status
