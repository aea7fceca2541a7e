#!/usr/bin/env bash
# holds the routed flow to no router violation, no unrouted net and no negative slack,
# unless signoff/pending lists the item
set -u
cd "$(dirname "$0")/.."
logs=${FLOW_LOGS:-build/edprx/logs}
status=0

listed() {
    grep -q "^flow-$1 " signoff/pending 2>/dev/null
}

for log in $logs/route.log $logs/final.log; do
    if [ ! -f "$log" ]; then
        echo "flow gate: FAIL, no $log"
        exit 1
    fi
done

violations=$(grep -o "Number of violations = [0-9]*" $logs/route.log | tail -1 | grep -o "[0-9]*$")
if [ -z "$violations" ]; then
    echo "flow gate: FAIL, no router violation count in $logs/route.log"
    status=1
elif [ "$violations" != 0 ] && ! listed routing; then
    echo "flow gate: FAIL, $violations router violations"
    status=1
else
    echo "flow gate: router violations $violations"
fi

unrouted=$(grep -c "DRT-0218\|unrouted" $logs/route.log)
if [ "$unrouted" != 0 ] && ! listed routing; then
    echo "flow gate: FAIL, $unrouted lines about unrouted nets"
    status=1
fi

for kind in max min; do
    slack=$(grep "^worst slack $kind" $logs/final.log | tail -1 | awk '{print $4}')
    name=$([ $kind = max ] && echo setup || echo hold)
    if [ -z "$slack" ]; then
        echo "flow gate: FAIL, no $name slack in $logs/final.log"
        status=1
    elif awk "BEGIN {exit !($slack < 0)}"; then
        if listed "$name"; then
            echo "flow gate: $name slack $slack ns, listed as open"
        else
            echo "flow gate: FAIL, $name slack $slack ns"
            status=1
        fi
    else
        echo "flow gate: $name slack $slack ns"
    fi
done

[ $status = 0 ] && echo "flow gate: PASS" || echo "flow gate: FAIL"
exit $status
