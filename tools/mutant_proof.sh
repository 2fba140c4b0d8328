#!/bin/bash
# -----------------------------------------------------------------------------
# mutant_proof.sh : eqcheck proof of a mutated module against the RTL
# -----------------------------------------------------------------------------
#
# mutant_proof.sh FOLDER TOP "SHARED FILES" [JOB LINES]
#
# FOLDER/in/gold holds the module as written and FOLDER/in/mut the mutated
# copy, each beside the same wrapper TOP. The reference is built from the
# first and the netlist is synthesized from the second. eqcheck refuses paths
# through a link and inputs in its own folder, so FOLDER must be a real path
# and the inputs stay in FOLDER/in. Exit 0 alone is a proof.

set -e
folder=$(realpath "$1")
top=$2
shared=$3
job_lines=$4
threads=${THREADS:-3}

# SS Liberty of the RVT cells, and of the LVT flops for the RTL's clock gates
kit_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=""
for group in INVBUF SIMPLE AO OA; do
  libs="$libs $(ls $kit_lib/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz)"
done
libs="$libs $kit_lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $kit_lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
lib_args=""
for lib in $libs; do lib_args="$lib_args --lib $lib"; done
boxes="--blackbox fakeram7_128x64 --blackbox fakeram_256x128 --blackbox fakeram7_256x32 --blackbox fakeram_256x64"

cd $folder
gatesyn ref --top $top $lib_args $boxes --findings findings.txt -o in/ref.v \
  $shared in/gold/*.sv > ref.log 2>&1
gatesyn --top $top $lib_args $boxes --threads $threads --same-polarity --stages in/stages \
  -o in/net.v $shared in/mut/*.sv > synth.log 2>&1

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: 900"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
  printf '%b\n' "$job_lines"
} > job.yaml

set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -o 'Verdict: .*' run.log | tail -1
exit $status
