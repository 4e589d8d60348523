#!/bin/bash
# Closing ECO rounds of the top, on the routed and ECO-repaired database (6_eco.odb), as
# a stage of its own: flow/eco.tcl's and flow/eco_top.tcl's sessions with ECO_NAME set,
# so that the rounds write 6_closure.odb, 6_closure.spef and reports/6_closure.rpt and
# leave the ECO's result in place.
#
# Each round (CLOSURE_ROUNDS, 5 by default):
# 1. Input pin registers that are on no input tap go back to the nearest one, and the
#    nets of the last route's router markers lose their wires, with a keep-out round
#    each marker against a hardened block (T16: 45 registers moved off their taps by the
#    ECO's clock step, one M6 short against partition u_channel2). Moved registers are
#    routed and extracted before any slack is read.
# 2. Slew repair with scan_en free, hold swaps, hold buffers for the FF and SS lists, each
#    chain before the pin of its hold path with the most setup slack (ECO_INSERT_POINT),
#    one incremental route, the keep-outs taken out, and swaps after the route.
# The stage ends with the open-net check and the slack at SS, TT and FF.
# CLOSURE_START=N resumes at round N on the 6_closure.odb that is there.
set -euo pipefail
openroad_cmd=(openroad -no_init -no_splash -threads "${THREADS:-8}" -exit)
export ECO_NAME=6_closure
export ECO_INSERT_POINT="${ECO_INSERT_POINT:-margin}"

# Flavour choices, since most of what is left after the ECO sits in narrow windows between
# setup at SS and hold at FF (T18: input pin registers with 20 to 35 ps of setup and 1 to
# 7 ps of hold miss). Setup swaps take their hold cost at FF as 0.3 of their gain at SS
# (0.24 to 0.26 measured on T20's link 3 input paths, BUFx2 and AND3 from RVT to LVT or
# SLVT), hold chains mix BUFx2 flavours, and slew misses that repair_design leaves get a
# repeater.
# The closure's route took 10 to 16 ps of setup from link 3's input paths (T18), hence
# the wider setup margin for hold buffers.
export ECO_SWAP_FF_RATIO="${ECO_SWAP_FF_RATIO:-0.3}"
export ECO_SETUP_SWAP_HOLD_MARGIN="${ECO_SETUP_SWAP_HOLD_MARGIN:-2}"
export ECO_HOLD_FLAVOURS="${ECO_HOLD_FLAVOURS:-1}"
export ECO_INSERT_MARGIN="${ECO_INSERT_MARGIN:-2}"
insert_setup_margin="${ECO_INSERT_SETUP_MARGIN:-12}"
# The last round changes few nets: T20's route, with 17 new buffers, took at most 3.3 ps
# of setup, and at 12 ps the fifth round could not buffer link 3's pin_data_q[28] (24.6 ps
# of setup at SS, -0.22 ps of hold at FF)
last_insert_setup_margin="${CLOSURE_LAST_INSERT_SETUP_MARGIN:-6}"
export ECO_SLEW_REPEATERS="${ECO_SLEW_REPEATERS:-1}"
# The last round's route still reroutes untouched nets beside its changes: it took 12.7 ps
# of hold at FF from a partition output's direct net (T22) and 6.8 ps from another (T23).
# In that round, endpoints with 300 ps of setup slack or more at FF get hold buffers up
# to this many ps of hold at FF, not counting their block output net's wire delay
# (flow/eco.tcl, ECO_HOLD_GUARD).
last_hold_guard="${CLOSURE_LAST_HOLD_GUARD:-15}"
# In the last round, paths launched by a partition also get setup swaps up to this many ps
# of setup at SS: flat timing of T25 read 6.9 ps less than sign-off on one such path,
# because the partition's view is written from the partition alone (flow/eco.tcl,
# ECO_SETUP_GUARD).
last_setup_guard="${CLOSURE_LAST_SETUP_GUARD:-12}"
report="$OUT_DIR/reports/$ECO_NAME.rpt"
rounds="${CLOSURE_ROUNDS:-5}"
first="${CLOSURE_START:-1}"
mkdir -p "$OUT_DIR/reports"

# Whole rounds are kept (flow/progress.sh), so that a stage stopped part way goes on from
# its last whole round. Without CLOSURE_START, a copy with the current hash is put back
# and the next round follows.
source flow/progress.sh
if [ -z "${CLOSURE_START:-}" ]; then
  saved_round=$(saved_progress)
  if [ -n "$saved_round" ] && [ "$saved_round" -ge 1 ] && [ "$saved_round" -le "$rounds" ]; then
    restore_progress
    first=$((saved_round + 1))
    echo "closure: resuming after round $saved_round from $progress"
    echo "== closure: resumed after round $saved_round" >> "$report"
  fi
