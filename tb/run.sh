#!/bin/sh
# Build a testbench with Verilator under build/tb and run its tests
#
#   tb/run.sh pipe|top [TEST|all] [PLUSARG...]
#
# DESIGN_FILES replaces the RTL file list after the shared package, for
# example to run a bench on a netlist. Every run must end with BENCH PASS, or the script exits 1.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
bench=${1:?usage: tb/run.sh pipe|top [TEST|all] [PLUSARG...]}
test_name=${2:-all}
[ $# -ge 2 ] && shift 2 || shift $#

case $bench in
  pipe)
    tests="workload back_to_back churn aging pseudowire framing backpressure disabled registers reset random cache"
    rtl="$(ls rtl/common/*.sv rtl/pipe/*.sv 2>/dev/null | grep -v mfc_pkg.sv || true)"
    ;;
  top)
    tests="workload merge_order stalled_output aging_wait staggered one_port_misses core_reset register_reset register_reset_read axi disabled random quiet_port cache"
    rtl="$(ls rtl/common/*.sv rtl/pipe/*.sv rtl/top/*.sv 2>/dev/null | grep -v mfc_pkg.sv || true)"
    ;;
  *)
    echo "unknown bench $bench" >&2
    exit 2
    ;;
esac

cd "$root"
rtl=${DESIGN_FILES:-$rtl}
sources="rtl/common/mfc_pkg.sv tb/model/mfc_model_pkg.sv tb/mfc_bench_pkg.sv $rtl
  tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tb/mfc_${bench}_tb.sv"
work=build/tb/$bench
binary=$work/sim
mkdir -p "$work"

# rebuild when a source or the file list changed
echo "$sources" > "$work/sources.new"
stale=0
if [ ! -x "$binary" ] || ! cmp -s "$work/sources.new" "$work/sources.txt"; then
  stale=1
else
  for file in $sources; do
    [ "$file" -nt "$binary" ] && stale=1
  done
fi
if [ $stale -eq 1 ]; then
  start=$(date +%s)
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "mfc_${bench}_tb" \
    -Mdir "$work" -o sim --build-jobs 8 $sources > "$work/build.log" 2>&1 || {
      tail -40 "$work/build.log" >&2
      echo "build of mfc_${bench}_tb failed" >&2
      exit 1
    }
  mv "$work/sources.new" "$work/sources.txt"
  echo "built mfc_${bench}_tb in $(( $(date +%s) - start )) s"
fi

[ "$test_name" = all ] || tests=$test_name
failed=0
for t in $tests; do
  log=$work/$t.log
  start=$(date +%s.%N)
  status=0
  "$binary" "+test=$t" "$@" +period_ns=1 > "$log" 2>&1 || status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.2f", b - a }')
  last=$(grep -v '^- ' "$log" | tail -1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    printf '%-22s pass  %6.2f s  %s\n' "$t" "$seconds" "$figures"
  else
    printf '%-22s FAIL  %6.2f s  %s (see %s)\n' "$t" "$seconds" "$figures" "$log"
    grep -m 5 -e '^ERROR' -e '%Error' "$log" | sed 's/^/    /' || true
    failed=1
  fi
done
exit $failed
