#!/usr/bin/env bash
# Register-level equivalence of the RTL with the coarse synthesis that the
# flow runs, with the merged array words split back into the RTL's elements
# and the state machines matched through their recorded encodings.
set -euo pipefail
cd "$(dirname "$0")/.."
work=build/rtl_equiv
mkdir -p "$work"

# READINGS
yosys -q -l "$work/gold.log" -s scripts/rtl_equiv/gold.ys
yosys -q -l "$work/gate.log" -s scripts/rtl_equiv/gate.ys

# PROOF
yosys -q -l "$work/equiv.log" -s scripts/rtl_equiv/equiv.ys

# VERDICT
# Points left open are allowed only where the RTL has a wire that synthesis
# narrowed away (quadrant_next) or register bits that nothing reads
# (first_up_low[5:2]).
status="$work/equiv_status.txt"
test -s "$status" || { echo "rtl_equiv: no status written"; exit 1; }
total=$(sed -n 's/.*Found a total of \([0-9]*\) unproven.*/\1/p' "$status")
if [ -z "$total" ]; then
  if grep -q "Equivalence successfully proven" "$status"; then total=0; else echo "rtl_equiv: status not read"; exit 1; fi
fi
unexpected=$(grep "Unproven" "$status" | grep -v "quadrant_next_gold\|first_up_low_gold \[[2-5]\]" || true)
if [ -n "$unexpected" ]; then
  echo "$unexpected" | head -20
  echo "rtl_equiv: FAIL, $total points unproven"
  exit 1
fi
echo "rtl_equiv: PASS, $total known points open ($(grep -c '' "$work/ports.txt") ports)"
