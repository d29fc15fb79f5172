#!/usr/bin/env bash
# one testbench on a netlist in poppy, four-state and without timing
set -u
if [ $# -lt 4 ]; then
  echo "usage: netlist_sim.sh OUT TOP TESTBENCH NETLIST [+plusarg ...]" >&2
  exit 2
fi
out=$1
top=$2
testbench=$3
netlist=$4
shift 4
cells=${CELL_MODELS:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
threads=${SIM_THREADS:-3}
limit=${SIM_TIMEOUT:-600}
mkdir -p "$out/cells"
log="$out/$top.log"

for file in "$testbench" "$netlist"; do
  if [ ! -f "$file" ]; then
    echo "netlist_sim: $file is missing" >&2
    exit 1
  fi
done

# The kit has models of its RVT cells only. The LVT and SLVT cells have the same functions, so
# their models are the RVT ones renamed. The primitives are guarded by macros and load once.
library=()
for model in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
  if [ ! -f "$model" ]; then
    echo "netlist_sim: no cell models in $cells" >&2
    exit 1
  fi
  library+=(-v "$model")
  for flavour in L SL; do
    copy="$out/cells/$(basename "$model" .v)_$flavour.v"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$copy"
    library+=(-v "$copy")
  done
done

# the project's clock gate and macro models are sources, so they take the place of the kit's
start=$(date +%s)
timeout "$limit" poppy sim "$testbench" "$netlist" sim/macros/*.v sim/cells/*.v "${library[@]}" \
  --top "$top" -nospecify --seed 1 --threads "$threads" --build-threads "$threads" "$@" > "$log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

grep -v -i -E '^\s*$|warning' "$log"
last=$(grep -v -i -E '^\s*$|warning' "$log" | tail -1)
if [ $code -eq 124 ]; then
  echo "netlist_sim: $top timed out after $limit s" | tee -a "$log"
elif [ $code -ne 0 ]; then
  echo "netlist_sim: $top failed (exit $code) after $seconds s, log in $log"
elif [[ "$last" != *PASS* ]]; then
  echo "netlist_sim: $top ended without a pass line after $seconds s, log in $log"
  code=1
else
  echo "netlist_sim: $top passed in $seconds s"
fi
exit $code
