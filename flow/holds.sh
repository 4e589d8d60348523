#!/bin/bash
# Hold stage of the partition, on the ECO's result (6_eco.odb). The ECO's chains are of
# RVT buffers, which cost about 26 ps at SS each, so an endpoint with less setup slack than
# that plus the insert's margin keeps its hold miss (R12: eight weight pins at FF, -3.4 ps
# at worst, with 31 to 38 ps of setup). Here the chains start with the faster flavours, the
# changes are routed, and swaps balance the rest. Writes 6_holds.odb, 6_holds.spef and
# reports/6_holds.rpt, and leaves the ECO's result in place.
set -euo pipefail
openroad_cmd=(openroad -no_init -no_splash -threads "${THREADS:-8}" -exit)
export ECO_NAME=6_holds
report="$OUT_DIR/reports/$ECO_NAME.rpt"
mkdir -p "$OUT_DIR/reports"
export ECO_HOLD_FLAVOURS=1

# route_changes: detailed route after an edit, tried again on DRT-1231
source flow/eco_route.sh

rm -f "$report" "$OUT_DIR/${ECO_NAME}"_* "$OUT_DIR/$ECO_NAME.spef" "$OUT_DIR/reports/${ECO_NAME}"_*
cp "$OUT_DIR/6_eco.odb" "$OUT_DIR/$ECO_NAME.odb"
cp "$OUT_DIR/6_eco.spef" "$OUT_DIR/$ECO_NAME.spef"

echo "== hold chains" >> "$report"
ECO_STEP=holds "${openroad_cmd[@]}" flow/eco.tcl
if [ -s "$OUT_DIR/${ECO_NAME}_holds.txt" ]; then
  ECO_STEP=insert "${openroad_cmd[@]}" flow/eco.tcl
  ECO_TOP_STEP=guides "${openroad_cmd[@]}" flow/eco_top.tcl
  if [ -e "$OUT_DIR/${ECO_NAME}_unrouted" ]; then
    route_changes
  fi
fi

echo "== swaps after the route" >> "$report"
ECO_STEP=holds "${openroad_cmd[@]}" flow/eco.tcl
ECO_STEP=repair "${openroad_cmd[@]}" flow/eco.tcl
ECO_TOP_STEP=wires "${openroad_cmd[@]}" flow/eco_top.tcl

echo "== after the stage" >> "$report"
for corner in ss tt ff; do
  ECO_STEP=report ECO_CORNER=$corner "${openroad_cmd[@]}" flow/eco.tcl
done
