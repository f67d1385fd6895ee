#!/usr/bin/env bash
set -euo pipefail

out_dir=$1
kit_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell
mkdir -p "$out_dir"

# KIT MODELS BY THRESHOLD
# The kit ships Verilog for the RVT cells only. The LVT and SLVT cells have the
# same functions, so their models are the RVT text with the name suffix
# changed; the UDPs inside are guarded by defines and are read once.
sources=()
for group in AO INVBUF OA SEQ SIMPLE; do
  sources+=("$(ls "$kit_dir"/asap7sc7p5t_${group}_RVT_*.v | head -1)")
done

list=$out_dir/cells.f
: > "$list"
for suffix in R L SL; do
  target=$out_dir/asap7_cells_$suffix.v
  cat "${sources[@]}" | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" > "$target.new"
  mv "$target.new" "$target"
  echo "$target" >> "$list"
done

# PHYSICAL CELLS
# Taps, fillers and decaps have no function but still appear in a netlist
# written from the layout.
physical=$out_dir/asap7_physical.v
: > "$physical.new"
for suffix in R L SL; do
  for cell in TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
    if ! grep -q "^module ${cell}_ASAP7_75t_${suffix}\b" "$out_dir/asap7_cells_$suffix.v"; then
      printf 'module %s_ASAP7_75t_%s;\nendmodule\n' "$cell" "$suffix" >> "$physical.new"
    fi
  done
done
mv "$physical.new" "$physical"
echo "$physical" >> "$list"
