#!/bin/bash
# Proves one netlist equal to the RTL in functional mode, and exits with eqcheck's code (only 0 passes)
set -euo pipefail

synth=$1
equiv=$2
top=$3
netlist=$4
stages=$5
out=$6
boxes=$7
libs=$8
files=$9
threads=${10}

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$out"
mkdir -p "$out/in"
root=$(pwd)
work=$(realpath "$out")

# Reference
box_words=""
hier_words=""
for box in $boxes; do
    box_words="$box_words --blackbox $box"
    hier_words="--hierarchical"
done
lib_words=""
for lib in $libs; do
    lib_words="$lib_words --lib $lib"
done
if ! $synth ref --top "$top" $lib_words $box_words $hier_words --threads "$threads" \
    --remove-port scan_out --findings "$work/in/ref.found" \
    -o "$work/in/ref.v" $files > "$work/ref.log" 2>&1; then
    tail -20 "$work/ref.log" >&2
    echo "no reference of $top: see $work/ref.log" >&2
    exit 4
fi

# Netlist without its scan outputs
# The chains are stitched after synthesis, so scan_out is left out of the comparison on both sides.
awk -v top="$top" '
    $1 == "module" { inside = ($2 == top || index($2, top "(") == 1); header = inside }
    header { text = text $0 "\n"; if (index($0, ");")) { header = 0; gsub(/,[ \n]*scan_out\)/, ")", text); gsub(/scan_out,[ \n]*/, "", text); printf "%s", text; text = "" }; next }
    inside && $1 == "output" && $NF == "scan_out;" { $1 = "wire" }
    { print }
' "$root/$netlist" > "$work/in/net.v"
if awk -v top="$top" '$1 == "module" { header = ($2 == top || index($2, top "(") == 1) } header && /scan_out/ { found = 1 } header && /\);/ { header = 0 } END { exit !found }' "$work/in/net.v"; then
    echo "scan_out is still a port of $top in $work/in/net.v" >&2
    exit 5
fi

if [ -d "$root/$stages" ]; then
    cp -r "$root/$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
else
    hints=""
fi

# Job
clocks=$(grep -o "^ *input [^;]*ck_[a-z]*;" "$work/in/net.v" | sed 's/.* //; s/;//' | sort -u | tr '\n' ' ')
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done | sed 's/, $//')
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
control=""
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    # Two asynchronous clocks: crossings and glitches are left to the clock-domain check of sign-off
    control="control_rule: off"
fi
# An x that the RTL writes, or reads past an array's end, may take any value in the netlist
golden_x="free"
if grep -q "^x " "$work/in/ref.found"; then
    golden_x="dont_care"
fi
boxes_file=""
if [ -f "$work/in/ref.v.boxes" ]; then
    boxes_file=", 'in/ref.v.boxes'"
fi
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v'$boxes_file]
  - ['in/net.v'$boxes_file]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clock_list]
constants: {scan_en: 0}
$control
$hints
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
$equiv --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equivalence of $netlist: exit $status"
exit $status
