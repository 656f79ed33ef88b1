#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/backend
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi
mkdir -p "$out"

# LINT AND BUILD
rtl=(rtl/lkt_pkg.sv rtl/models/fakeram_256x64.sv rtl/sram_sp_256x64.sv rtl/pwr_energy.sv rtl/power_unit.sv
     rtl/correlator.sv)
for top in power_unit correlator; do
  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$top" "${rtl[@]}" > "$out/lint_$top.log" 2>&1 \
    || { cat "$out/lint_$top.log"; exit 1; }
done
verilator --binary --timing -j 4 --Mdir "$out/obj" -o backend_tb --top-module backend_tb \
  "${rtl[@]}" tests/unit/backend_tb.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

# STIMULUS AND EXPECTED RESULTS
# The expected values come from the block's Python model.
generate() {
  python3 - "$1" "$2" <<'EOF'
import os
import random
import sys

seed = int(sys.argv[1])
folder = sys.argv[2]
os.makedirs(folder, exist_ok=True)

sys.path.insert(0, "model")
from lorikeet.correlator import frame_scores
from lorikeet.power import SUBCHANNEL, PowerChain

rng = random.Random(seed)

# CYCLES
cycles = []


def garbage():
    return dict(rst=0, init=0, valid=0, start=rng.getrandbits(1), q=rng.getrandbits(10),
                tag=rng.getrandbits(19), re=rng.getrandbits(16), im=rng.getrandbits(16))


def idle(n, rst=0, init_rate=0.0):
    for _ in range(n):
        c = garbage()
        c["rst"] = rst
        c["init"] = int(rng.random() < init_rate)
        cycles.append(c)


def pauses(style):
    if style == "dense":
        return 0
    if style == "light":
        return rng.choice([0] * 8 + [1, 2])
    if style == "heavy":
        return rng.choice([0, 0, 1, 1, 2, 3, 4, 5, 6, 7])
    if style == "choppy":
        return rng.choice([0, 0, 1, 1, 2])
    return rng.choice([0] * 60 + [1, 2, 3, 40, 150])


# Random data takes a level per subchannel and frame, so that the energy
# flags of one frame differ between subchannels.
def sample(style, level):
    if style == "extreme":
        return rng.choice([-32768, 32767]) & 0xFFFF
    if style == "small":
        return rng.randint(-300, 300) & 0xFFFF
    return (rng.randint(-32768, 32767) >> level) & 0xFFFF


def frame(parity, number, bad=False, dummy=False, length=1024, pause="light", data="random",
          init_at=None):
    tag = (int(dummy) << 18) | (int(bad) << 17) | (parity << 16) | (number & 0xFFFF)
    levels = [rng.choice([0, 0, 1, 2, 4]) for _ in range(16)]
    for q in range(length):
        level = levels[SUBCHANNEL[q]]
        c = dict(rst=0, init=int(q == init_at), valid=1, start=int(q == 0 and not dummy), q=q,
                 tag=tag, re=sample(data, level), im=sample(data, level))
        cycles.append(c)
        for _ in range(pauses(pause)):
            cycles.append(garbage())


def gap(init_rate=0.0):
    kind = rng.choice(["none", "none", "short", "long", "dummy"])
    if kind == "short":
        idle(rng.randint(1, 6))
    elif kind == "long":
        idle(rng.randint(20, 300), init_rate=init_rate)
    elif kind == "dummy":
        frame(rng.getrandbits(1), rng.getrandbits(16), dummy=True, length=rng.choice([512, 1024]),
              pause="light")


# SCENARIO
# Both parities, seeding after reset and init_req, a bad frame between good
# ones, a parity that repeats, dummy frames, frames back to back, full-scale
# and small data, and pause patterns from none to long.
idle(4, rst=1)
idle(3)
number = 0
styles = ["dense", "light", "heavy", "choppy", "choppy", "bursty"]
plan = [(0, False), (1, False), (0, False), (1, False), (0, True), (1, False), (0, False),
        (0, False), (1, False), (1, True), (1, False), (0, False)]
for n, (parity, bad) in enumerate(plan):
    init_at = 300 if n == 8 else None
    data = "extreme" if n == 3 else ("small" if n == 7 else "random")
    if n == 2:
        pause = "dense"
    elif 3 <= n <= 7:
        pause = rng.choice(["choppy", "heavy"])
    else:
        pause = rng.choice(styles)
    frame(parity, number, bad=bad, pause=pause, data=data, init_at=init_at)
    number += parity
    if n == 10:
        cycles[-1]["init"] = 1
    gap()
phase_two = len(cycles)
idle(150)
idle(3, rst=1)
idle(2)
plan = [(0, True), (1, False), (0, False), (1, False), (0, False), (1, False), (0, False)]
for n, (parity, bad) in enumerate(plan):
    frame(parity, number, bad=bad, pause=rng.choice(styles))
    number += parity
    if n == 4:
        idle(2)
        cycles.append(garbage())
        cycles[-1]["init"] = 1
        frame(1, number, pause="heavy")
    gap(init_rate=0.002)
idle(200)

# Requests that meet a frame start
for c in cycles[phase_two:]:
    if c["valid"] and c["start"] and rng.random() < 0.1:
        c["init"] = 1

# PARAMETERS
# Every cycle draws new values, so only those at a frame's first bin count.
for c in cycles:
    c["a"] = rng.getrandbits(4)
    c["d"] = rng.getrandbits(4)
    c["u"] = rng.getrandbits(4)
    c["ratio"] = rng.choice([rng.getrandbits(8), rng.randint(12, 22)])
    c["sel"] = rng.getrandbits(256)

# REFERENCE TABLE
table = []
for k in range(1024):
    word = 0
    for m in range(16):
        code = rng.getrandbits(4) if rng.random() < 0.25 else rng.getrandbits(3)
        word |= code << (4 * m)
    table.append(word)

# EXPECTED RESULTS
def signed16(x):
    return x - (1 << 16) if x & 0x8000 else x


pending = [1, 1]
summary = []
state_rows = [[], []]
chains = [PowerChain(), PowerChain()]
power_rows = []
score_rows = []
current = None
for c in cycles:
    if c["rst"]:
        pending = [1, 1]
        current = None
        continue
    real = c["valid"] and not (c["tag"] >> 18) & 1
    if real and c["start"]:
        parity = (c["tag"] >> 16) & 1
        bad = (c["tag"] >> 17) & 1
        current = dict(tag=c["tag"], a=c["a"], d=c["d"], u=c["u"], ratio=c["ratio"], sel=c["sel"],
                       seed=pending[parity] | c["init"], bins=[])
    for p in range(2):
        if real and c["start"] and not (c["tag"] >> 17) & 1 and (c["tag"] >> 16) & 1 == p:
            pending[p] = 0
        elif c["init"]:
            pending[p] = 1
    if not real:
        continue
    assert current is not None and c["q"] == len(current["bins"])
    current["bins"].append((signed16(c["re"]), signed16(c["im"])))
    if c["q"] == 1023:
        parity = (current["tag"] >> 16) & 1
        bad = (current["tag"] >> 17) & 1
        re = [x for x, _ in current["bins"]]
        im = [y for _, y in current["bins"]]
        chain = chains[parity]
        flags, sa, sf = chain.frame(re, im, current["a"], current["d"], current["u"], current["ratio"],
                                    current["seed"], bad)
        if not bad:
            state_rows[parity] += [chain.state_word(q) for q in range(1024)]
        summary.append(f"{parity}{'b' if bad else ''}{'s' if current['seed'] else ''}")
        sum_bits = sum(x << (38 * j) for j, x in enumerate(sa))
        power_rows.append((bad << 643) | (current["tag"] << 624) | (flags << 608) | sum_bits)
        ref_sel = [(current["sel"] >> (16 * j)) & 0xFFFF for j in range(16)]
        for idx, (score, spec) in enumerate(frame_scores(re, im, table, ref_sel)):
            score_rows.append((current["tag"] << 42) | (idx << 36) | (spec << 32) | score)
        current = None

# FILES
# Each file ends with a line of ones that the bench checks for.
def write(name, rows, digits):
    with open(os.path.join(folder, name), "w") as f:
        for row in rows:
            f.write(f"{row:0{digits}x}\n")
        f.write("f" * digits + "\n")


def pack(c):
    word = 0
    for value, width in [(c["rst"], 1), (c["init"], 1), (c["valid"], 1), (c["start"], 1), (c["q"], 10),
                         (c["tag"], 19), (c["re"], 16), (c["im"], 16), (c["a"], 4), (c["d"], 4),
                         (c["u"], 4), (c["ratio"], 8), (c["sel"], 256)]:
        word = (word << width) | value
    return word


write("stim.hex", [pack(c) for c in cycles], 86)
write("table.hex", table, 16)
write("power.hex", power_rows, 162)
write("scores.hex", score_rows, 16)
write("state0.hex", state_rows[0], 16)
write("state1.hex", state_rows[1], 16)
with open(os.path.join(folder, "args"), "w") as f:
    f.write(f"+dir={folder} +cycles={len(cycles)} +frames={len(power_rows)} "
            f"+states0={len(state_rows[0]) // 1024} +states1={len(state_rows[1]) // 1024}\n")
print(f"seed {seed}: {len(cycles)} cycles, {len(power_rows)} frames: {' '.join(summary)}")
EOF
}

