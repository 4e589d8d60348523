# Sourced by flow/eco.sh and flow/closure_top.sh, which set openroad_cmd and report.
# Detailed route of the nets that an edit left without wires (flow/eco.tcl, step route).
# A try that stops on pins without access points (DRT-1231) lists their nets and exits
# with 3; the next try removes their wires too. After five tries every wire is removed
# and the level is detailed-routed again on the global router's guides.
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
