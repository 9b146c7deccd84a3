#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=${WORK:-build/checks/scan_shift}
kit=${KIT:-build/kit/asap7}
lane_odb=${LANE_ODB:-build/frx_lane/placed.odb}
top_odb=${TOP_ODB:-build/frx_top/placed.odb}
lane_edit=${1:-}
top_edit=${2:-}
timeout_s=${CHECK_TIMEOUT:-1800}
openroad="timeout $timeout_s openroad -exit -no_init -no_splash -threads ${THREADS:-4}"

for file in "$lane_odb" "$top_odb" build/frx_lane/scan_chains.txt build/frx_top/scan_chains.txt; do
    [[ -r $file ]] || { echo "check_scan_shift: FAIL, cannot read $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# stitched netlists
for level in frx_lane frx_top; do
    if [[ $level == frx_lane ]]; then odb=$lane_odb edit=$lane_edit; else odb=$top_odb edit=$top_edit; fi
    EDIT="$edit" ODB=$odb NETLIST=$work/$level.v $openroad checks/scan_netlist.tcl > "$work/netlist_$level.log" 2>&1 || {
        cat "$work/netlist_$level.log"
        echo "check_scan_shift $level: FAIL, netlist not written"
        exit 1
    }
done

CHECK_TIMEOUT=$timeout_s checks/cell_models.sh "$kit" "$work" || {
    echo "check_scan_shift: FAIL, cell models not written, see $work/models.log"
    exit 1
}

# chain lengths from the stitch report, the top's first sixteen through the lanes
for level in frx_lane frx_top; do
    if grep -vqE '^[0-9]+ \S+$' build/$level/scan_chains.txt; then
        echo "check_scan_shift: FAIL, unparsed line in build/$level/scan_chains.txt"
        exit 1
    fi
done
lane_lengths=$(awk '{count[$1]++} END {for (chain = 0; chain < 4; chain++) print count[chain] + 0}' build/frx_lane/scan_chains.txt)
echo "$lane_lengths" > "$work/frx_lane.lengths"
{
    for lane in 0 1 2 3; do echo "$lane_lengths"; done
    awk '{count[$1]++} END {for (chain = 16; chain <= 20; chain++) print count[chain] + 0}' build/frx_top/scan_chains.txt
} > "$work/frx_top.lengths"

status=0
for level in frx_lane frx_top; do
    netlists=$work/frx_lane.v
    [[ $level == frx_top ]] && netlists="$netlists $work/frx_top.v"
    log=$work/$level.log
    timeout "$timeout_s" iverilog -g2012 -o "$work/$level.vvp" -s scan_shift_${level#frx_} \
        checks/scan_shift.sv $netlists "$work/cells.v" "$work/clock_gates.v" tb/models/fakeram*.v
    timeout "$timeout_s" vvp -n "$work/$level.vvp" +lengths=$work/$level.lengths > "$log" 2>&1 || {
        echo "check_scan_shift $level: FAIL, simulator exit $?"
        status=1
    }
    sed "s/^check_scan_shift/check_scan_shift $level/" "$log"
    if grep -v '^check_scan_shift: ' "$log" | grep -q .; then
        echo "check_scan_shift $level: FAIL, unexpected simulator output"
        status=1
    fi
    grep -q '^check_scan_shift: PASS' "$log" || status=1
done
exit $status
