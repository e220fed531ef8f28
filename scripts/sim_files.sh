# File lists of the verification scripts

kit_verilog=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef

# The top's flow variant and the description of its RTL. The tile has the
# base variant only.
flow_variant=${FLOW_VARIANT:-base}
top_design=${TOP_DESIGN:-designs/ness_tf.json}

# Print the RTL files of a level's name or of a description file
design_files() {
  local design=$1
  [[ $design == *.json ]] || design=designs/$1.json
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"
}

# Print the folder of a description's benches, which is that of its own bench
bench_folder() {
  python3 -c 'import json, os, sys; print(os.path.dirname(json.load(open(sys.argv[1]))["bench"]["files"][0]))' "$1"
}

# Check the variant's name and the description, and print what is wrong
check_variant() {
  if ! [[ $flow_variant =~ ^[A-Za-z0-9_]+$ ]]; then
    echo "flow variant '$flow_variant' is not a plain name"
    return 1
  fi
  if [ ! -f "$top_design" ]; then
    echo "no design description $top_design"
    return 1
  fi
}

# Print a folder of outputs for the variant. Base keeps the plain name, and
# any other variant adds its own.
variant_folder() {
  if [ "$flow_variant" = base ]; then
    echo "$1"
  else
    echo "$1_$flow_variant"
  fi
}

# Print the results folder of a level, in the variant for the top
results_folder() {
  local variant=base
  [ "$1" = ness_tf ] && variant=$flow_variant
  echo "build/$1/results/asap7/$1/$variant"
}

# Print the memory models
memory_models() {
  echo sim/fakeram_256x64.v
  echo sim/fakeram7_64x256.v
}

# Print the clock gate cell's model, which the RTL instantiates
gate_model() {
  echo "$kit_verilog/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$kit_verilog/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
}

# Write the cell models of every threshold flavour into a folder and print
# their paths. The kit has RVT models only. The LVT and SLVT cells have the
# same function, so their models are the RVT ones under the other names, with
# the primitives, which the RVT files define, left out.
cell_models() {
  local folder=$1 flavour file
  mkdir -p "$folder"
  for file in "$kit_verilog"/asap7sc7p5t_*_RVT_*.v "$kit_verilog/empty.v"; do
    [ -f "$file" ] || { echo "missing cell models: $file" >&2; return 1; }
    echo "$file"
  done
  for flavour in L SL; do
    cat "$kit_verilog"/asap7sc7p5t_*_RVT_*.v "$kit_verilog/empty.v" |
      awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' |
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$folder/cells_$flavour.v"
    echo "$folder/cells_$flavour.v"
  done
}

# Print the standard-cell and memory LEF files
layout_views() {
  local name
  for name in asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a \
              asap7sc7p5t_28_SL_1x_220121a fakeram7_64x256 fakeram_256x64; do
    echo "$kit_lef/$name.lef"
  done
}
