#!/bin/bash
# ============================================================================
# route_overflow.sh
# Judge the router's last global route in a log
# ============================================================================

# Passes when the last global route in the log ended with no gcell edge
# short of its physical tracks; overflow against the adjusted capacity
# alone is printed. A log without a finished global route fails.
log=$1
verdict=$(awk '
  /GRT-9038\] Overflow:/                { last = $0 }
  /LPN-0001\] global_route: wall/       { routes++; final = last; last = "" }
  END {
    if (routes == 0) { print "none"; exit }
    if (final == "") { print "clean"; exit }
    sub(/.*Overflow: /, "", final); print final
  }' "$log")
case "$verdict" in
  none)
    echo "route_overflow: $log holds no finished global route"
    exit 1 ;;
  clean)
    echo "route_overflow: the last global route of $log ended within the adjusted capacity"
    exit 0 ;;
esac
echo "route_overflow: last global route of $log: $verdict"
short=$(echo "$verdict" | sed -n 's/.* \([0-9][0-9]*\) edges\{0,1\} short of tracks.*/\1/p')
if [ -z "$short" ]; then
  echo "route_overflow: cannot read the edges short of tracks in '$verdict'"
  exit 1
fi
[ "$short" -eq 0 ]
