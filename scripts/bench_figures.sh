#!/usr/bin/env bash
# ============================================================================
# bench_figures.sh : rate and latency figures of the bench runs
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "bench figures FAIL $*"
  exit 2
}

tree=.
build=build/bench_figures
patch=""
base=""
runs="rate errors"
known=1
seeds=1
starts=""
depth=""
simulate="${SIM_BENCH:-}"
while [ $# -gt 0 ]; do
  case "$1" in
    --tree)  tree="${2:?}"; shift 2 ;;
    --patch) patch="${2:?}"; shift 2 ;;
    --base)  base="${2:?}"; shift 2 ;;
    --build) build="${2:?}"; shift 2 ;;
    --all)   runs="vectors loopback errors ts static_change long_ir backpressure resets axi workload rate stress"; known=0; shift ;;
    --seeds) seeds="${2:?}"; runs="vectors loopback errors ts static_change long_ir backpressure resets axi workload rate stress"; known=0; shift 2 ;;
    --four-state) runs="rate errors"; known=0; simulate="${SIM_BENCH_FOUR:-}"; shift ;;
    --random-start) starts="${2:?}"; runs="rate errors"; known=0; simulate="${SIM_BENCH_START:-}"; shift 2 ;;
    --depth) depth="${2:?}"; runs="vectors loopback errors ts static_change long_ir backpressure resets axi workload rate stress"; known=0; shift 2 ;;
    *)       fail "unknown argument $1" ;;
  esac
done
[ -n "$simulate" ] || fail "no simulator command (SIM_BENCH, SIM_BENCH_FOUR and SIM_BENCH_START, tools/sim.mk)"

rm -rf "$build"
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Patched copy
if [ -n "$patch" ]; then
  [ -f "$patch" ] || fail "no patch $patch"
  copy="$build/tree"
  mkdir -p "$copy"
  if [ -n "$base" ]; then
    git archive "$base" rtl tb tests model design.json | tar -x -C "$copy" ||
      fail "cannot take the tree of $base"
  else
    cp -r rtl tb tests model design.json "$copy/"
  fi
  patch -p1 -s -d "$copy" < "$patch" || fail "$patch does not apply"
  tree="$copy"
fi
tree=$(cd "$tree" && pwd)

# File list from the design description
python3 - "$tree" > "$build/files.f" <<'EOF' || fail "cannot read $tree/design.json"
import json, os, sys
tree = os.path.abspath(sys.argv[1])
design = json.load(open(os.path.join(tree, "design.json")))
bench = design["bench"]
for path in design["files"] + bench["files"]:
    print(os.path.join(tree, path))
for path in bench["inc"]:
    print("+incdir+" + os.path.join(tree, path))
EOF

# Cases and instance at another window depth. The stress streams go to the
# decompressor alone, which does not depend on the window depth, so they
# stay the committed ones.
cases=""
if [ -n "$depth" ]; then
  [ -n "${SIM_BENCH_DEPTH:-}" ] || fail "no window depth option (SIM_BENCH_DEPTH, tools/sim.mk)"
  python3 "$tree/model/gen_vectors.py" --depth "$depth" --out "$build/cases" > "$build/cases.log" 2>&1 ||
    fail "cannot write the cases at window depth $depth"
  simulate="$simulate $SIM_BENCH_DEPTH$depth"
  cases="+cases=$build/cases +stress_folder=$tree/tests/cases/stress"
fi

# Runs
status=0
summary="$build/figures.txt"
: > "$summary"
# Random start states take the place of bench seeds
rounds=$seeds
[ -n "$starts" ] && rounds=$starts
for seed in $(seq 1 "$rounds"); do
for run in $runs; do
  log="$build/$run.log"
  plusargs="+test=$run"
  [ -n "$cases" ] && plusargs="$plusargs $cases"
  command="$simulate"
  label="seed $seed"
  if [ -n "$starts" ]; then
    log="$build/$run.start$seed.log"
    command="$simulate$seed"
    label="start state $seed"
  elif [ "$seeds" != 1 ]; then
    log="$build/$run.$seed.log"
    plusargs="$plusargs +seed=$seed"
  fi
  [ $known = 1 ] && plusargs="$plusargs +known_misses"
  ( cd "$tree" && $command -f "$build/files.f" $plusargs ) > "$log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  [ -n "$verdict" ] || { echo "$run: no verdict in $log"; status=2; continue; }
  if [ "$rounds" != 1 ] || [ -n "$starts" ]; then
    echo "$run $label: $verdict" >> "$summary"
    [ "${verdict#BENCH PASS}" = "$verdict" ] && status=1
    continue
  fi
  {
    echo "$run: $verdict"
    grep -E '^rate .*decompressor|^latency' "$log" | sed 's/^/  /'
  } >> "$summary"
  if [ $known = 0 ] && [ "${verdict#BENCH PASS}" = "$verdict" ]; then
    status=1
  fi
done
done

cat "$summary"
exit $status
