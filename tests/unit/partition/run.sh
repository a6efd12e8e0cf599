#!/bin/sh
# Unit testbench of ldc_partition: ./run.sh [seed ...], SIM=icarus for Icarus Verilog
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/unit/partition"
mkdir -p "$out"

# BCH units: the real ones once they exist, the stand-ins before
if [ -z "$BCH_STANDIN" ] && [ -f "$root/rtl/ldc_bch_decoder.v" ] && [ -f "$root/rtl/ldc_bch_encoder.v" ]; then
    bch=$(ls "$root"/rtl/ldc_bch_*.v)
elif [ -f "$out/standin/ldc_bch_decoder.v" ]; then
    bch="$out/standin/ldc_bch_encoder.v $out/standin/ldc_bch_decoder.v"
    echo "note: BCH stand-ins from $out/standin"
else
    echo "FAIL: no BCH encoder and decoder to test with"
    exit 1
fi

rtl="${RTL_DIR:-$root/rtl}"
sources="$root/tests/unit/partition/tb_ldc_partition.v
    $rtl/ldc_partition.v $rtl/ldc_write_buffer.v $rtl/ldc_bank_scheduler.v $rtl/ldc_priority_pick.v $rtl/ldc_first_pick.v
    $root/rtl/ldc_sram_64x256.v $root/rtl/ldc_clock_gate.v
    $root/tb/models/fakeram7_64x256.v $root/tb/models/ICGx1_ASAP7_75t_R.v
    $bch"

if [ "${SIM:-verilator}" = icarus ]; then
    iverilog -g2005 -Wall -Wno-timescale -o "$out/tb_ldc_partition.vvp" -s tb_ldc_partition $sources
    simulate="vvp -n $out/tb_ldc_partition.vvp"
else
    rm -rf "$out/obj"
    verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -j 8 \
        --top-module tb_ldc_partition -Mdir "$out/obj" -o tb_ldc_partition $sources > "$out/verilator.log" 2>&1 \
        || { tail -20 "$out/verilator.log"; echo "FAIL: testbench did not build"; exit 1; }
    simulate="$out/obj/tb_ldc_partition"
fi

status=0
for seed in ${@:-1 2 3 4}; do
    $simulate +seed=$seed +cycles=${CYCLES:-20000} > "$out/seed$seed.log" 2>&1 || true
    grep -E "^(ERROR|PASS|FAIL|coverage|longest|drain|  )" "$out/seed$seed.log" || true
    grep -q "^PASS" "$out/seed$seed.log" || { status=1; echo "FAIL: seed $seed, see $out/seed$seed.log"; }
done
exit $status
