#!/usr/bin/env bash
# Equivalence of a routed netlist to the RTL: usage equiv.sh replace|reset NETLIST HINTS_DIR WORK_DIR
set -euo pipefail

mode=$1
case $mode in
    replace|reset) ;;
    *) echo "usage: equiv.sh replace|reset NETLIST HINTS_DIR WORK_DIR"; exit 5 ;;
esac
[ -f "$3/hints.lec" ] || { echo "equiv: no hints in $3; synthesis must write them"; exit 5; }
netlist=$(realpath "$2")
hints=$(realpath "$3")
work=$4
python=${PYTHON:-python3}
synth=${SYNTH:-gatesyn}
equivalence=${EQUIVALENCE:-eqcheck}
library_dir=$PLATFORM_DIR/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with every input one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# libraries, as synthesis reads them
libraries=()
for vt in RVT LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        libraries+=("$(ls "$library_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_* | head -1)")
    done
done
for macro in $MACROS; do
    libraries+=("$library_dir/$macro.lib")
done
library_flags=()
for library in "${libraries[@]}"; do
    library_flags+=(--lib "$library")
done

# reference
# The RTL ties scan_out low and the chains drive it only after stitching, so the port is
# compared on neither side.
$synth ref --top "$DESIGN_NAME" -G LANES="$LANES" --threads "$THREADS" \
    "${library_flags[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 5; }

# netlist without the scan outputs
"$python" scripts/drop_ports.py "$netlist" "$work/in/net.v" --top "$DESIGN_NAME" --port scan_out

# hints of the same synthesis run, linked rather than copied where the file system allows
cp -rl "$hints" "$work/in/hints" 2>/dev/null || cp -r "$hints" "$work/in/hints"

# job
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${quoted%, }]
mode: $mode
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
clock_gates: as_enables
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/hints']
threads: $THREADS
budget_wall_s: ${EQUIV_BUDGET:-900}
report_json: report.json
log_file: eqcheck.log
trace_vcd: difference.vcd
EOF

# Under mode reset both designs start from the two resets, which lets the checker turn a
# difference into a trace. Four clk edges cover the synchronizer and the core reset flop.
if [ "$mode" = reset ]; then
    echo "reset: {rst_n: 0, ring_rst_n: 0}" >> "$work/job.yaml"
    echo "reset_cycles: 4" >> "$work/job.yaml"
fi

# clock gate copies
# The designed clock structure copies clock gates by tap. The netlist with each copy's enable and
# test enable on its gate's nets is first proved equal to the netlist, register by register, so
# that every copy's enable equals its gate's; then the copies' loads go onto their gates, and that
# folded netlist is the one compared with the RTL below.
if [ "${EQUIV_GATE_COPIES:-keep}" = fold ]; then
    mv "$work/in/net.v" "$work/in/routed.v"
    "$python" scripts/merge_gate_copies.py "$work/in/routed.v" --rewired "$work/in/rewired.v" \
        --folded "$work/in/net.v" --top "$DESIGN_NAME"
    cat > "$work/copies.yaml" <<EOF
input_paths:
  - ['in/routed.v', 'in/ref.v.boxes']
  - ['in/rewired.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${quoted%, }]
registers: paired
clock: ['clk', 'ring_clk']
clock_gates: as_cells
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
threads: $THREADS
budget_wall_s: ${EQUIV_BUDGET:-900}
report_json: copies_report.json
log_file: copies_eqcheck.log
trace_vcd: copies_difference.vcd
EOF
    status=0
    (cd "$work" && $equivalence --config copies.yaml > copies.log 2>&1) || status=$?
    grep -E "Verdict" "$work/copies.log" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || tail -20 "$work/copies.log"
    echo "equiv: gate copies' enables, exit $status"
    [ $status -eq 0 ] || exit $status
fi

# proof
cd "$work"
start=$SECONDS
status=0
$equivalence --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict|Found difference" run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || tail -20 run.log
echo "equiv: mode $mode, exit $status after $((SECONDS - start)) s in $work"
exit $status
