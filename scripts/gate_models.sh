#!/bin/bash
# gate_models.sh OUT_DIR: run-time copies of the kit's cell models for a
# netlist simulation, one set for each Vt flavour, listed in OUT_DIR/cells.f
set -euo pipefail
out=$1
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"
rm -f "$out"/*.v "$out"/cells.f

# The kit models only the RVT cells. The LVT and SLVT cells have the same
# function, so their models are the RVT ones under the flavour's names.
for group in AO INVBUF OA SEQ SIMPLE; do
  source=$(ls "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v)
  test -f "$source" || { echo "gate_models: no $group model in $kit"; exit 1; }
  for flavour in R L SL; do
    target=$out/${group}_$flavour.v
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source" > "$target"

    # Without timing the clock tree has no delay but one event a stage, so a
    # flop deeper in the tree could take its neighbour's new output in the
    # same edge. A 20 ps clock-to-output delay on every flop and latch keeps
    # each capture on the old value.
    if [ "$group" = SEQ ]; then
      sed -i -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' "$target"
      delayed=$(grep -c "buf #0.02 (Q" "$target")
      plain=$(grep -c "buf (Q" "$target" || true)
      if [ "$delayed" -eq 0 ] || [ "$plain" -ne 0 ]; then
        echo "gate_models: $delayed outputs delayed and $plain left plain in $target"
        exit 1
      fi
    fi
    echo "$target" >> "$out/cells.f"
  done
done
