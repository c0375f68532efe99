#!/bin/sh
# Runs a route script (eco_route.tcl) up to four times. When the router stops on a pin without an access point
# (DRT-1231), the pins that it named are added to the file TOP_ROUTE_PINS, whose nets the script then routes afresh
# with the rest. When it stops on a connectivity break (DRT-0206, "checkConnectivity break, net X"), the nets that
# it named are added as lines "net X": on top-Q's kept-wire route five two-pin nets, whose pins the setup repair had
# swapped while their wires stayed on the old pins (the sessions count such nets as touched since commit 96472b2),
# stopped the fourth pass. Any other failure, or a fourth stop, fails the stage.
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
    broken=""
    if grep -q 'DRT-0206\]' "$attempt_log"; then
        broken=$(grep -o 'checkConnectivity break, net [^ ]*' "$attempt_log" | awk '{print $4}' | sort -u)
    fi
    if [ -z "$named" ] && [ -z "$broken" ]; then
        echo "route attempt $attempt failed without DRT-1231 or DRT-0206"
        exit 1
    fi
    if [ -n "$named" ]; then
        echo "route attempt $attempt stopped on DRT-1231 at: $named"
        echo "$named" >> "$pins"
    fi
    if [ -n "$broken" ]; then
        echo "route attempt $attempt stopped on DRT-0206 at nets: $broken"
        for net in $broken; do echo "net $net"; done >> "$pins"
    fi
done
echo "route failed four times on DRT-1231 or DRT-0206"
exit 1
