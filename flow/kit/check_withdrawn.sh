#!/bin/sh
# Passes only when synthesis of an instance of fakeram_256x128 stops for lack
# of the macro. Run against the installed platform, it must fail.
set -u

kit=${1:?usage: check_withdrawn.sh KIT_DIR SCRATCH_DIR}
scratch=${2:?usage: check_withdrawn.sh KIT_DIR SCRATCH_DIR}
flow=$(dirname "$0")/..
mkdir -p "$scratch"

KIT=$kit DESIGN=frx_withdrawn OUT=$scratch SETTINGS=$flow/settings/frx_lane.tcl \
    THREADS=1 RTL_FILES=$flow/kit/withdrawn.v \
    yosys -q -l "$scratch/synth.log" -c "$flow/synth.tcl" > /dev/null 2>&1
status=$?

if [ "$status" -eq 0 ]; then
    echo "FAIL: fakeram_256x128 was synthesised with $kit"
    exit 1
fi
if ! grep -q "fakeram_256x128' referenced in module .*frx_withdrawn.* is not part of the design" "$scratch/synth.log"; then
    echo "FAIL: synthesis stopped for another reason, see $scratch/synth.log"
    exit 1
fi
echo "PASS: fakeram_256x128 is not part of $kit"
