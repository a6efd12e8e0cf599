#!/bin/sh
# Trial synthesis of ldc_partition at ASAP7 RVT SS with cell counts by unit: ./synth.sh [place]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/unit/partition/synth"
lib="$out/lib"
mkdir -p "$lib"

# Liberty copies from the platform
nldm="$FLOW_HOME/platforms/asap7/lib/NLDM"
for group in AO INVBUF OA SIMPLE; do
    source=$(ls "$nldm"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz)
    [ -f "$lib/$(basename "$source" .gz)" ] || gunzip -c "$source" > "$lib/$(basename "$source" .gz)"
done
cp -f "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$nldm/fakeram7_64x256.lib" "$lib/"

combinational=""
for file in "$lib"/asap7sc7p5t_AO_* "$lib"/asap7sc7p5t_INVBUF_* "$lib"/asap7sc7p5t_OA_* "$lib"/asap7sc7p5t_SIMPLE_*; do
    combinational="$combinational -liberty $file"
done
sequential="$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"

cat > "$out/synth.ys" <<SCRIPT
read_liberty -lib $sequential
read_liberty -lib $lib/fakeram7_64x256.lib
read_slang --keep-hierarchy --top ldc_partition \
    $root/rtl/ldc_partition.v $root/rtl/ldc_write_buffer.v $root/rtl/ldc_bank_scheduler.v \
    $root/rtl/ldc_priority_pick.v $root/rtl/ldc_first_pick.v $root/rtl/ldc_sram_64x256.v $root/rtl/ldc_clock_gate.v \
    $(ls $root/rtl/ldc_bch_*.v | tr '\n' ' ')
hierarchy -top ldc_partition
synth -top ldc_partition
dfflibmap -liberty $sequential $dont_use
abc -D 943 -script $FLOW_HOME/scripts/abc_speed.script $combinational $dont_use
opt_clean
tee -o $out/stat.txt stat -liberty $sequential $combinational
write_verilog -noattr $out/ldc_partition.netlist.v
SCRIPT

yosys -q -l "$out/synth.log" "$out/synth.ys"

# Cells by unit, submodules included, macros excluded
awk '
    /^=== / { name = $2; sub(/^[^$]*\$ldc_partition\.?/, "", name); split(name, path, "."); unit = (name == "ldc_partition") ? "ports" : path[1] }
    /^=== design hierarchy/ { unit = "" }
    unit != "" && $NF == "cells" { count[unit] += $1 }
    unit != "" && $NF == "submodules" { count[unit] -= $1 }
    unit != "" && $NF ~ /^fakeram/ { count[unit] -= $1 }
    unit != "" && $NF ~ /^DFF/ { flops[unit] += $1 }
    END { for (unit in count) { printf "%-18s %6d cells %5d flops\n", unit, count[unit], flops[unit]; total += count[unit] } printf "%-18s %6d cells\n", "total", total }
' "$out/stat.txt"

# Trial placement and timing repair
if [ "$1" = place ]; then
    cd "$out"
    openroad -no_splash -exit "$root/tests/unit/partition/place_trial.tcl" > place.log 2>&1
    grep -E "^(after|near)" place.log
fi
