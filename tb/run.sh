#!/bin/bash
# ---------------------------------------------------------------
# run.sh  Build the testbench once and run every test
# ---------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

# The regression's runs by default. TESTS may also name compack_tag_error,
# write_error, shared_hit_tag_error, stale_filter_error, filter_inject or
# inject_rearm, to run that case of the compack or ecc run alone, apb_reset,
# the reset run's case of APB accesses across rst_n, or stale_write_back, the
# shared run's last case.
build=${BUILD_DIR:-build/tb}
rtl=${RTL_DIR:-rtl}
tests=${TESTS:-"workload latency shared walker ecc reset backpressure config compack hits blocking models"}

# packages ahead of the modules that import them
ordered() {
  ls "$@" | grep '_pkg\.sv$'
  ls "$@" | grep -v '_pkg\.sv$'
}
files="$rtl/l2c_pkg.sv $(ordered $rtl/lib/*.sv) $(ordered $rtl/bank/*.sv) $(ordered $rtl/top/*.sv)"
files="$files tb/macros/*.sv tb/cells/*.sv $(cat tb/l2c_tb.f)"

# WALKER_LIMIT=1 adds the ECO revision's cases, for RTL_DIR=build/eco/rtl, whose RTL holds its checks
plusargs=""
if [ "${WALKER_LIMIT:-0}" = 1 ]; then
  files="$files +define+WALKER_LIMIT tb/l2c_tb_eco.sv"
  plusargs="+walker_limit"
fi

# build
mkdir -p "$build"
# C++ optimization as sign-off builds the bench
if ! verilator --binary --timing -j "${JOBS:-3}" -Wno-fatal --top-module l2c_tb -Mdir "$build/obj" -o l2c_tb \
     -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $files > "$build/build.log" 2>&1; then
  grep -E -A4 '%Error|error:' "$build/build.log" | head -40
  echo "BENCH FAIL build"
  exit 1
fi

# runs, each from every start state: zeros, ones, or a random state by its seed
starts=${STARTS:-zeros}
status=0
for test in $tests; do
  for start in $starts; do
    case $start in
      zeros) name=$test; state="" ;;
      ones)  name=$test.ones; state="+verilator+rand+reset+1" ;;
      *)     name=$test.seed$start; state="+verilator+rand+reset+2 +verilator+seed+$start" ;;
    esac
    log="$build/$name.log"
    timeout 300 "$build/obj/l2c_tb" +test=$test $plusargs +period_ns=1.176 $state > "$log" 2>&1
    code=$?
    last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    grep -E '^FIGURE' "$log" | sed "s/^/$name: /"
    if [ $code -ne 0 ] || [ "${last%% *}" != "BENCH" ] || [[ "$last" != "BENCH PASS"* ]] ||
       grep -q -E '%Error|BENCH FAIL' "$log"; then
      status=1
      echo "$name: ${last:-no verdict} (exit $code)"
      grep -m 1 -E '%Error|BENCH FAIL' "$log"
    else
      echo "$name: $last ($(grep -o -E 'walltime [0-9.]+ s' "$log"))"
    fi
  done
done

exit $status
