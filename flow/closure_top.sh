#!/bin/bash
# Closing ECO round of the top, on the routed and ECO-repaired database (6_eco.odb), as
# a stage of its own: flow/eco.tcl's and flow/eco_top.tcl's sessions with ECO_NAME set,
# so that the round writes 6_closure.odb, 6_closure.spef and reports/6_closure.rpt and
# leaves the ECO's result in place.
#
# 1. Input pin registers that the ECO's clock step moved off their input taps go back to
#    the nearest tap, and the nets of the ECO route's router markers lose their wires;
#    both are routed and extracted before any slack is read (T16: 45 registers moved,
#    one M6 short).
# 2. Slew repair with scan_en free, hold swaps, hold buffers for the FF and SS lists, one
#    incremental route, swaps after it, and the slack at SS, TT and FF.
set -euo pipefail
openroad_cmd=(openroad -no_init -no_splash -threads "${THREADS:-8}" -exit)
export ECO_NAME=6_closure ECO_PREVIOUS=6_eco
report="$OUT_DIR/reports/$ECO_NAME.rpt"
mkdir -p "$OUT_DIR/reports"
# The ECO's router marker report is read by the first step, which stops without it
for input in "$OUT_DIR/6_eco.odb" "$OUT_DIR/6_eco.spef"; do
  if [ ! -s "$input" ]; then
    echo "closure: $input is missing or empty" >&2
    exit 1
  fi
done
rm -f "$report" "$OUT_DIR/${ECO_NAME}"_* "$OUT_DIR/$ECO_NAME.spef"
cp "$OUT_DIR/6_eco.odb" "$OUT_DIR/$ECO_NAME.odb"
cp "$OUT_DIR/6_eco.spef" "$OUT_DIR/$ECO_NAME.spef"

# Detailed route of the nets left without wires. A try that stops on pins without access
# points (DRT-1231) lists their nets and exits with 3; the next try removes their wires
# too, as in flow/eco.sh.
route_changes() {
  local attempt status
  for attempt in 1 2 3 4 5; do
    status=0
    ECO_STEP=route "${openroad_cmd[@]}" flow/eco.tcl || status=$?
    if [ "$status" -eq 0 ]; then
      return 0
    fi
    if [ "$status" -ne 3 ]; then
      return "$status"
    fi
  done
  echo "route: every wire removed after $attempt tries" >> "$report"
  ECO_STEP=route ECO_ROUTE_ALL=1 "${openroad_cmd[@]}" flow/eco.tcl
}

echo "== closure: input taps and router markers" >> "$report"
ECO_TOP_STEP=closure_edits "${openroad_cmd[@]}" flow/eco_top.tcl
if [ -e "$OUT_DIR/${ECO_NAME}_unrouted" ]; then
  route_changes
fi

# The slew repair of the ECO stage ran at a 25% margin and still left 8 pins; here it runs
# on the routed extraction, so a 10% margin is kept
echo "== closure: slew repair" >> "$report"
ECO_SLEW_MARGIN="${CLOSURE_SLEW_MARGIN:-10}" ECO_TOP_STEP=slew "${openroad_cmd[@]}" flow/eco_top.tcl

echo "== closure: hold swaps" >> "$report"
ECO_STEP=holds "${openroad_cmd[@]}" flow/eco.tcl
if [ -s "$OUT_DIR/${ECO_NAME}_holds.txt" ]; then
  ECO_STEP=repair "${openroad_cmd[@]}" flow/eco.tcl
fi

echo "== closure: hold buffers" >> "$report"
ECO_STEP=holds "${openroad_cmd[@]}" flow/eco.tcl
ECO_TOP_STEP=holds_ss "${openroad_cmd[@]}" flow/eco_top.tcl
if [ -s "$OUT_DIR/${ECO_NAME}_holds.txt" ]; then
  ECO_STEP=insert "${openroad_cmd[@]}" flow/eco.tcl
fi
ECO_TOP_STEP=guides "${openroad_cmd[@]}" flow/eco_top.tcl
if [ -e "$OUT_DIR/${ECO_NAME}_unrouted" ]; then
  route_changes
  echo "== closure: swaps after the route" >> "$report"
  ECO_STEP=holds "${openroad_cmd[@]}" flow/eco.tcl
  ECO_STEP=repair "${openroad_cmd[@]}" flow/eco.tcl
fi

# No net is left open
ECO_TOP_STEP=wires "${openroad_cmd[@]}" flow/eco_top.tcl

echo "== closure: after the round" >> "$report"
for corner in ss tt ff; do
  ECO_STEP=report ECO_CORNER=$corner "${openroad_cmd[@]}" flow/eco.tcl
done
