#!/usr/bin/env bash
set -euo pipefail

build=${1:?usage: handoff.sh BUILD HANDOFF}
handoff=${2:?usage: handoff.sh BUILD HANDOFF}
export THREADS=${THREADS:-4}
OPENROAD=${OPENROAD:-openroad -exit -no_init -no_splash -threads $THREADS}
KLAYOUT=${KLAYOUT:-klayout -b}
STA=${STA:-sta -threads $THREADS -exit -no_init -no_splash}
export KIT=${KIT:-$build/kit/asap7}

step() {
    local name=$1
    local start=$SECONDS
    shift
    "$@"
    echo "handoff: $name took $((SECONDS - start)) s"
}

rm -rf "$handoff"
mkdir -p "$handoff/logs"

# layout, netlists, parasitics and constraints as signed off
copy_views() {
    for level in frx_lane frx_top; do
        cp "$build/$level/final.gds" "$handoff/$level.gds"
        cp "$build/$level/final.v" "$handoff/$level.v"
        for corner in SS TT FF; do
            cp "$build/signoff/$level/parasitics/$corner.spef" "$handoff/${level}_$corner.spef"
        done
        for mode in func shift; do
            cp "constraints/${level}_$mode.sdc" "$handoff/"
        done
    done
    cp "$build/frx_lane/views/frx_lane.lef" "$build"/frx_lane/views/frx_lane_{SS,TT,FF}.lib "$handoff/"
}
step copy copy_views

# the top's abstract and timing models, one corner a session
for corner in FF TT SS; do
    step "views $corner" env CORNER=$corner DESIGN=frx_top OUT="$build/frx_top" SETTINGS=flow/settings/frx_top.tcl \
        HANDOFF="$handoff" SPEF="$handoff/frx_top_$corner.spef" \
        $OPENROAD -log "$handoff/logs/views_$corner.log" flow/handoff_views.tcl
done

# every view read back
step "lef read-back" env HANDOFF="$handoff" $OPENROAD -log "$handoff/logs/lef.log" flow/handoff_lef.tcl
step "gds read-back" $KLAYOUT -rd handoff="$handoff" -rd kit="$KIT" -r flow/handoff_gds.py 2>&1 | tee "$handoff/logs/gds.log"
for corner in SS TT FF; do
    for view in lane flat model; do
        step "$view $corner" env CORNER=$corner VIEW=$view HANDOFF="$handoff" \
            $STA flow/handoff_timing.tcl 2>&1 | tee "$handoff/logs/timing_${view}_$corner.log"
    done
done

echo "handoff: PASS, views in $handoff"
