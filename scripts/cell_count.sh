#!/bin/bash
# Cell count and area of a synthesized level from the flow's synth_stat.txt, buffers and ties apart
set -euo pipefail
stat=$1
test -s "$stat" || { echo "cell_count: $stat is missing or empty"; exit 1; }

# A hierarchical synthesis lists every module and then the totals, so only the totals are read
hierarchical=0
grep -q "^=== design hierarchy ===" "$stat" && hierarchical=1

awk -v hierarchical=$hierarchical '
  /^=== design hierarchy ===/ { totals = 1 }
  hierarchical && !totals { next }
  $2 ~ /^[0-9.eE+]+$/ && $3 ~ /^(sg13g2_|RM_IHPSG13_)/ {
    count = $1; area = $2; cell = $3
    if (cell ~ /^RM_IHPSG13_/) { macros += count; macro_area += area; next }
    if (cell ~ /^sg13g2_IOPad/) { pads += count; next }
    cells += count; cell_area += area
    if (cell ~ /^sg13g2_(buf|dlygate)/) { buffers += count; buffer_area += area }
    else if (cell ~ /^sg13g2_tie/) { ties += count }
    else if (cell ~ /^sg13g2_s?df/) { flops += count }
  }
  END {
    if (cells == 0) { print "cell_count: no cells read"; exit 1 }
    printf "cells %d (buffers %d, ties %d, flops %d)\n", cells, buffers, ties, flops
    printf "logic_cells %d\n", cells - buffers - ties
    printf "cell_area_um2 %.0f (without buffers %.0f)\n", cell_area, cell_area - buffer_area
    printf "macros %d, macro_area_um2 %.0f, pads %d\n", macros, macro_area, pads
  }' "$stat"
