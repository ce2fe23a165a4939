#!/usr/bin/env bash
# The sign-off's own proof cannot decide whether bit 4 of host_rx's clear_count,
# inverted in every cycle, changes an output. This proves it unbounded, against
# the RTL as it stands, and expects a one-edge shorter link reset to be found.
set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/own_checks/mutant_proof
rm -rf "$work"
mkdir -p "$work"
verdict() {
  echo "mutant proof: $1"
  case $1 in PASS*) exit 0 ;; *) exit 1 ;; esac
}

for change in clear_count short_window; do
  mkdir -p "$work/$change"
  cp "$root/rtl/sync_2ff.sv" "$root/rtl/host_rx.sv" "$root/tests/mutant_proof/equiv_top.sv" \
    "$root/tests/mutant_proof/proof.sby" "$work/$change/"
  python3 "$root/tests/mutant_proof/derive.py" "$root/rtl/host_rx.sv" "$change" "$work/$change/host_rx_mut.sv" \
    || verdict "FAIL, rtl/host_rx.sv no longer holds the lines that the $change change edits"
  (cd "$work/$change" && timeout 600 sby -f proof.sby > sby.log 2>&1)
  result=$(grep -o "DONE (PASS\|DONE (FAIL" "$work/$change/sby.log" | tail -1)
  echo "$change: ${result:-no result} (see $work/$change/sby.log)"
  eval "result_$change=\"\$result\""
done

[ "$result_clear_count" = "DONE (PASS" ] || verdict "FAIL, clear_count bit 4 inverted is not proved to change no output"
[ "$result_short_window" = "DONE (FAIL" ] || verdict "FAIL, the proof does not see a link reset one edge shorter"
verdict "PASS, clear_count bit 4 inverted changes no output of host_rx; a reset one edge shorter does"
