#!/bin/bash
set -euo pipefail

work=$1
netlist=$2
stages=$3
shift 3
lanes=${LANES:?LANES is not set}
# DEFINES: the design's defines as NAME=VALUE words, LORCA_LANES among them
defines=${DEFINES:-LORCA_LANES=$lanes}
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1200}
synth_exe=${SYNTH_EXE:-gatesyn}
equiv_exe=${EQUIV_EXE:-eqcheck}
template=$(dirname "$0")/equiv.yaml
start=$SECONDS

for file in "$netlist" "$stages/ladder.txt" "$template" "$@"; do
  [ -f "$file" ] || { echo "equiv: missing input $file"; exit 1; }
done

# WORKING FOLDER
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one folder below.
mkdir -p "$work"
work=$(realpath "$work")
inputs=$work/inputs
rm -rf "$inputs" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/equiv.log"
mkdir -p "$inputs"
cp "$netlist" "$inputs/netlist.v"
cp -r "$stages" "$inputs/stages"

# SLOW CORNER LIBRARIES, as in synthesis
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in R L SL; do
  for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
               SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz; do
    libraries+=("$platform/asap7sc7p5t_$group")
  done
done
for macro in fakeram7_256x32 fakeram_256x64 fakeram_256x128; do
  libraries+=("$platform/$macro.lib")
done
for library in "${libraries[@]}"; do
  [ -f "$library" ] || { echo "equiv: missing library $library"; exit 1; }
done

# REFERENCE
# The scan outputs come off, as in the netlist's copy. The SRAM macros have
# only a Liberty view, so they stay boxes compared at their pins.
"$synth_exe" ref --top lorca_dfa $(printf -- '-D %s ' $defines) $(printf -- '--lib %s ' "${libraries[@]}") \
  --remove-port scan_out --findings "$inputs/ref.findings" --threads "$threads" -o "$inputs/ref.v" "$@" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; echo "equiv: FAIL, no reference"; exit 1; }
for file in "$inputs/ref.v.boxes" "$inputs/ref.findings"; do
  [ -f "$file" ] || { echo "equiv: FAIL, no $(basename "$file") beside the reference"; exit 1; }
done

# OPEN VALUES
# The job runs with golden_x free, so an open value of the reference, such as
# a read past the end of an array, stops it here rather than after the budget.
# The x constants (x Const) are the defaults of the case and if selects of
# clocked blocks, and the proof holds the netlist to every value they could take.
open_values=$(grep -E '^(x|z|undriven|full_case|parallel_case) |can pass the end' "$inputs/ref.findings" \
  | grep -v '^x Const ' || true)
if [ -n "$open_values" ]; then
  echo "$open_values"
  echo "equiv: FAIL, $(echo "$open_values" | wc -l) findings of open values in $inputs/ref.findings"
  exit 1
fi

# JOB
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
  "$template" > "$work/job.yaml"

# PROOF
# Only exit 0 is a pass. Exit 2 is no answer, which can hide a real fault.
status=0
(cd "$work" && "$equiv_exe" --config job.yaml) > "$work/equiv.log" 2>&1 || status=$?
verdict=$(grep -o 'Verdict: .*' "$work/equiv.log" | tail -n 1 || true)
echo "equiv: ${verdict:-no verdict in $work/equiv.log}"
if [ "$status" -ne 0 ] || [[ "$verdict" != "Verdict: EQUIVALENT (exit 0)"* ]]; then
  grep -E 'diagnosis|Found difference' "$work/equiv.log" | cut -c1-400 | head -n 20 || true
  echo "equiv: FAIL (exit $status) after $((SECONDS - start)) s, report in $work/report.json"
  exit $((status == 0 ? 1 : status))
fi
echo "equiv: PASS after $((SECONDS - start)) s"
