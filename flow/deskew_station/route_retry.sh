#!/bin/sh
# Runs a route script (eco_route.tcl) up to four times. When the router stops on a pin without an access point
# (DRT-1231), the pins that it named are added to the file TOP_ROUTE_PINS, whose nets the script then routes afresh
# with the rest; any other failure, or a fourth stop, fails the stage.
# usage: route_retry.sh PINS_FILE COMMAND...
pins=$1
shift
: > "$pins"
attempt_log="$pins.attempt"
for attempt in 1 2 3 4; do
    echo "route attempt $attempt"
    if env TOP_ROUTE_PINS="$pins" "$@" > "$attempt_log" 2>&1; then
        cat "$attempt_log"
        exit 0
    fi
    cat "$attempt_log"
    named=$(grep -o 'DRT-1231\] Pin [^ ]*' "$attempt_log" | awk '{print $3}' | sort -u)
    if [ -z "$named" ]; then
        echo "route attempt $attempt failed without DRT-1231"
        exit 1
    fi
    echo "route attempt $attempt stopped on DRT-1231 at: $named"
    echo "$named" >> "$pins"
done
echo "route failed four times on DRT-1231"
exit 1
