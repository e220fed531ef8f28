#!/usr/bin/env bash
# Generates the layout pictures doc/images/tf_tile.png and doc/images/ness_tf.png
# from the last DEF of each level, the routed one where there is one.
set -euo pipefail
cd "$(dirname "$0")/.."

platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef"
cells="$platform/asap7_tech_1x_201209.lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
       $platform/asap7sc7p5t_28_R_1x_220121a.lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef
       $platform/fakeram7_64x256.lef $platform/fakeram_256x64.lef"
results() { echo "build/$1/results/asap7/$1/base"; }
mkdir -p doc/images

# picture of one level: name, extra LEFs, microns per pixel
picture() {
  local level=$1 lefs=$2 resolution=$3
  echo "layout_images: $level at $resolution um per pixel"
  local def="$(results "$level")/6_final.def"
  [ -f "$def" ] || def="$(results "$level")/3_place.def"
  echo "layout_images: $level from $def"
  LEFS="$cells $lefs" DEF="$def" IMAGE="doc/images/$level.png" \
    RESOLUTION="$resolution" QT_QPA_PLATFORM=offscreen \
    openroad -exit -no_init -no_splash scripts/layout_image.tcl
  echo "layout_images: doc/images/$level.png, $(stat -c %s "doc/images/$level.png") bytes"
}

picture tf_tile "" 0.35
picture ness_tf "build/tf_tile/views/tf_tile.lef" 1.0
