#!/bin/bash
# usage: repeat.sh BUILD SCRATCH [LEVEL STAGE]
# Runs a stage again from the inputs saved in BUILD, in a folder of its own
# under SCRATCH, and compares what it writes with the build's files. Without
# LEVEL and STAGE every stage of both levels is checked in turn.
set -u -o pipefail

build=$1
scratch=$2
runs=${RUNS:-1}
lane_view_stage=${LANE_VIEW_STAGE:-final}
: "${OPENROAD:?} ${YOSYS:?} ${KLAYOUT:?} ${KIT:?}"

lane_stages="synth scan floorplan macros pins pdn global stitch repair placed cts grouted routed eco final gds views"
top_stages="synth scan floorplan macros pins pdn global stitch repair placed cts grouted routed eco final gds"

# script, inputs and outputs of one stage, as the Makefile chains them
describe() {
    local level=$1 stage=$2
    script=flow/$stage.tcl
    outputs=$stage.odb
    case $stage in
        synth) script=flow/synth.tcl; inputs=""; outputs="synth.v synchronizers.txt" ;;
        scan) inputs=synth.v ;;
        floorplan) inputs=scan.odb ;;
        macros) script=flow/$level/macros.tcl; inputs=floorplan.odb ;;
        pins) script=flow/$level/pins.tcl; inputs=macros.odb ;;
        pdn)
            script=flow/$level/pdn.tcl; inputs=pins.odb
            if [ "$level" = frx_top ]; then
                outputs="pdn.odb bumps.toml"
            fi
            ;;
        global) inputs=pdn.odb ;;
        stitch) inputs="global.odb synchronizers.txt"; outputs="stitch.odb scan_chains.txt" ;;
        repair) inputs=stitch.odb ;;
        placed) script=flow/detail.tcl; inputs=repair.odb ;;
        cts) inputs=placed.odb ;;
        grouted) script=flow/groute.tcl; inputs=cts.odb ;;
        routed) script=flow/route.tcl; inputs=grouted.odb ;;
        eco) inputs=routed.odb ;;
        final) script=flow/finish.tcl; inputs=eco.odb; outputs="final.odb final.def final.v" ;;
        gds) script=flow/gds.py; inputs=final.def; outputs=final.gds ;;
        views)
            script=flow/views.tcl; inputs=$lane_view_stage.odb
            outputs="views/$level.lef views/${level}_SS.lib views/${level}_TT.lib views/${level}_FF.lib views/${level}_SS_clock.txt views/${level}_TT_clock.txt views/${level}_FF_clock.txt"
            ;;
        *) return 1 ;;
    esac
}

# GDS records BGNLIB and BGNSTR carry the time of writing, so their dates
# are blanked before the streams are compared
gds_digest() {
    python3 - "$1" <<'EOF'
import hashlib, struct, sys
data = bytearray(open(sys.argv[1], "rb").read())
position = 0
while position + 4 <= len(data):
    length, kind = struct.unpack(">HH", data[position:position + 4])
    if length < 4:
        break
    if kind in (0x0102, 0x0502):
        data[position + 4:position + length] = bytes(length - 4)
    position += length
print(hashlib.sha256(data).hexdigest())
EOF
}

same_file() {
    case $1 in
        *.gds) [ "$(gds_digest "$1")" = "$(gds_digest "$2")" ] ;;
        *) cmp -s "$1" "$2" ;;
    esac
}

# the first lines by which two databases differ, from their DEF
show_difference() {
    local level=$1 build_file=$2 rerun_file=$3 folder=$4
    for side in build rerun; do
        local file=$build_file
        [ $side = rerun ] && file=$rerun_file
        DESIGN=$level OUT=$folder/$level SETTINGS=flow/settings/$level.tcl ODB=$file DEF=$folder/$side.def \
            $OPENROAD -log $folder/def_$side.log flow/repeat_def.tcl > /dev/null 2>&1 || return 0
    done
    if cmp -s $folder/build.def $folder/rerun.def; then
        echo "    the DEFs agree, so the databases differ in what DEF does not hold"
    else
        echo "    $(diff $folder/build.def $folder/rerun.def | grep -c '^<') DEF lines differ, the first:"
        diff $folder/build.def $folder/rerun.def | head -8 | sed 's/^/    /'
    fi
}

