#!/bin/bash
set -eo pipefail
awk '
  NF == 3 && $3 ~ /_ASAP7_75t_/ {
    cells += $1
    area += $2
    vt = $3
    sub(/.*_ASAP7_75t_/, "", vt)
    count[vt] += $1
    if ($3 ~ /^(DFF|SDF|ASYNC_DFF|DHL|DLL)/) flops += $1
    if ($3 ~ /^ICG/) gates += $1
  }
  NF == 3 && $3 ~ /^fakeram/ {
    macros += $1
    macro_area += $2
  }
  NF == 3 && $3 == "amu_collect" {
    partitions += $1
  }
  END {
    printf "standard_cells %d\n", cells
    printf "standard_cell_area_um2 %.1f\n", area
    printf "flip_flops %d\n", flops
    printf "clock_gates %d\n", gates
    printf "macros %d\n", macros
    printf "macro_area_um2 %.1f\n", macro_area
    printf "partitions %d\n", partitions
    printf "lvt_cells %d\n", count["L"]
    printf "rvt_cells %d\n", count["R"]
    printf "slvt_cells %d\n", count["SL"]
    printf "slvt_share_pct %.1f\n", cells ? 100 * count["SL"] / cells : 0
  }' "$1"
