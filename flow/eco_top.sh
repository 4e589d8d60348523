#!/bin/bash
# Timing ECO of the top: flow/eco.sh's swaps, then clock nets and port registers, slew
# repair and hold buffers for the FF and SS hold lists, with one incremental route for
# all of them. flow/eco.sh runs with ECO_CLOCK=0 and ECO_INSERT=0 here, so that it edits
# no wire; an incremental detailed route of the top takes 35 minutes or more (T12, T13),
# and one route covers every change below.
set -euo pipefail
openroad_cmd=(openroad -no_init -no_splash -threads "${THREADS:-8}" -exit)
report="$OUT_DIR/reports/6_eco.rpt"

# Whole steps are kept (flow/progress.sh), as the closure keeps its rounds: the swaps, the
# edits before the route, each route try that stopped on DRT-1231 and the route with the
# swaps after it. T35's ECO took 17,789 s, more than a working session beside the route
# stage, so make run again with the same inputs goes on after the last whole step.
ECO_NAME=6_eco
source flow/progress.sh
saved=$(saved_progress)
case "$saved" in
  swaps|edits|try[1-5]|routed)
    restore_progress
    echo "eco: resuming after $saved from $progress"
    echo "== top: resumed after $saved" >> "$report"
    ;;
  *)
    saved=""
    rm -rf "$progress"
    ;;
esac

if [ -z "$saved" ]; then
  ECO_CLOCK=0 ECO_INSERT=0 bash flow/eco.sh
  save_progress swaps
  saved=swaps
fi

# Routed, some input pin registers were clocked 64 ps after the input budgets' reference
# register at FF (T13), so port registers move to nearer clock nets here, before the hold
# lists are made
# The clock tree puts the input pin registers after the mean at SS and before it at FF
# on purpose (flow/cts_top.tcl, Input pin registers), within sign-off's 44.4 ps; only
# those more than 40 ps off move.
if [ "$saved" = swaps ]; then
  echo "== top: clock nets and port registers" >> "$report"
  ECO_RETAP_LIMIT="${ECO_RETAP_LIMIT:-40}" ECO_STEP=clock "${openroad_cmd[@]}" flow/eco.tcl

  echo "== top: slew repair" >> "$report"
  ECO_TOP_STEP=slew "${openroad_cmd[@]}" flow/eco_top.tcl

  echo "== top: hold buffers" >> "$report"
  ECO_STEP=holds "${openroad_cmd[@]}" flow/eco.tcl
  ECO_TOP_STEP=holds_ss "${openroad_cmd[@]}" flow/eco_top.tcl
  if [ "${ECO_INSERT:-1}" != 0 ] && [ -s "$OUT_DIR/6_eco_holds.txt" ]; then
    ECO_STEP=insert "${openroad_cmd[@]}" flow/eco.tcl
  fi

  # Nets that the incremental global route left without a guide get one, so that the
  # detailed route below reaches them
  ECO_TOP_STEP=guides "${openroad_cmd[@]}" flow/eco_top.tcl
  save_progress edits
  saved=edits
fi

# Detailed route of every net left without wires. A try that stops on pins without
# access points (DRT-1231) lists their nets and exits with 3; the next try removes their
# wires too, as in flow/eco.sh.
# A stopped try's list of nets (6_eco_reroute.txt) is kept with it, so that the next try
# after a resume removes the same wires.
if [ "$saved" != routed ] && [ -e "$OUT_DIR/6_eco_unrouted" ]; then
  routed=0
  first_attempt=1
  if [[ "$saved" == try* ]]; then
    first_attempt=$(( ${saved#try} + 1 ))
  fi
  attempt=$((first_attempt - 1))
  for attempt in $(seq "$first_attempt" 5); do
    status=0
    ECO_STEP=route "${openroad_cmd[@]}" flow/eco.tcl || status=$?
    if [ "$status" -eq 0 ]; then
      routed=1
      break
    fi
    if [ "$status" -ne 3 ]; then
      exit "$status"
    fi
    save_progress "try$attempt"
  done
  if [ "$routed" -eq 0 ]; then
    echo "route: every wire removed after $attempt tries" >> "$report"
    ECO_STEP=route ECO_ROUTE_ALL=1 "${openroad_cmd[@]}" flow/eco.tcl
  fi

  echo "== top: swaps after the route" >> "$report"
  ECO_STEP=holds "${openroad_cmd[@]}" flow/eco.tcl
  ECO_STEP=repair "${openroad_cmd[@]}" flow/eco.tcl
  save_progress routed
fi

# No net is left open
ECO_TOP_STEP=wires "${openroad_cmd[@]}" flow/eco_top.tcl

echo "== top: after the ECO" >> "$report"
for corner in ss tt ff; do
  ECO_STEP=report ECO_CORNER=$corner "${openroad_cmd[@]}" flow/eco.tcl
done
