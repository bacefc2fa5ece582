#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL
#   tools/equiv.sh LEVEL NETLIST OUT_DIR [STAGES_DIR] [THREADS]
set -euo pipefail

level=$1
netlist=$(readlink -f "$2")
stages=${4:-}
threads=${5:-4}

if [[ $level != polc_partition ]]; then
    echo "equiv: only polc_partition is compared, not $level" >&2
    exit 2
fi
if [[ ! -s $netlist ]]; then
    echo "equiv: no netlist at $2" >&2
    exit 2
fi

# Work in the real folder, because the checker refuses paths through links
mkdir -p "$3"
work=$(readlink -f "$3")
root=$(pwd)
rm -rf "$work/in"
mkdir -p "$work/in/net"

# Collect the slow-corner libraries
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
    libs+=("$lib_dir"/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)
    for group in INVBUF SIMPLE AO OA; do
        libs+=("$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)
    done
done
libs+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram7_64x28.lib")

# Write the reference without the scan outputs
echo "equiv: reference of $level"
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
gatesyn ref --top "$level" "${lib_flags[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
    "$root"/rtl/common/*.v "$root"/rtl/partition/*.v

# Let an x of the RTL take any value where the reference holds one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    echo "equiv: the RTL leaves values open, so they are don't-care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"
    golden_x=dont_care
fi

# Copy the netlist with scan_out turned into an inner wire
echo "equiv: netlist $2"
python3 - "$netlist" "$work/in/net/netlist.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
rest, count = re.subn(r"\boutput(\s*\[3:0\]\s*)scan_out\s*;", r"wire\1scan_out;", rest, count=1)
if count != 1:
    sys.exit("equiv: no scan_out output in " + sys.argv[1])
open(sys.argv[2], "w").write(head + ");" + rest)
EOF

# Take the synthesis stages as hints where they exist
hints=""
if [[ -n $stages && -d $stages ]]; then
    cp -r "$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

# Write the job
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core']
constants: {scan_en: 0}
$hints
threads: $threads
budget_wall_s: 3600
report_json: report.json
log_file: equiv.log
EOF

# Prove
echo "equiv: proving in $work"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [[ $status -eq 0 ]]; then
    echo "equiv: $level netlist equals its RTL"
else
    echo "equiv: $level FAILED with exit $status (0 is the only pass)" >&2
fi
exit $status
