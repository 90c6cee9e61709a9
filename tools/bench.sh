#!/bin/bash
# Builds the top-level testbench and runs every bench run, or the runs named on the line:
#   tools/bench.sh                          all runs, in Verilator
#   tools/bench.sh test=align,seed=3        one run
#   SIMULATOR=poppy tools/bench.sh          the same runs in the four-state simulator
#   BENCH_TOP=unbrx_gates_tb BENCH_EXTRA=tb/unbrx_gates_tb.sv tools/bench.sh ...   another top around the bench
#   BENCH_RTL=DIR tools/bench.sh            the RTL of another folder, such as a hand-made mutant
#   DESIGN_FILE=design_fast.json tools/bench.sh   the runs, core period and RTL defines of another grade
set -u
cd "$(git rev-parse --show-toplevel)"
out=${BENCH_BUILD:-build/bench}
mkdir -p "$out/macros" "$out/logs"

# DESIGN FILE
# A missing key reads as an empty list, so a design file without "defines" gives none.
design=${DESIGN_FILE:-design.json}
[ -f "$design" ] || { echo "bench: no design file $design"; exit 1; }
field() {
  python3 - "$design" "$@" <<'EOF'
import json, sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    value = value[int(key)] if isinstance(value, list) else value.get(key, [])
for item in value if isinstance(value, list) else [value]:
    print(item)
EOF
}
mapfile -t runs < <(field bench plusargs)
mapfile -t bench_files < <(field bench files)
mapfile -t defines < <(field defines)
period=$(field clocks 0 period_ns)
if [ "$(field clocks 0 port)" != core_clk ] || [ -z "$period" ]; then
  echo "bench: $design does not give core_clk's period as its first clock"
  exit 1
fi
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do
    runs+=("+$(echo "$name" | sed 's/,/ +/g')")
  done
fi

# The kit's SRAM models print every access, so the run-time copies are quiet.
pdk=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$pdk/sky130_sram_macros/verilog/$macro.v" > "$out/macros/$macro.v"
done
cells=$pdk/sky130_fd_sc_hd/verilog
libraries=(-DFUNCTIONAL -DUNIT_DELAY= -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v")
top=${BENCH_TOP:-unbrx_tb}
read -r -a extra_files <<< "${BENCH_EXTRA:-}"
sources=("$out"/macros/*.v "${BENCH_RTL:-rtl}"/*.sv "${bench_files[@]}" "${extra_files[@]}")

simulator=${SIMULATOR:-verilator}
if [ "$simulator" = verilator ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 --top-module "$top" \
    "${libraries[@]}" "${defines[@]/#/+define+}" -Mdir "$out/obj" -o "$top" "${sources[@]}" > "$out/logs/build.log" 2>&1 \
    || { tail -30 "$out/logs/build.log"; exit 1; }
fi

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g' | tr '/' '_')
  log="$out/logs/$name.log"
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    "$out/obj/$top" $run +period_ns="$period" > "$log" 2>&1
  else
    poppy sim --threads 4 --timescale 1ns/1ps --top "$top" "${libraries[@]}" "${defines[@]/#/-D}" "${sources[@]}" \
      $run +period_ns="$period" > "$log" 2>&1
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if grep -q 'BENCH FAIL' "$log" || ! grep -q '^BENCH PASS$' "$log"; then
    result=FAIL
    failed=$((failed + 1))
  else
    result=PASS
  fi
  printf '%-28s %s %6.1f s\n' "$name" "$result" "$seconds"
done
echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
