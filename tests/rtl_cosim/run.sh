#!/bin/bash
# ------------------------------------------------------------------
# run.sh : RTL against netlist co-simulation of u_eb and u_am_lock
# ------------------------------------------------------------------
# Usage: tests/rtl_cosim/run.sh DESIGN
# DESIGN is a bas_lane database (.odb), which is written out as a netlist
# first, or a netlist written from one. RTL_ROOT points to another RTL
# tree, COSIM_CYCLES and COSIM_SEED change the run.

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
design=${1:?usage: run.sh DESIGN (a bas_lane database or its netlist)}
work=${BUILD_DIR:-$root/build/rtl_cosim}
rtl_root=${RTL_ROOT:-$root}
cycles=${COSIM_CYCLES:-100000}
seed=${COSIM_SEED:-1}
mkdir -p "$work" || exit 1

for tool in openroad iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || { echo "rtl_cosim: $tool not found"; exit 1; }
done
test -s "$design" || { echo "rtl_cosim: $design missing"; exit 1; }

# Netlist of the database
if [[ $design == *.odb ]]; then
  netlist=$work/bas_lane.v
  rm -f "$netlist"
  echo "read_db $design
write_verilog $netlist" > "$work/write_netlist.tcl"
  openroad -exit -no_init "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || { cat "$work/write_netlist.log"; exit 1; }
  test -s "$netlist" || { echo "rtl_cosim: no netlist written from $design"; exit 1; }
else
  netlist=$design
fi

# Cell models and the two blocks cut out of the netlist
python3 "$root/tests/scan_shift/cell_models.py" --out "$work/cells.v" "$netlist" || exit 1
for block in eb_fifo:u_eb pcs_am_lock:u_am_lock; do
  python3 "$here/extract.py" --netlist "$netlist" --cells "$work/cells.v" \
    --parent "$rtl_root/rtl/lane/bas_lane.sv" --module "$rtl_root/rtl/lane/${block%%:*}.sv" \
    --instance "${block##*:}" --extra scan_en --extra scan_mode --out "$work/${block%%:*}_netlist.v" || exit 1
done

depth=$(sed -n 's/^\s*parameter int EB_DEPTH\s*=\s*\([0-9]*\).*/\1/p' "$rtl_root/rtl/lane/bas_lane.sv")
test -n "$depth" || { echo "rtl_cosim: no EB_DEPTH in bas_lane.sv"; exit 1; }

# Both simulations, side by side
scan_inputs() {
  local msb
  msb=$(sed -n 's/^  input \[\([0-9]*\):0\] scan_si;/\1/p' "$1")
  echo $((msb + 1))
}

compile() {
  local tb=$1 block=$2
  shift 2
  iverilog -g2012 -o "$work/$tb.vvp" -s $tb \
    -P$tb.CYCLES=$cycles -P$tb.SEED=$seed -P$tb.SCAN_INPUTS=$(scan_inputs "$work/${block}_netlist.v") "$@" \
    "$work/cells.v" "$rtl_root/rtl/lane/bas_lane_pkg.sv" "$rtl_root/rtl/lib/bas_sync.sv" \
    "$rtl_root/rtl/lib/bas_clock_gate.sv" "$rtl_root/rtl/lane/$block.sv" "$work/${block}_netlist.v" \
    "$here/$tb.sv" > "$work/compile_$block.log" 2>&1 || { cat "$work/compile_$block.log"; return 1; }
}

compile tb_eb_fifo eb_fifo -Ptb_eb_fifo.DEPTH=$depth || exit 1
compile tb_am_lock pcs_am_lock || exit 1

timeout 900 vvp -n "$work/tb_eb_fifo.vvp" > "$work/sim_eb_fifo.log" 2>&1 &
eb_job=$!
timeout 900 vvp -n "$work/tb_am_lock.vvp" > "$work/sim_pcs_am_lock.log" 2>&1
am_status=$?
wait $eb_job
eb_status=$?

status=0
for block in eb_fifo pcs_am_lock; do
  grep -v "finish called" "$work/sim_$block.log"
  grep -q "^RESULT PASS" "$work/sim_$block.log" || status=1
done
if [ $eb_status -ne 0 ] || [ $am_status -ne 0 ]; then
  echo "rtl_cosim: simulator exit status $eb_status (eb_fifo), $am_status (pcs_am_lock)"
  status=1
fi
test $status -eq 0 && echo "rtl_cosim: PASS, outputs of u_eb and u_am_lock equal to the RTL" \
                   || echo "rtl_cosim: FAIL"
exit $status
