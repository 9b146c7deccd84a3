#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/checks/four_state
patch_file=${1:-}
timeout_s=${CHECK_TIMEOUT:-600}

rm -rf "$work"
mkdir -p "$work/rtl"

# private copy of the rtl, so that a bad case can be patched in
for level in frx_lane frx_top; do
    jq -r '.files[]' designs/$level.json > "$work/$level.files"
done
cp --parents $(cat "$work/frx_top.files") "$work/rtl/"
if [[ -n $patch_file ]]; then
    patch --batch --forward -p1 -d "$work/rtl" < "$patch_file"
fi

status=0
for level in frx_lane frx_top; do
    sources=$(sed "s|^|$work/rtl/|" "$work/$level.files")
    log=$work/$level.log
    iverilog -g2012 -o "$work/$level.vvp" -s four_state_${level#frx_} \
        checks/four_state_${level#frx_}.sv $sources tb/models/*.v
    timeout "$timeout_s" vvp -n "$work/$level.vvp" > "$log" 2>&1 || {
        echo "check_four_state $level: FAIL, simulator exit $?"
        status=1
    }
    cat "$log"

    # every line must be the bench's own
    if grep -v "^check_four_state $level: " "$log" | grep -q .; then
        echo "check_four_state $level: FAIL, unexpected simulator output"
        status=1
    fi
    grep -q "^check_four_state $level: PASS" "$log" || status=1
done
exit $status
