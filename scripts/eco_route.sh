#!/bin/bash
# Detailed route of an ECO's changes, run again while the router stops on a
# pin without an access point (DRT-1231), with each such pin's net unwired.
# Usage: scripts/eco_route.sh LOG, with the ECO's environment set
set -uo pipefail
log="${1:?usage: scripts/eco_route.sh LOG}"
cd "$(dirname "$0")/.."

unwire="${NCE_ROUTE_UNWIRE:-}"
for attempt in 1 2 3 4; do
    NCE_ROUTE_UNWIRE="$unwire" openroad -no_init -no_splash -exit -threads "${NCE_THREADS:?}" flow/eco_route.tcl 2>&1 \
        | tee "$log.$attempt"
    status=${PIPESTATUS[0]}
    cp "$log.$attempt" "$log"
    if ((status == 0)); then
        exit 0
    fi
    pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log.$attempt" | head -n 1)
    if [[ -z $pin ]]; then
        echo "eco_route: attempt $attempt failed for another reason"
        exit 1
    fi
    echo "eco_route: attempt $attempt stopped at $pin, which loses its net's wire in the next"
    unwire="$unwire $pin"
done
echo "eco_route: four attempts stopped on pins without access points:$unwire"
exit 1
