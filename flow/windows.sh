#!/bin/bash
# Window stage of the top, on the closure's result (6_closure.odb): flow/windows.tcl
# widens the input windows of the links' port paths for flat timing, flow/eco.tcl's
# insert step puts in the hold chains that it lists, and the changes are routed. After
# the route, hold buffers that the route made too slow come out (a second route), and
# swaps balance setup at SS against hold at FF and SS. Last, the endpoint registers of
# windows still short go to SL, their output paths get hold chains, and a third route and
# the balance follow. Writes 6_windows.odb, 6_windows.spef and reports/6_windows.rpt, and
# leaves the closure's result in place. WINDOW_START=trim starts at the balance and trim,
# and WINDOW_START=registers at the registers, on the 6_windows.odb that is there. Under
# make, a stage stopped part way goes on from its last whole phase (flow/progress.sh).
set -euo pipefail
openroad_cmd=(openroad -no_init -no_splash -threads "${THREADS:-8}" -exit)
export ECO_NAME=6_windows
report="$OUT_DIR/reports/$ECO_NAME.rpt"
mkdir -p "$OUT_DIR/reports"

# Targets at the top alone: flat timing of T26 read these paths 14.9 ps worse in setup at
# SS and 6.6 ps worse in hold at FF, and a route after the changes moves slack by a few ps
export WINDOW_SETUP="${WINDOW_SETUP:-18}"
export WINDOW_HOLD="${WINDOW_HOLD:-9}"
export WINDOW_OUTPUT_HOLD="${WINDOW_OUTPUT_HOLD:-4}"
# As in the closure's rounds (flow/closure_top.sh)
export ECO_SWAP_FF_RATIO="${ECO_SWAP_FF_RATIO:-0.3}"
export ECO_SETUP_SWAP_HOLD_MARGIN="${ECO_SETUP_SWAP_HOLD_MARGIN:-2}"
export ECO_HOLD_FLAVOURS=1
export ECO_INSERT_MARGIN="${ECO_INSERT_MARGIN:-1}"

# route_changes: detailed route after an edit, tried again on DRT-1231
source flow/eco_route.sh

start="${WINDOW_START:-}"
case "$start" in
  ""|trim|registers) ;;
  *) echo "windows: WINDOW_START must be empty, trim or registers" >&2; exit 1 ;;
esac

source flow/progress.sh
if [ -z "$start" ]; then
  start=$(saved_progress)
  case "$start" in
    trim|registers)
      restore_progress
      echo "windows: resuming at $start from $progress"
      echo "== windows: resumed at $start" >> "$report"
      ;;
    *) start="" ;;
  esac
fi

if [ -z "$start" ]; then
  rm -rf "$progress"
  rm -f "$report" "$OUT_DIR/${ECO_NAME}"_* "$OUT_DIR/$ECO_NAME.spef" "$OUT_DIR/reports/${ECO_NAME}"_*
  cp "$OUT_DIR/6_closure.odb" "$OUT_DIR/$ECO_NAME.odb"
  cp "$OUT_DIR/6_closure.spef" "$OUT_DIR/$ECO_NAME.spef"

  echo "== windows: swaps" >> "$report"
  # The holds step's slack at each cell's output serves the insert step's register swaps
  ECO_STEP=holds "${openroad_cmd[@]}" flow/eco.tcl
  WINDOW_STEP=ff "${openroad_cmd[@]}" flow/windows.tcl
  WINDOW_STEP=ss "${openroad_cmd[@]}" flow/windows.tcl
  WINDOW_STEP=swaps "${openroad_cmd[@]}" flow/windows.tcl

  echo "== windows: hold chains" >> "$report"
  if [ -s "$OUT_DIR/${ECO_NAME}_holds.txt" ]; then
    ECO_HOLD_MARGIN="$WINDOW_HOLD" ECO_INSERT_SETUP_MARGIN="$WINDOW_SETUP" ECO_INSERT_POINT=endpoint \
      ECO_STEP=insert "${openroad_cmd[@]}" flow/eco.tcl
  fi
  ECO_TOP_STEP=guides "${openroad_cmd[@]}" flow/eco_top.tcl
  if [ -e "$OUT_DIR/${ECO_NAME}_unrouted" ]; then
    route_changes
  fi

  echo "== windows: swaps after the route" >> "$report"
  ECO_STEP=holds "${openroad_cmd[@]}" flow/eco.tcl
  ECO_STEP=repair "${openroad_cmd[@]}" flow/eco.tcl
  save_progress trim
