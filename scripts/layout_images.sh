#!/usr/bin/env bash
# Layout pictures of both levels
set -euo pipefail
cd "$(dirname "$0")/.."

# the platform's LEFs, as the layout reader lists them
cells=$(python3 -c 'import sys; sys.path.insert(0, "scripts")
from layout_reader import platform_lefs; print(" ".join(platform_lefs()))')

# LAYOUTS can name another folder that holds the levels' build folders, such
# as a frozen copy of a layout.
layouts="${LAYOUTS:-build}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p doc/images

# last DEF of a level, the routed one where there is one
last_def() {
  local results="$layouts/$1/results/asap7/$1/base"
  if [ -f "$results/6_final.def" ]; then
    echo "$results/6_final.def"
  elif [ -f "$results/3_place.def" ]; then
    echo "$results/3_place.def"
  else
    echo "layout_images: no DEF of $1 in $results" >&2
    return 1
  fi
}

# picture of one level: name, microns per pixel, block placed in it
picture() {
  local level=$1 resolution=$2 block=$3 def block_def macros="" lefs=""
  def=$(last_def "$level")
  echo "layout_images: $level from $def at $resolution um per pixel"

  # List the block's SRAMs, after the block DEF's units, and drop the
  # obstructions and supply pins of its LEF view, which would cover them.
  if [ -n "$block" ]; then
    block_def=$(last_def "$block")
    macros="$work/${block}_macros.txt"
    awk '/^UNITS DISTANCE MICRONS/ {print $4; exit}' "$block_def" > "$macros"
    awk '$1 == "-" && $3 ~ /^fakeram/ {print $2, $3, $7, $8, $10}' "$block_def" >> "$macros"
    echo "layout_images: $(($(wc -l < "$macros") - 1)) SRAMs of $block from $block_def"
    awk '/^ *OBS *$/ {obstruction = 1}
         obstruction {if (/^ *END *$/) obstruction = 0; next}
         /^ *PIN / {pin = $2; text = ""}
         pin != "" {
           text = text $0 "\n"
           if ($1 == "END" && $2 == pin) {
             if (text !~ /USE (POWER|GROUND)/) printf "%s", text
             pin = ""
           }
           next
         }
         {print}' "$layouts/$block/views/$block.lef" > "$work/$block.lef"
    lefs="$work/$block.lef"
  fi

  LEFS="$cells $lefs" DEF="$def" BLOCK="$block" BLOCK_MACROS="$macros" \
    IMAGE="$work/$level.png" CELL_IMAGE="$work/${level}_cells.png" \
    RESOLUTION="$resolution" CELL_SCALE=4 QT_QPA_PLATFORM=offscreen \
    openroad -exit -no_init -no_splash -threads 1 scripts/layout_image.tcl

  # Shrink the cells' view to the picture's size and lay the outlines and
  # names over it, with the black ground of the names' view left clear.
  local size
  size=$(magick identify -format '%wx%h' "$work/$level.png")
  magick "$work/${level}_cells.png" -resize "$size!" \( "$work/$level.png" -transparent black \) \
    -compose over -composite -colors 64 "doc/images/$level.png"
  echo "layout_images: doc/images/$level.png, $size, $(stat -c %s "doc/images/$level.png") bytes"
}

# levels named on the command line, both by default
for level in ${*:-tf_tile ness_tf}; do
  case $level in
    tf_tile) picture tf_tile 0.2 "" ;;
    ness_tf) picture ness_tf 0.5 tf_tile ;;
    *) echo "layout_images: unknown level $level" >&2; exit 1 ;;
  esac
done
