#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."

threads="${NUM_THREADS:-4}"
logs=build/ci
mkdir -p "$logs"
: > "$logs/steps.txt"
passed=0
failed=0

# A step that cannot start returns non-zero like any other and counts as
# failed. Note that set -e has no effect inside an if, so steps chain with &&.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass $name"
    passed=$((passed + 1))
    printf '%-22s pass %5d s\n' "$name" $((SECONDS - start)) >> "$logs/steps.txt"
  else
    echo "FAIL $name"
    failed=$((failed + 1))
    printf '%-22s FAIL %5d s\n' "$name" $((SECONDS - start)) >> "$logs/steps.txt"
    tail -n 20 "$logs/$name.log" | sed 's/^/  /' >&2
  fi
}

# A partial run is the best verdict here. Pending items may leave it open,
# but a check that fails outright fails the step.
verdict() {
  local out=$1
  shift
  local text
  text="$logs/$(basename "$out").txt"
  signoff run "$@" --out "$out" > "$text" 2>&1
  cat "$text"
  local last
  last=$(grep -v '^[[:space:]]*$' "$text" | tail -n 1)
  case "$last" in
    "SIGNOFF PARTIAL"* | "SIGNOFF OPEN"*) ;;
    *) echo "ci: verdict '$last'"; return 1 ;;
  esac
  python3 - "$out/report.json" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
failing = [name for name, check in report["checks"].items() if check["status"].lower() == "fail"]
if failing:
    sys.exit("ci: failing checks " + " ".join(failing))
EOF
}

model() {
  python3 model/test_model.py
}

formal() {
  make formal
}

signoff_top() {
  verdict build/signoff/ci_top signoff/stc_top.toml --only lock,design,bench,coverage,mutants -j 4
}

signoff_tile() {
  verdict build/signoff/ci_tile signoff/stc_tile.toml --only lock,design,bench,coverage,mutants -j 4
}

tile_flow() {
  make tile-flow-ci NUM_THREADS="$threads"
}

tile_early() {
  make place-tile NUM_THREADS="$threads" &&
    verdict build/signoff/ci_tile_early signoff/stc_tile.toml --early build/tile/4_place.odb
}

# The top is not placed here, because its placement needs the tile views.
top_early() {
  make synth-top &&
    verdict build/signoff/ci_top_early signoff/stc_top.toml --early build/top/1_synth.v
}

tile_floorplan() {
  make check-floorplan-tile
}

step model model
step formal formal
step signoff-top signoff_top
step signoff-tile signoff_tile
step tile-flow-ci tile_flow
step tile-early tile_early
step top-early top_early
step check-floorplan-tile tile_floorplan

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
