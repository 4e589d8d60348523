#!/bin/bash
# Timing ECO of a routed level: the sessions of flow/eco.tcl in order, one corner each.
# Clock nets over the slew limit are split and port registers far from the mean clock
# arrival move first. Rounds of FF hold listing
# and SS repair go on until no hold endpoint fails (at most three), hold buffers go in
# where swaps did not reach, then slack is reported at SS, TT and FF.
set -euo pipefail
openroad_cmd=(openroad -no_init -no_splash -threads "${THREADS:-8}" -exit)
report="$OUT_DIR/reports/6_eco.rpt"
mkdir -p "$OUT_DIR/reports"
rm -f "$report" "$OUT_DIR/6_eco_holds.txt" "$OUT_DIR/6_eco.spef" "$OUT_DIR/6_eco_reroute.txt" \
  "$OUT_DIR/6_eco_unrouted"
cp "$OUT_DIR/6_route.odb" "$OUT_DIR/6_eco.odb"

# route_changes: detailed route after an edit, tried again on DRT-1231
source flow/eco_route.sh

echo "== clock nets and port registers" >> "$report"
if [ "${ECO_CLOCK:-1}" != 0 ]; then
  ECO_STEP=clock "${openroad_cmd[@]}" flow/eco.tcl
  if [ -e "$OUT_DIR/6_eco_unrouted" ]; then
    route_changes
  fi
fi

for round in 1 2 3; do
  echo "== round $round" >> "$report"
  ECO_STEP=holds "${openroad_cmd[@]}" flow/eco.tcl
  if [ "$round" -gt 1 ] && [ ! -s "$OUT_DIR/6_eco_holds.txt" ]; then
    break
  fi
  ECO_STEP=repair "${openroad_cmd[@]}" flow/eco.tcl
done

# Hold buffers where the swaps did not reach
echo "== hold buffers" >> "$report"
ECO_STEP=holds "${openroad_cmd[@]}" flow/eco.tcl
if [ "${ECO_INSERT:-1}" != 0 ] && [ -s "$OUT_DIR/6_eco_holds.txt" ]; then
  ECO_STEP=insert "${openroad_cmd[@]}" flow/eco.tcl
  # Nets that the incremental global route left without a guide get one, as at the top
  # (flow/eco_top.tcl), so that the detailed route reaches them
  ECO_TOP_STEP=guides "${openroad_cmd[@]}" flow/eco_top.tcl
  if [ -e "$OUT_DIR/6_eco_unrouted" ]; then
    route_changes

    # The incremental route moves slack by a few ps (a rebuild of R9's partition read
    # -1.3 ps of setup after it), and swaps need no wires
    echo "== swaps after the route" >> "$report"
    ECO_STEP=holds "${openroad_cmd[@]}" flow/eco.tcl
    ECO_STEP=repair "${openroad_cmd[@]}" flow/eco.tcl
  fi
fi

# No net is left open (flow/eco_top.tcl)
ECO_TOP_STEP=wires "${openroad_cmd[@]}" flow/eco_top.tcl

echo "== after the ECO" >> "$report"
for corner in ss tt ff; do
  ECO_STEP=report ECO_CORNER=$corner "${openroad_cmd[@]}" flow/eco.tcl
done