fi

if [ "$start" != registers ]; then
  echo "== windows: balance and trim" >> "$report"
  WINDOW_STEP=ff "${openroad_cmd[@]}" flow/windows.tcl
  WINDOW_STEP=balance "${openroad_cmd[@]}" flow/windows.tcl
  WINDOW_STEP=ff "${openroad_cmd[@]}" flow/windows.tcl
  WINDOW_STEP=trim "${openroad_cmd[@]}" flow/windows.tcl
  ECO_TOP_STEP=guides "${openroad_cmd[@]}" flow/eco_top.tcl
  if [ -e "$OUT_DIR/${ECO_NAME}_unrouted" ]; then
    route_changes
  fi

  echo "== windows: swaps after the trim" >> "$report"
  ECO_STEP=holds "${openroad_cmd[@]}" flow/eco.tcl
  ECO_STEP=repair "${openroad_cmd[@]}" flow/eco.tcl
  WINDOW_STEP=ff "${openroad_cmd[@]}" flow/windows.tcl
  WINDOW_STEP=balance "${openroad_cmd[@]}" flow/windows.tcl
  save_progress registers
fi

# Endpoint registers: T31's flat timing still missed setup at SS on 12 window paths that
# had only SL cells and 16 to 21 ps of hold at FF, and hold at FF on 2 whose setup
# allowed no slower cell. An SL register gains both; its output paths take the hold,
# beside the endpoints that the last route left under ECO_HOLD_MARGIN at FF.
echo "== windows: endpoint registers" >> "$report"
WINDOW_STEP=ff "${openroad_cmd[@]}" flow/windows.tcl
WINDOW_STEP=ss "${openroad_cmd[@]}" flow/windows.tcl
ECO_STEP=holds "${openroad_cmd[@]}" flow/eco.tcl
WINDOW_STEP=registers "${openroad_cmd[@]}" flow/windows.tcl
# The trim once more, for windows that the registers left short of setup, before the
# insert, so that one route serves both
WINDOW_STEP=ff "${openroad_cmd[@]}" flow/windows.tcl
WINDOW_STEP=trim "${openroad_cmd[@]}" flow/windows.tcl
WINDOW_STEP=outputs "${openroad_cmd[@]}" flow/windows.tcl
if [ -s "$OUT_DIR/${ECO_NAME}_holds.txt" ]; then
  ECO_HOLD_MARGIN="$WINDOW_OUTPUT_HOLD" ECO_INSERT_SETUP_MARGIN="$WINDOW_SETUP" ECO_INSERT_POINT=margin \
    ECO_STEP=insert "${openroad_cmd[@]}" flow/eco.tcl
fi
ECO_TOP_STEP=guides "${openroad_cmd[@]}" flow/eco_top.tcl
if [ -e "$OUT_DIR/${ECO_NAME}_unrouted" ]; then
  route_changes
fi

echo "== windows: swaps after the registers" >> "$report"
ECO_STEP=holds "${openroad_cmd[@]}" flow/eco.tcl
ECO_STEP=repair "${openroad_cmd[@]}" flow/eco.tcl
WINDOW_STEP=ff "${openroad_cmd[@]}" flow/windows.tcl
WINDOW_STEP=balance "${openroad_cmd[@]}" flow/windows.tcl
WINDOW_STEP=ff "${openroad_cmd[@]}" flow/windows.tcl
WINDOW_STEP=ss "${openroad_cmd[@]}" flow/windows.tcl

# No net is left open
ECO_TOP_STEP=wires "${openroad_cmd[@]}" flow/eco_top.tcl

echo "== windows: after the stage" >> "$report"
for corner in ss tt ff; do
  ECO_STEP=report ECO_CORNER=$corner "${openroad_cmd[@]}" flow/eco.tcl
done
