#!/bin/bash
# Equivalence of a netlist with the RTL

set -euo pipefail

# run in build/eqcheck/NAME under its resolved path, because eqcheck refuses a path through a symbolic link (build/ is
# one) and inputs in its working folder, which go one folder below in in/: NAME NETLIST

name=$1
netlist=$(readlink -f "$2")
top=${DESIGN:-ameland_d2d}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-3600}
kit_lib=${KIT_LIB_DIR:-/opt/orfs/flow/platforms/asap7/lib/NLDM}
root=$(pwd -P)
build=$(readlink -f "${BUILD:-build}")
stages=$build/synth/stages
work=$build/eqcheck/$name

for file in "$netlist" "$stages/hints.lec"; do
    if [ ! -f "$file" ]; then
        echo "equivalence: FAIL, missing $file"
        exit 2
    fi
done

# collect the slow corner's cells, LVT first, and the macros last, as synthesis reads them
libraries=()
for vt in LVT RVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        found=$(ls "$kit_lib"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2>/dev/null | sort | head -1)
        if [ -z "$found" ]; then
            echo "equivalence: FAIL, no $group $vt library in $kit_lib"
            exit 2
        fi
        libraries+=("$found")
    done
done
for macro in ${MACRO_MASTERS:-fakeregfile_64x64 fakeram7_64x28}; do
    libraries+=("$kit_lib/$macro.lib")
done

rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
echo "equivalence: working in $work"

# write the reference without the scan outputs, which the chains drive only after layout
echo "equivalence: reference from the RTL"
lib_options=()
for library in "${libraries[@]}"; do
    lib_options+=(--lib "$library")
done
gatesyn ref --top "$top" "${lib_options[@]}" --remove-port scan_out \
    --findings in/ref.findings.txt -o in/ref.v $(cd "$root" && ls -d ${SYNTH_RTL:-rtl/*.v} | sed "s|^|$root/|") \
    > ref.log 2>&1 || { tail -20 ref.log; echo "equivalence: FAIL, no reference"; exit 2; }

# take the scan outputs off a copy of the netlist too
echo "equivalence: netlist copy from $netlist"
python3 "$root/scripts/netlist_remove_port.py" --top "$top" --port scan_out "$netlist" in/net.v

# list every clock; hold scan_en low so that the scan flops take their functional input
# golden_x is dont_care because the reference reads past the end of 60-entry tables (findings "x Index"),
# which the RTL never addresses; control_rule is off because the design has six clocks
echo "equivalence: job file"
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    printf "'%s', " "${libraries[@]}" | sed 's/, $//'
    echo "]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: [core_clk, tx_clk, rx0_clk, rx1_clk, ring_clk, scan_clk]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['$stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > job.yaml

echo "equivalence: running, $threads threads, at most $wall s"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -25 run.log
case $status in
    0) echo "equivalence: PASS, $name netlist equals the RTL" ;;
    1) echo "equivalence: FAIL, $name netlist differs from the RTL (exit 1)" ;;
    2) echo "equivalence: FAIL, no answer (exit 2)" ;;
    *) echo "equivalence: FAIL, could not run (exit $status)" ;;
esac
exit $status
