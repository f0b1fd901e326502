#!/bin/bash
# gate_sim.sh FILES.f TOP LOG [ARG..]: a netlist, or RTL that instantiates kit cells, in four states
# from X, with zero-delay cell models
set -uo pipefail

files=$1
top=$2
log=$3
shift 3
sim_exe=${SIM_EXE:-poppy}
threads=${SIM_THREADS:-2}
seed=${SIM_SEED:-1}
start=$SECONDS

# The kit's specify blocks hold only zero delays and checks without limits,
# so they are left out.
$sim_exe sim -f "$files" --top "$top" --seed "$seed" -nospecify --timescale 1ns/1ps \
  --threads "$threads" --build-threads "$threads" "$@" > "$log" 2>&1
status=$?
echo "gate_sim: $top exit $status after $((SECONDS - start)) s, log in $log"
exit $status