run_stage() {
    local level=$1 stage=$2 work=$3
    local env="DESIGN=$level OUT=$work/$level SETTINGS=flow/settings/$level.tcl"
    local log=$work/$level/logs/$stage.log
    mkdir -p $work/$level/logs
    case $stage in
        synth)
            env $env RTL_FILES="$(jq -r '.files[]' designs/$level.json | tr '\n' ' ')" \
                $YOSYS -l $log -c flow/synth.tcl > /dev/null
            ;;
        gds)
            local lefs="" blocks=""
            if [ $level = frx_top ]; then
                lefs=$work/frx_lane/views/frx_lane.lef
                blocks=$work/frx_lane/final.gds
            fi
            $KLAYOUT -rd design=$level -rd def_file=$work/$level/final.def -rd kit=$KIT -rd lefs="$lefs" \
                -rd blocks="$blocks" -rd out=$work/$level/final.gds -r flow/gds.py > $log 2>&1
            ;;
        views)
            mkdir -p $work/$level/views
            for corner in FF TT SS; do
                env $env CORNER=$corner STAGE=$lane_view_stage \
                    $OPENROAD -log $work/$level/logs/views_$corner.log flow/views.tcl > /dev/null || return 1
            done
            ;;
        *)
            env $env $OPENROAD -log $log $script > /dev/null
            ;;
    esac
}

# A layout, netlist or view is never empty, but a list may be: the lane
# has no synchronizer, so its synchronizers.txt is empty.
present() {
    case $1 in
        *.txt) [ -f "$1" ] ;;
        *) [ -s "$1" ] ;;
    esac
}

# one stage, RUNS times; prints PASS or FAIL and returns 0 on PASS
check_stage() {
    local level=$1 stage=$2
    if ! describe $level $stage; then
        echo "FAIL $level $stage: no such stage"
        return 1
    fi
    if [ $stage = views ] && [ $level != frx_lane ]; then
        echo "FAIL $level views: only the lane has views"
        return 1
    fi
    local needed="$inputs $outputs"
    if [ $level = frx_top ]; then
        needed="$needed ../frx_lane/views/frx_lane.lef ../frx_lane/views/frx_lane_SS.lib ../frx_lane/views/frx_lane_TT.lib ../frx_lane/views/frx_lane_FF.lib ../frx_lane/views/frx_lane_SS_clock.txt"
        [ $stage = gds ] && needed="$needed ../frx_lane/final.gds"
    fi
    for file in $needed; do
        if ! present $build/$level/$file; then
            echo "FAIL $level $stage: $build/$level/$file is missing"
            return 1
        fi
    done

    local status=0
    for run in $(seq 1 $runs); do
        local work=$scratch/${level}_${stage}_$run
        rm -rf $work
        mkdir -p $work/$level $work/frx_lane/views
        for file in $inputs; do
            cp $build/$level/$file $work/$level/$file
        done
        if [ $level = frx_top ]; then
            cp $build/frx_lane/views/frx_lane.lef $build/frx_lane/views/frx_lane_??.lib $build/frx_lane/views/frx_lane_??_clock.txt $work/frx_lane/views/
            [ $stage = gds ] && cp $build/frx_lane/final.gds $work/frx_lane/
        fi

        local start=$SECONDS
        if ! run_stage $level $stage $work; then
            echo "FAIL $level $stage run $run: the stage stopped with an error, see $work/$level/logs"
            status=1
            continue
        fi
        local differ=""
        for file in $outputs; do
            if ! present $work/$level/$file; then
                differ="$differ $file(missing)"
            elif ! same_file $build/$level/$file $work/$level/$file; then
                differ="$differ $file"
            fi
        done
        local minutes=$(( (SECONDS - start + 30) / 60 ))
        if [ -n "$differ" ]; then
            echo "FAIL $level $stage run $run: differs from the build in$differ ($minutes min)"
            for file in $differ; do
                case $file in
                    *.odb) show_difference $level $build/$level/$file $work/$level/$file $work ;;
                esac
            done
            status=1
        else
            echo "PASS $level $stage run $run: $outputs as in the build ($minutes min)"
        fi
    done
    return $status
}

if [ $# -ge 4 ]; then
    check_stage $3 $4
    exit
fi

failed=0
for level in frx_lane frx_top; do
    stages=$lane_stages
    [ $level = frx_top ] && stages=$top_stages
    for stage in $stages; do
        check_stage $level $stage || failed=$((failed + 1))
    done
done
if [ $failed -gt 0 ]; then
    echo "repeat: $failed stages FAIL"
    exit 1
fi
echo "repeat: every stage PASS"