# RUNS
status=0
for seed in "${seeds[@]}"; do
  dir="$out/seed$seed"
  generate "$seed" "$dir"
  if ! "$out/obj/backend_tb" $(cat "$dir/args") > "$dir/sim.log" 2>&1; then
    status=1
  fi
  grep -E "held write-backs|last bin|passed" "$dir/sim.log" || tail -n 5 "$dir/sim.log"
  grep -q "^backend: [0-9]* passed, 0 failed$" "$dir/sim.log" || status=1
done

# NEGATIVE CHECK
# One score is altered, and the bench must report it.
dir="$out/seed${seeds[0]}"
bad="$out/mutant"
rm -rf "$bad"
cp -r "$dir" "$bad"
python3 - "$bad/scores.hex" <<'EOF'
import sys
lines = open(sys.argv[1]).read().split()
lines[100] = f"{int(lines[100], 16) ^ 1:016x}"
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
EOF
if "$out/obj/backend_tb" $(sed "s#+dir=[^ ]*#+dir=$bad#" "$dir/args") > "$bad/sim.log" 2>&1 \
   || ! grep -q "^backend: [0-9]* passed, [1-9][0-9]* failed$" "$bad/sim.log"; then
  echo "negative check: an altered score was not reported"
  status=1
else
  echo "negative check: the altered score was reported"
fi

exit $status