fi
if [ "$first" -eq 1 ]; then
  rm -rf "$progress"
  # The ECO's router marker report is read by the first step, which stops without it
  for input in "$OUT_DIR/6_eco.odb" "$OUT_DIR/6_eco.spef"; do
    if [ ! -s "$input" ]; then
      echo "closure: $input is missing or empty" >&2
      exit 1
    fi
  done
  rm -f "$report" "$OUT_DIR/${ECO_NAME}"_* "$OUT_DIR/$ECO_NAME.spef" "$OUT_DIR/reports/${ECO_NAME}"_*
  cp "$OUT_DIR/6_eco.odb" "$OUT_DIR/$ECO_NAME.odb"
  cp "$OUT_DIR/6_eco.spef" "$OUT_DIR/$ECO_NAME.spef"
else
  for input in "$OUT_DIR/$ECO_NAME.odb" "$OUT_DIR/$ECO_NAME.spef" "$OUT_DIR/reports/${ECO_NAME}_drc.rpt"; do
    if [ ! -e "$input" ]; then
      echo "closure: $input is missing for round $first" >&2
      exit 1
    fi
  done
fi

# route_changes: detailed route after an edit, tried again on DRT-1231
source flow/eco_route.sh

for round in $(seq "$first" "$rounds"); do
  export ECO_INSERT_SETUP_MARGIN=$([ "$round" -eq "$rounds" ] && echo "$last_insert_setup_margin" || echo "$insert_setup_margin")
  export ECO_HOLD_GUARD=$([ "$round" -eq "$rounds" ] && echo "$last_hold_guard" || echo "")
  export ECO_SETUP_GUARD=$([ "$round" -eq "$rounds" ] && echo "$last_setup_guard" || echo "")
  previous=$([ "$round" -eq 1 ] && echo 6_eco || echo "$ECO_NAME")
  echo "== closure round $round: input taps and router markers" >> "$report"
  ECO_PREVIOUS="$previous" ECO_TOP_STEP=closure_edits "${openroad_cmd[@]}" flow/eco_top.tcl
  if [ -e "$OUT_DIR/${ECO_NAME}_taps_moved" ] && [ -e "$OUT_DIR/${ECO_NAME}_unrouted" ]; then
    route_changes
  fi

  # The slew repair of the ECO stage ran at a 25% margin and still left 8 pins (T16); here
  # it runs on the routed extraction, so a 10% margin is kept
  echo "== closure round $round: slew repair" >> "$report"
  ECO_SLEW_MARGIN="${CLOSURE_SLEW_MARGIN:-10}" ECO_TOP_STEP=slew "${openroad_cmd[@]}" flow/eco_top.tcl

  echo "== closure round $round: hold swaps" >> "$report"
  ECO_STEP=holds "${openroad_cmd[@]}" flow/eco.tcl
  if [ -s "$OUT_DIR/${ECO_NAME}_holds.txt" ]; then
    ECO_STEP=repair "${openroad_cmd[@]}" flow/eco.tcl
  fi

  echo "== closure round $round: hold buffers" >> "$report"
  ECO_STEP=holds "${openroad_cmd[@]}" flow/eco.tcl
  ECO_TOP_STEP=holds_ss "${openroad_cmd[@]}" flow/eco_top.tcl
  if [ -s "$OUT_DIR/${ECO_NAME}_holds.txt" ]; then
    ECO_STEP=insert "${openroad_cmd[@]}" flow/eco.tcl
  fi
  ECO_TOP_STEP=guides "${openroad_cmd[@]}" flow/eco_top.tcl
  if [ -e "$OUT_DIR/${ECO_NAME}_unrouted" ]; then
    route_changes
  fi
  ECO_TOP_STEP=keepouts_off "${openroad_cmd[@]}" flow/eco_top.tcl
  echo "== closure round $round: swaps after the route" >> "$report"
  ECO_STEP=holds "${openroad_cmd[@]}" flow/eco.tcl
  ECO_STEP=repair "${openroad_cmd[@]}" flow/eco.tcl
  save_progress "$round"
done

# No net is left open
ECO_TOP_STEP=wires "${openroad_cmd[@]}" flow/eco_top.tcl

echo "== closure: after the rounds" >> "$report"
for corner in ss tt ff; do
  ECO_STEP=report ECO_CORNER=$corner "${openroad_cmd[@]}" flow/eco.tcl
done
