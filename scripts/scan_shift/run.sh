#!/bin/bash
set -euo pipefail

here=$(dirname "$0")
out=${SCAN_BUILD:-build/checks/scan_shift}
tile_db=${SCAN_TILE_DB:-build/tile/4_place.odb}
top_db=${SCAN_TOP_DB:-build/top/4_place.odb}
levels=${SCAN_LEVELS:-tile top}
threads=${NUM_THREADS:-4}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"

# Pinless cells (taps, fill, decap) have no Liberty function, so they are
# dropped from the netlist. Nothing connects to them.
write_netlist() {
  test -f "$1" || { echo "FAIL no database $1"; return 1; }
  SCAN_NETLIST_DB=$1 SCAN_NETLIST=$2 openroad -no_init -no_splash -exit -threads "$threads" \
    "$here/write_netlist.tcl" > "$2.log" 2>&1 || { tail -5 "$2.log"; return 1; }
  sed -i -E '/^ +[A-Za-z0-9_]+ +(\\\S+|\S+) +\(\);$/d' "$2"
}

if [ -z "$levels" ]; then
  echo "scan_shift: no levels given"
  exit 1
fi

status=0
for level in $levels; do
  start=$(date +%s)
  work=$out/$level
  rm -rf "$work"
  mkdir -p "$work"

  # netlists
  write_netlist "$tile_db" "$work/stc_tile.v" || { status=1; continue; }
  netlists=$work/stc_tile.v
  db=$tile_db
  options=()
  rams=
  if [ "$level" = top ]; then
    write_netlist "$top_db" "$work/stc_top.v" || { status=1; continue; }
    netlists="$work/stc_top.v $netlists"
    db=$top_db
    options=(-CFLAGS -DSCAN_FCLK)
    rams=$(printf "$FLOW_HOME/platforms/asap7/verilog/%s.v " fakeram7_256x256 fakeram_256x64 fakeram_256x128)
  fi

  # chains
  echo "scan_shift $level: chains in $db"
  if ! python3 "$here/trace_chains.py" --top "stc_$level" --chains "$work/chains.txt" --cells "$work/cells.txt" \
    --harness "$work/harness.v" $netlists > "$work/trace.log"; then
    cat "$work/trace.log"
    status=1
    continue
  fi
  cat "$work/trace.log"

  # cell models from Liberty, less the clock gate
  # ABC rewrites each scan flop's next state as a mux on SE. With scan_en
  # tied high in the harness, Verilator then drops the functional logic,
  # which otherwise takes most of the build time.
  libraries=
  for vt in LVT RVT SLVT; do
    libraries+=" $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
    libraries+=" $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
    libraries+=" $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib"
  done
  cells=$(grep -v -x -e 'ICGx1_ASAP7_75t_R' -e 'ICGx4DC_ASAP7_75t_R' -e 'ICGx5_ASAP7_75t_R' -e 'fakeram.*' -e stc_tile "$work/cells.txt" | tr '\n' ' ')
  yosys -q -l "$work/models.log" -p "$(printf 'read_liberty -ignore_miss_func %s; ' $libraries) \
    select -assert-mod-count $(echo $cells | wc -w) $cells; select $cells; abc -g AND,OR,MUX; opt_clean; write_verilog -noattr -selected $work/cells.v" \
    > /dev/null 2>&1 || { grep ERROR "$work/models.log"; echo "FAIL cell models"; status=1; continue; }

  # simulation
  verilator --cc --exe --build -j "$threads" --top-module shift_harness --prefix Vdut -Mdir "$work/obj" \
    -o scan_shift --inline-mult -1 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    "${options[@]}" "$work/harness.v" $netlists "$work/cells.v" "$here/clock_gate.v" $rams "$here/scan_shift_tb.cpp" \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL build"; status=1; continue; }
  "$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 "$work/chains.txt" | tee "$work/sim.log" || true
  grep -q '^scan_shift: all [0-9]* chains passed' "$work/sim.log" || status=1
  echo "scan_shift $level: $(( $(date +%s) - start )) s"
done

if [ $status -ne 0 ]; then
  echo "scan_shift: FAILED"
  exit 1
fi
echo "scan_shift: all passed"
