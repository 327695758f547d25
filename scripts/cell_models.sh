#!/bin/bash
set -eu
kit_models=$1
out_dir=$2

# The kit ships RVT models only, which serve LVT and SLVT by name.
mkdir -p "$out_dir"
for group in AO INVBUF OA SIMPLE; do
  source_file=$(ls "$kit_models"/asap7sc7p5t_${group}_RVT_TT_*.v)
  for vt in L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$source_file" > "$out_dir/${group}_${vt}.v"
  done
done

# Flops come from the LVT library alone. Their outputs get 50 ps, so that the zero-delay
# buffers of a clock tree cannot race the data of the next stage.
source_file=$(ls "$kit_models"/asap7sc7p5t_SEQ_RVT_TT_*.v)
sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_L/g" \
    -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.05) (\2, /' "$source_file" > "$out_dir/SEQ_L.v"
if ! grep -q "buf #(0.05) (QN, " "$out_dir/SEQ_L.v"; then
  echo "cell models: no flop output found to delay in $source_file" >&2
  exit 1
fi

# Taps, fill and decaps have no ports.
for vt in L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$kit_models/empty.v" > "$out_dir/PHYSICAL_${vt}.v"
done
