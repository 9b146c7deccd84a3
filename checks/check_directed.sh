#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

patch_file=${1:-}
netlist=${NETLIST:-0}
kit=${KIT:-build/kit/asap7}
lane_netlist=${LANE_NETLIST:-build/frx_lane/final.v}
top_netlist=${TOP_NETLIST:-build/frx_top/final.v}
tests=(lock_phase align_drain tile_write)

if [[ $netlist == 1 ]]; then
    work=build/checks/directed/netlist
    timeout_s=${CHECK_TIMEOUT:-14400}
else
    work=build/checks/directed/rtl
    timeout_s=${CHECK_TIMEOUT:-900}
fi

fail() {
    echo "check_directed: FAIL, $1"
    exit 1
}

rm -rf "$work"
mkdir -p "$work"

if [[ $netlist == 1 ]]; then
    [[ -z $patch_file ]] || fail "a patch applies to the RTL only"
    for file in "$lane_netlist" "$top_netlist" tb/models/ICGx1_ASAP7_75t_L.v; do
        [[ -r $file ]] || fail "cannot read $file"
    done

    CHECK_TIMEOUT=$timeout_s checks/cell_models.sh "$kit" "$work" > /dev/null 2>&1 ||
        fail "cell models not written from $kit, see $work/models.log"

    # netlists from synthesis keep their hierarchy and share module names, so the lane's are renamed
    python3 - "$lane_netlist" "$top_netlist" "$work/frx_lane.v" <<'RENAME' || fail "cannot read the netlists"
import re
import sys

lane_path, top_path, out_path = sys.argv[1:]
name = r"(\\\S+|[A-Za-z_][\w$]*)"
lane = open(lane_path).read()
shared = set(re.findall(r"^\s*module\s+" + name, lane, re.M))
shared &= set(re.findall(r"^\s*module\s+" + name, open(top_path).read(), re.M))
shared.discard("frx_lane")
for module in shared:
    renamed = "\\lane_" + module[1:] if module.startswith("\\") else "lane_" + module
    lane = re.sub(r"(?m)^(\s*(?:module\s+)?)" + re.escape(module) + r"(?=[\s(])",
                  lambda match: match.group(1) + renamed, lane)
open(out_path, "w").write(lane)
RENAME
    sources="$work/frx_lane.v $top_netlist $work/cells.v $work/clock_gates.v tb/models/fakeram*.v"
else
    # private copy of the rtl, so that an old state can be patched in
    jq -r '.files[]' designs/frx_top.json > "$work/frx_top.files" || fail "cannot read designs/frx_top.json"
    mkdir -p "$work/rtl"
    cp --parents $(cat "$work/frx_top.files") "$work/rtl/" || fail "cannot copy the RTL"
    if [[ -n $patch_file ]]; then
        patch --batch --forward -p1 -d "$work/rtl" < "$patch_file" > "$work/patch.log" 2>&1 ||
            fail "$patch_file does not apply, see $work/patch.log"
    fi
    sources="$(sed "s|^|$work/rtl/|" "$work/frx_top.files") tb/models/*.v"
fi

# shellcheck disable=SC2086
timeout "$timeout_s" iverilog -g2012 -o "$work/directed.vvp" -s directed_top checks/directed_top.sv $sources \
    > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "compile error"; }
if [[ -s $work/compile.log ]]; then
    cat "$work/compile.log"
    fail "compiler output, see $work/compile.log"
fi

# the three tests side by side, one process each
declare -A pid
for test in "${tests[@]}"; do
    (
        begin=$SECONDS
        code=0
        timeout "$timeout_s" vvp -n "$work/directed.vvp" +test=$test > "$work/$test.log" 2>&1 || code=$?
        echo $((SECONDS - begin)) > "$work/$test.seconds"
        exit $code
    ) &
    pid[$test]=$!
done

status=0
summary=""
for test in "${tests[@]}"; do
    code=0
    wait "${pid[$test]}" || code=$?
    seconds=$(cat "$work/$test.seconds")
    log=$work/$test.log
    cat "$log"
    result=PASS
    if [[ $code == 124 ]]; then
        echo "check_directed $test: FAIL, timed out after $timeout_s s"
        result=FAIL
    elif [[ $code != 0 ]]; then
        echo "check_directed $test: FAIL, simulator exit $code"
        result=FAIL
    fi

    # every line is the bench's own, and the last one is its only verdict
    if grep -v "^check_directed $test: " "$log" | grep -q .; then
        echo "check_directed $test: FAIL, unexpected simulator output"
        result=FAIL
    fi
    verdicts=$(grep -cE "^check_directed $test: (PASS$|FAIL, )" "$log" || true)
    if [[ $verdicts != 1 ]] || ! tail -n 1 "$log" | grep -qE "^check_directed $test: (PASS$|FAIL, )"; then
        echo "check_directed $test: FAIL, no single verdict at the end of the log"
        result=FAIL
    fi
    if [[ $(cat "$log") != "check_directed $test: PASS" ]]; then
        result=FAIL
    fi

    [[ $result == PASS ]] || status=1
    summary="$summary $test $result ${seconds}s,"
done
echo "check_directed:${summary%,} ($([[ $netlist == 1 ]] && echo netlists || echo rtl))"
exit $status
