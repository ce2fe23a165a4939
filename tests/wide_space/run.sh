#!/usr/bin/env bash
# Self-test of flow/checks/wide_space.sh on layouts that make_layouts.py
# writes: the layout with every case must fail with one marker for each case
# that breaks the rule and no other, the one without them must pass, and a
# missing layout or one without TopMetal2 must stop the check.
set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/own_checks/wide_space_test
rm -rf "$work"
mkdir -p "$work"
verdict() {
  echo "wide_space self-test: $1"
  case $1 in PASS*) exit 0 ;; *) exit 1 ;; esac
}
klayout -b -r "$root/tests/wide_space/make_layouts.py" -rd folder="$work" > "$work/make_layouts.log" 2>&1 \
  && [ -f "$work/bad.gds" ] && [ -f "$work/good.gds" ] && [ -f "$work/other.gds" ] || verdict "FAIL, test layouts not written (see $work/make_layouts.log)"
"$root/flow/checks/wide_space.sh" "$work/bad.gds" cases "$work/bad" > "$work/bad.log"
status=$?
cat "$work/bad.log"
[ $status -eq 1 ] || verdict "FAIL, the layout with the rule broken gave exit $status, not 1"
grep -qx "FIGURE markers_TM2_bR 2" "$work/bad.log" || verdict "FAIL, not 2 markers on the layout with the rule broken"
grep -q "^TM2.bR at (50.00, 13.50) um, run 100.00 um" "$work/bad.log" \
  || verdict "FAIL, no marker between the two wide lines"
grep -q "^TM2.bR at (50.00, 113.50) um, run 100.00 um" "$work/bad.log" \
  || verdict "FAIL, no marker between the wide and the narrow line"
"$root/flow/checks/wide_space.sh" "$work/good.gds" cases "$work/good" > "$work/good.log"
status=$?
cat "$work/good.log"
[ $status -eq 0 ] || verdict "FAIL, the layout within the rule gave exit $status, not 0"
"$root/flow/checks/wide_space.sh" "$work/none.gds" cases "$work/none" > "$work/none.log"
status=$?
cat "$work/none.log"
[ $status -eq 2 ] || verdict "FAIL, a missing layout gave exit $status, not 2"
"$root/flow/checks/wide_space.sh" "$work/other.gds" cases "$work/other" > "$work/other.log"
status=$?
cat "$work/other.log"
[ $status -eq 2 ] && grep -qx "FAIL wide-line space: no TopMetal2 (134/0) in $work/other.gds" "$work/other.log" \
  || verdict "FAIL, a layout without TopMetal2 gave exit $status, not 2 with its line"
verdict "PASS, 2 markers where the rule is broken, none elsewhere, a missing layout or one without TopMetal2 stops the check"
