#!/usr/bin/env bash
set -uo pipefail

out=$1
top=$2
label=$3
shift 3

mkdir -p "$out"
start=$SECONDS

# Same results as simulate.sh: 0 pass, 1 a reported failure, 2 a bench that
# could not run. Verilator is two-state, so these benches see no unknown bit,
# and registers start from random values.

# The C++ of both netlists is built unoptimized, in 8 to 11 minutes against 14
# at -Os, for about a minute more of run time.
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique \
    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -j "${VERILATOR_JOBS:-3}" \
    --top-module "$top" -Mdir "$out/obj" -o sim "$@" >"$out/compile.log" 2>&1; then
  grep -E "%Error|error:" "$out/compile.log" | head -20 >&2
  echo "$label: Verilator could not build $top (log in $out/compile.log)" >&2
  exit 2
fi
compiled=$((SECONDS - start))

# RUN_ARGS adds plusargs, such as a bench's test name.
"$out/obj/sim" +verilator+rand+reset+2 +verilator+seed+1 ${RUN_ARGS:-} >"$out/sim.log" 2>&1
status=$?
grep "^$label" "$out/sim.log"
seconds=$((SECONDS - start))

if grep -q "^$label PASS$" "$out/sim.log" && ! grep -q "^$label FAIL" "$out/sim.log"; then
  echo "$label: passed in $seconds s ($compiled s to build)"
  exit 0
fi

if grep -q "^$label FAIL" "$out/sim.log"; then
  echo "$label: failed in $seconds s ($compiled s to build, log in $out/sim.log)" >&2
  exit 1
fi

echo "$label: simulation ended without a result, status $status (log in $out/sim.log)" >&2
exit 2
