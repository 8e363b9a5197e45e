#!/bin/bash
# Subvolume time of the workload test at bench seeds 1 to SEEDS (default 20).
# Builds the bench through signoff, then runs its binary once a seed and
# fails when any frame interval is over the specification's 544 cycles or a
# run ends without its figure.
set -u
cd "$(dirname "$0")/../.."
seeds=${SEEDS:-20}
out=build/signoff/workload_seeds
mkdir -p build/signoff
signoff run signoff/yeadon_ssb.toml --only lock,design,bench -j "${JOBS:-2}" --out "$out" > "$out.log" 2>&1
bench=$out/bench/obj/bench
if [ ! -x "$bench" ]; then
  echo "workload seeds: no bench binary at $bench (see $out.log)"
  exit 1
fi

status=0
printf "%-6s %-10s %s\n" seed cycles verdict
for seed in $(seq 1 "$seeds"); do
  log=$out/workload_seed_$seed.log
  timeout 120 "$bench" +verilator+seed+1 +test=workload +seed="$seed" +period_ns=0.941 > "$log" 2>&1
  cycles=$(awk '$1 == "FIGURE" && $2 == "subvolume_cycles" {print $3}' "$log" | tail -n 1)
  if [ -z "$cycles" ]; then
    verdict="no figure (see $log)"
    status=1
  elif [ "$cycles" -gt 544 ]; then
    verdict="over 544"
    status=1
  else
    verdict="within 544"
  fi
  printf "%-6s %-10s %s\n" "$seed" "${cycles:--}" "$verdict"
done
exit $status
