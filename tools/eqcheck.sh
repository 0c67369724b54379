#!/bin/sh
# The checker refuses paths through a symbolic link and inputs in its working folder, so it runs
# in the real folder with its inputs one level down.
set -e
work=$1 netlist=$2 stages=$3 lanes=$4
shift 4
mkdir -p "$work/inputs"
work=$(realpath "$work")
python3 flow/drop_ports.py "$netlist" "$work/inputs/netlist.v" tsg_top scan_out
rm -rf "$work/inputs/stages"
cp -r "$stages" "$work/inputs/stages"
gatesyn ref --top tsg_top -G LANES="$lanes" --remove-port scan_out \
	--lib "$LIB_SLOW" $(for lib in $SRAM_LIBS; do echo --lib $lib; done) \
	-o "$work/inputs/reference.v" --findings "$work/inputs/findings.txt" "$@"
libraries=$(for lib in $LIB_SLOW $SRAM_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
# Hints of inferred clock gates name the keys that the job needs with them.
needs=$(sed -n 's/^# the job needs //p' "$stages/hints.lec")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'tsg_top'
verilog_design2_top: 'tsg_top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
$needs
threads: $THREADS
budget_wall_s: $EQUIV_WALL
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work"
taskset -c "$PIN_CPUS" eqcheck --config job.yaml
