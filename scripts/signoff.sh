#!/usr/bin/env bash
# signoff.sh tile|top|own: a level's sign-off run, or the project's own
# checks on the final databases
# SIGNOFF_FLAGS=--record writes runs/signoff.csv; --release runs compare
# with that record, so they come from a run of their own after it.
set -u
part=${1:?usage: signoff.sh tile|top|own}
threads="${NUM_THREADS:-4}"
flags="${SIGNOFF_FLAGS:-}"

case $part in
tile|top)
  signoff run signoff/stc_$part.toml --out build/signoff/stc_$part -j "$threads" $flags
  ;;
own)
  make own-checks NUM_THREADS="$threads" \
    SCAN_TILE_DB=build/tile/6_final.odb SCAN_TOP_DB=build/top/6_final.odb \
    PINS_DB=build/top/6_final.odb UTIL_TOP_DB=build/top/6_final.odb UTIL_TOP_STAGE=final \
    SLVT_NETLISTS="build/tile/6_final.v build/top/6_final.v"
  ;;
*)
  echo "usage: signoff.sh tile|top|own" >&2
  exit 2
  ;;
esac
