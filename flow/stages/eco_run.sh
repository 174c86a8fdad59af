#!/bin/sh
# ============================================================================
# eco_run.sh : one ECO round, run again where the router finds no access point
# ============================================================================
#
# usage: eco_run.sh LOG OPENROAD_COMMAND...
#
# An ECO round's detailed route can stop with DRT-1231 (a pin without an
# access point) on a net that the round did not touch, and the error ends
# the session (lane B0's first attempt, on the SE pin of a scan flop). The
# round then runs again from its start database, with that pin's net among
# the nets whose wires it destroys: flow/stages/eco.tcl reads the pins
# from ECO_ACCESS_PINS. Each stopped attempt's log is kept beside the
# round's. A pin named twice, another error, or a third stop ends the round.
set -u
max_attempts=3
log=$1
shift
stem=${log%.log}
pins=$stem.access_pins
: > "$pins"
attempt=1
while :; do
  if ECO_ACCESS_PINS=$pins "$@" -log "$log" flow/stages/eco.tcl; then
    exit 0
  fi
  found=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$log")
  if [ -z "$found" ]; then
    echo "eco_run: $log: the round failed, and not on a pin without an access point"
    exit 1
  fi
  if grep -qxF "$found" "$pins"; then
    echo "eco_run: $log: no access point on $found again after its net was rerouted"
    exit 1
  fi
  if [ "$attempt" -ge "$max_attempts" ]; then
    echo "eco_run: $log: still no access point after $attempt attempts"
    exit 1
  fi
  cp "$log" "$stem.attempt$attempt.log"
  printf "%s\n" "$found" >> "$pins"
  echo "eco_run: attempt $attempt stopped on $found; again with its net rerouted"
  attempt=$((attempt + 1))
done
