#!/bin/bash
# Timing ECO of a routed level: the sessions of flow/eco.tcl in order, one corner each.
# Rounds of FF hold listing and SS repair go on until no hold endpoint fails (at most
# three), then slack is reported at SS, TT and FF.
set -euo pipefail
openroad_cmd=(openroad -no_init -no_splash -threads "${THREADS:-8}" -exit)
report="$OUT_DIR/reports/6_eco.rpt"
mkdir -p "$OUT_DIR/reports"
rm -f "$report" "$OUT_DIR/6_eco_holds.txt"
cp "$OUT_DIR/6_route.odb" "$OUT_DIR/6_eco.odb"
for round in 1 2 3; do
  echo "== round $round" >> "$report"
  ECO_STEP=holds "${openroad_cmd[@]}" flow/eco.tcl
  if [ "$round" -gt 1 ] && [ ! -s "$OUT_DIR/6_eco_holds.txt" ]; then
    break
  fi
  ECO_STEP=repair "${openroad_cmd[@]}" flow/eco.tcl
done
echo "== after the ECO" >> "$report"
for corner in ss tt ff; do
  ECO_STEP=report ECO_CORNER=$corner "${openroad_cmd[@]}" flow/eco.tcl
done
