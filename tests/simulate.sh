#!/usr/bin/env bash
set -uo pipefail

out=$1
top=$2
label=$3
shift 3

mkdir -p "$out"
start=$SECONDS

# A bench that cannot run exits with 2, so that a negative test never takes
# it for the failure that it expects (status 1).
if ! iverilog -g2012 -s "$top" -o "$out/sim.vvp" "$@" >"$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" >&2
  echo "$label: Icarus could not compile $top (log in $out/compile.log)" >&2
  exit 2
fi

vvp -n "$out/sim.vvp" >"$out/sim.log" 2>&1
status=$?
grep "^$label" "$out/sim.log"
seconds=$((SECONDS - start))

if grep -q "^$label PASS$" "$out/sim.log" && ! grep -q "^$label FAIL" "$out/sim.log"; then
  echo "$label: passed in $seconds s"
  exit 0
fi

if grep -q "^$label FAIL" "$out/sim.log"; then
  echo "$label: failed in $seconds s (log in $out/sim.log)" >&2
  exit 1
fi

echo "$label: simulation ended without a result, vvp status $status (log in $out/sim.log)" >&2
exit 2
