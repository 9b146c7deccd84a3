#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# gate-level models for the netlist simulations: cells from the kit's
# liberty, every ICG from the bench's clock-gate model
kit=${1:?usage: cell_models.sh KIT OUT}
out=${2:?usage: cell_models.sh KIT OUT}
timeout_s=${CHECK_TIMEOUT:-1800}

mkdir -p "$out"
libs=$(ls $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_2*.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_220123.lib)
timeout "$timeout_s" yosys -q -l "$out/models.log" -p "$(for lib in $libs; do echo "read_liberty -ignore_miss_func $lib;"; done) \
    write_verilog -noattr $out/cells.v"
for flavour in L R SL; do
    for drive in 1 2 3 4 5 6 8 10; do
        sed "s/ICGx1_ASAP7_75t_L/ICGx${drive}_ASAP7_75t_$flavour/" tb/models/ICGx1_ASAP7_75t_L.v
    done
done > "$out/clock_gates.v"
