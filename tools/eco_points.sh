#!/usr/bin/env bash
# Compare points that the patched netlist changes: usage eco_points.sh FROZEN PATCHED WORK_DIR POINTS
# Both netlists must pair by name (scripts/eco_pair.py).
set -euo pipefail

frozen=$(realpath "$1")
patched=$(realpath "$2")
work=$3
points=$4
python=${PYTHON:-python3}
equivalence=${EQUIVALENCE:-eqcheck}
library_dir=$PLATFORM_DIR/lib/NLDM

rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

libraries=()
for vt in RVT LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        libraries+=("$(ls "$library_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_* | head -1)")
    done
done
for macro in $MACROS; do
    libraries+=("$library_dir/$macro.lib")
done

cp "$frozen" "$work/in/frozen.v"
cp "$patched" "$work/in/patched.v"

# One sweep over the points with registers paired by name lists those that differ. Clock gates
# are compared as cells, because the sweep refuses them as enables.
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths: ['in/frozen.v', 'in/patched.v']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${quoted%, }]
registers: paired
search: points
clock: ['clk', 'ring_clk']
clock_gates: as_cells
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
threads: $THREADS
budget_wall_s: ${EQUIV_BUDGET:-900}
max_reported_differences: 100000
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
status=0
$equivalence --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict" run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || tail -20 run.log
cd - > /dev/null

# Exit 0 means that nothing changed, and exit 2 with points left lists the changes. A point
# that stays undecided is taken as changed.
if [ $status -ne 0 ] && [ $status -ne 2 ]; then
    echo "eco_points: the sweep ended with exit $status"
    exit 1
fi
"$python" - "$work/report.json" "$points" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
if report["exit_code"] not in (0, 2):
    sys.exit(f"eco_points: exit {report['exit_code']}")
codes = {reason["code"] for reason in report.get("reasons", [])}
if report["exit_code"] == 2 and codes != {"points-left"}:
    sys.exit(f"eco_points: no list of points ({', '.join(sorted(codes))}): {report.get('why')}")
pins = {"data": "D", "enable": "ENA", "clock": "CLK", "clear": "RESETN", "preset": "SETN"}
lines = []
for reason in report.get("reasons", []):
    for item in reason["objects"]:
        state, name = item.split(" ", 1)
        if ":" in name:
            inst, kind = name.rsplit(":", 1)
            if kind not in pins:
                sys.exit(f"eco_points: unknown kind of point {item}")
            lines.append(f"{inst} {pins[kind]}")
        else:
            lines.append(f"port {name}")
open(sys.argv[2], "w").write("".join(line + "\n" for line in sorted(set(lines))))
print(f"eco_points: {len(set(lines))} compare points differ or stay open")
EOF
