#!/bin/bash
# Measures the conditioner word latency that the plan's Conditioner section states: the core cycles from the
# last present lane's rising clock edge that takes a block's last sample word to the edge at which the buffer
# counts the block's word. Runs tests/probe/conditioner_latency_tb.sv over seeds, each with its own lane skews
# (spread 0 to 6 words), lane clock phases and lane clock offsets within +-100 ppm, and prints the range over
# all words, by spread and by word order.
#   tests/probe/conditioner_latency.sh [SEEDS] [BLOCKS]     default 240 seeds of 24 blocks, design.json
#   DESIGN_FILE=design_fast.json tests/probe/conditioner_latency.sh   the grade at 10.0 ns
# A run that fails, or a sweep with no word, fails the script.
set -u
cd "$(git rev-parse --show-toplevel)"
seeds=${1:-240}
blocks=${2:-24}
design=${DESIGN_FILE:-design.json}
out=build/probe/$(basename "$design" .json)
runs=()
for seed in $(seq 1 "$seeds"); do
  # A twelfth of the seeds each take no skew and the full 6 words; the rest draw the spread.
  case $((seed % 12)) in
    0) runs+=("seed=$seed,blocks=$blocks,spread=0") ;;
    1) runs+=("seed=$seed,blocks=$blocks,spread=6") ;;
    *) runs+=("seed=$seed,blocks=$blocks") ;;
  esac
done
BENCH_TOP=conditioner_latency_tb BENCH_EXTRA="tests/top/lane_slip_tb.sv tests/probe/conditioner_latency_tb.sv" \
  BENCH_BUILD=$out DESIGN_FILE=$design bash tools/bench.sh "${runs[@]}" > "$out.runs.txt"
status=$?
tail -1 "$out.runs.txt"
cat "$out"/logs/seed=*.log | grep '^WORD' > "$out.words.txt"
python3 - "$out.words.txt" "$design" "$status" <<'EOF'
import sys, collections
words, design, status = sys.argv[1], sys.argv[2], int(sys.argv[3])
rows = []
for line in open(words):
    f = line.split()
    if len(f) != 19 or f[1] != 'seed' or f[3] != 'spread' or f[12] != 'block' or f[14] != 'latency':
        print(f'conditioner latency: unparsed line: {line.strip()}')
        sys.exit(1)
    rows.append((int(f[2]), float(f[4]), int(f[13]), float(f[15])))
if not rows:
    print('conditioner latency: no word measured')
    sys.exit(1)
lat = [r[3] for r in rows]
print(f'{design}: {len(rows)} words from {len(set(r[0] for r in rows))} runs, '
      f'latency {min(lat):.2f} to {max(lat):.2f} core cycles')
by_spread = collections.defaultdict(list)
for r in rows:
    by_spread[int(r[1])].append(r[3])
for s in sorted(by_spread):
    v = by_spread[s]
    span = f'{s} words' if s == 6 else f'{s} to under {s + 1} words'
    print(f'  spread {span}: {len(v):5d} words, {min(v):.2f} to {max(v):.2f}')
first = [r[3] for r in rows if r[2] == min(q[2] for q in rows if q[0] == r[0])]
later = [r[3] for r in rows if r[2] != min(q[2] for q in rows if q[0] == r[0])]
print(f'  first word of a run: {min(first):.2f} to {max(first):.2f}; later words: {min(later):.2f} to {max(later):.2f}')
sys.exit(1 if status else 0)
EOF
