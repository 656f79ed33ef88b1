#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

seed=${1:-1}
mode=${2:-verilator}
out=build/fft
reference=${FFT_REF:-model/lorikeet/fft.py}
mkdir -p "$out"

if [[ "$mode" != verilator && "$mode" != sim ]]; then
  echo "FAIL: unknown mode $mode (verilator or sim)" >&2
  exit 1
fi

if [[ ! -f "$reference" ]]; then
  echo "FAIL: reference $reference not found" >&2
  exit 1
fi

# STIMULUS AND EXPECTED BINS
python3 - "$seed" "$reference" "$out" <<'EOF'
import importlib.util
import json
import math
import random
import sys

import numpy as np

seed, reference, out = int(sys.argv[1]), sys.argv[2], sys.argv[3]
spec = importlib.util.spec_from_file_location("reference", reference)
model = importlib.util.module_from_spec(spec)
spec.loader.exec_module(model)

DUMMY = 1 << 18
BAD = 1 << 17
rng = random.Random(seed)
stream = []
frames = []


def idle(count):
    stream.extend([(0, 0, 0, 0, 0)] * count)


def frame(number, parity, re, im, gaps=0.0, bad=(), length=1024, dummy=False):
    tag = (DUMMY if dummy else 0) | (parity << 16) | number
    for n in range(length):
        while rng.random() < gaps:
            idle(1)
        stream.append((1, int(n == 0), tag | (BAD if n in bad else 0), re[n] & 0xFFFF, im[n] & 0xFFFF))
    if not dummy:
        frames.append({"tag": tag, "bad": bool(bad), "re": re, "im": im, "last": len(stream) - 1,
                       "numpy": max(map(abs, re + im)) < 16384})


def uniform(limit):
    return [rng.randint(-limit, limit - 1) for _ in range(1024)]


def tones():
    re, im = [], []
    for n in range(1024):
        z = 9000 * np.exp(2j * math.pi * 37 * n / 1024) + 7000 * np.exp(-2j * math.pi * 300.5 * n / 1024)
        re.append(int(round(z.real)))
        im.append(int(round(z.imag)))
    return re, im


def extremes():
    return [rng.choice((-32768, 32767)) for _ in range(1024)]


zeros = [0] * 1024
idle(8)
frame(1, 0, uniform(16384), uniform(16384))
frame(2, 1, *tones())
frame(3, 0, uniform(32768), uniform(32768), gaps=0.3)
frame(4, 1, extremes(), extremes())
frame(5, 0, [-32768] * 1024, [-32768] * 1024)
frame(6, 1, uniform(16384), uniform(16384), gaps=0.2, bad=range(700, 1024))
frame(7, 0, uniform(32768), uniform(32768), bad={1023})
idle(512)
frame(0, 0, zeros, zeros, length=512, dummy=True)
frame(8, 1, [32767 if n == 5 else 0 for n in range(1024)], zeros)
frame(9, 0, uniform(32768), uniform(32768), gaps=0.1, bad={300})
frame(10, 1, uniform(16384), uniform(16384), gaps=0.6)
idle(512)
frame(0, 0, zeros, zeros, dummy=True)
idle(40)

# Reference bins. Below half scale no twiddle saturates, so the reference
# must then be within a few LSB of numpy.
worst = 0.0
for item in frames:
    item["out_re"], item["out_im"] = model.fft_frame(item["re"], item["im"])
    if item["numpy"]:
        spectrum = np.fft.fft(np.array(item["re"]) + 1j * np.array(item["im"])) / 1024
        rev = [int(f"{q:010b}"[::-1], 2) for q in range(1024)]
        ours = np.array(item["out_re"]) + 1j * np.array(item["out_im"])
        error = np.max(np.maximum(abs(ours.real - spectrum[rev].real), abs(ours.imag - spectrum[rev].imag)))
        worst = max(worst, error)
print(f"reference against numpy FFT/1024: worst error {worst:.2f} LSB")
if worst > 5.0:
    sys.exit("FAIL: reference is more than 5 LSB from numpy")

with open(f"{out}/stimulus.hex", "w") as handle:
    for valid, start, tag, re, im in stream:
        handle.write(f"{(valid << 52) | (start << 51) | (tag << 32) | (im << 16) | re:014x}\n")
with open(f"{out}/expected.json", "w") as handle:
    json.dump({"cycles": len(stream), "inputs": sum(s[0] for s in stream), "frames": frames}, handle)
EOF

cycles=$(python3 -c "import json; print(json.load(open('$out/expected.json'))['cycles'])")

# BUILD AND RUN
files=(rtl/lkt_pkg.sv rtl/models/*.sv rtl/sram_sp_256x64.sv rtl/sram_tp.sv rtl/fft*.sv tests/unit/fft_tb.sv)
printf '%s\n' "${files[@]}" > "$out/files.f"

# Usage: run_bench TOP NAME PLUSARGS...; NAME prefixes the bench's build folder and logs, and the bench writes
# $out/NAME_outputs.log (outputs.log for an empty NAME).
run_bench() {
  local top=$1 name=$2
  shift 2
  local prefix=${name:+${name}_}
  rm -f "$out/${prefix}outputs.log"
  case "$mode" in
    verilator)
      verilator --binary --timing -j 4 \
        --top-module "$top" --Mdir "$out/${prefix}obj" -o "$top" "${files[@]}" \
        > "$out/${prefix}build.log" 2>&1 || { tail -30 "$out/${prefix}build.log"; echo "FAIL: build" >&2; exit 1; }
      "$out/${prefix}obj/$top" "$@" > "$out/${prefix}sim.log" 2>&1 \
        || { tail -30 "$out/${prefix}sim.log"; echo "FAIL: simulation" >&2; exit 1; }
      ;;
    sim)
      # The four-state simulator is started through the project's tool hook.
      local simulate="${FFT_SIMULATOR:-tools/bench_sim}"
      if [[ ! -x "$simulate" ]]; then
        echo "FAIL: no simulator hook at $simulate" >&2
        exit 1
      fi
      "$simulate" "$out/files.f" "$top" "$seed" "$@" > "$out/${prefix}sim.log" 2>&1 \
        || { tail -30 "$out/${prefix}sim.log"; echo "FAIL: simulation" >&2; exit 1; }
      ;;
  esac
  if [[ ! -f "$out/${prefix}outputs.log" ]]; then
    echo "FAIL: the ${name:-fft} simulation wrote no output log" >&2
    exit 1
  fi
}

run_bench fft_tb "" +cycles="$cycles" +stimulus="$out/stimulus.hex" +log="$out/outputs.log"

# CHECK
python3 - "$out" <<'EOF'
import json
import sys

out = sys.argv[1]
DUMMY = 1 << 18
BAD = 1 << 17
expected = json.load(open(f"{out}/expected.json"))
frames = {item["tag"]: item for item in expected["frames"]}
seen = {tag: 0 for tag in frames}
errors = []
latency = []
dummies = 0
lines = open(f"{out}/outputs.log").read().split("\n")[:-1]


def signed(text):
    value = int(text, 16)
    return value - 65536 if value >= 32768 else value


for line in lines:
    fields = line.split()
    if len(fields) != 6:
        sys.exit(f"FAIL: unparsed output line {line!r}")
    if any(c in "xXzZ" for c in "".join(fields[:4])):
        sys.exit(f"FAIL: unknown control bits in output line {line!r}")
    cycle, q, tag, start = int(fields[0]), int(fields[1]), int(fields[2], 16), int(fields[3])
    # Dummy outputs may carry unknown data, such as the unwritten banks after a reset.
    if tag & DUMMY:
        dummies += 1
        if start:
            errors.append(f"cycle {cycle}: out_start on a dummy output")
        continue
    if any(c in "xXzZ" for c in fields[4] + fields[5]):
        errors.append(f"cycle {cycle}: frame {tag & 0xFFFF} q {q} unknown data")
        continue
    re, im = signed(fields[4]), signed(fields[5])
    item = frames.get(tag & ~BAD)
    if item is None:
        errors.append(f"cycle {cycle}: tag {tag:05x} belongs to no frame")
        continue
    position = seen[tag & ~BAD]
    seen[tag & ~BAD] += 1
    if q != position:
        errors.append(f"cycle {cycle}: frame {tag & 0xFFFF} out_q {q}, expected {position}")
    if bool(tag & BAD) != item["bad"]:
        errors.append(f"cycle {cycle}: frame {tag & 0xFFFF} q {q} bad bit {bool(tag & BAD)}")
    if start != (q == 0):
        errors.append(f"cycle {cycle}: frame {tag & 0xFFFF} q {q} out_start {start}")
    if q < 1024 and (re, im) != (item["out_re"][q], item["out_im"][q]):
        errors.append(f"cycle {cycle}: frame {tag & 0xFFFF} q {q} got ({re}, {im}), "
                      f"expected ({item['out_re'][q]}, {item['out_im'][q]})")
    if q == 0:
        latency.append(cycle - item["last"])

for tag, count in seen.items():
    if count != 1024:
        errors.append(f"frame {tag & 0xFFFF}: {count} outputs")
# One output leaves for every input, so all but the real bins are dummy.
if len(lines) != expected["inputs"]:
    errors.append(f"{len(lines)} outputs for {expected['inputs']} inputs")
if dummies != expected["inputs"] - 1024 * len(frames):
    errors.append(f"{dummies} dummy outputs, expected {expected['inputs'] - 1024 * len(frames)}")

for message in errors[:20]:
    print(message)
print(f"{len(frames)} frames, {len(lines)} outputs ({dummies} dummy), {len(errors)} errors")
if latency:
    print(f"last sample to out_q = 0: {min(latency)} to {max(latency)} cycles")
if errors:
    sys.exit("FAIL")
print("PASS")
EOF

# TWIDDLE UNITS
# Every position with extreme and random samples, against the reference's
# twiddles of each stage.
python3 - "$seed" "$out" <<'EOF'
import random
import sys

seed, out = int(sys.argv[1]), sys.argv[2]
rng = random.Random(seed)
extremes = (-32768, -32767, -16384, -1, 0, 1, 16383, 32766, 32767)
lines = []
for q in range(1024):
    for n in range(40):
        if n < 16:
            re, im = rng.choice(extremes), rng.choice(extremes)
        else:
            re, im = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
        lines.append((q, re, im))
rng.shuffle(lines)
with open(f"{out}/twiddle_stimulus.hex", "w") as handle:
    for q, re, im in lines:
        handle.write(f"{(q << 32) | ((im & 0xFFFF) << 16) | (re & 0xFFFF):011x}\n")
EOF

twiddle_cycles=$(wc -l < "$out/twiddle_stimulus.hex")
run_bench fft_twiddle_tb twiddle +cycles="$twiddle_cycles" +stimulus="$out/twiddle_stimulus.hex" \
  +log="$out/twiddle_outputs.log"

python3 - "$reference" "$out" <<'EOF'
import importlib.util
import sys

import numpy as np

reference, out = sys.argv[1], sys.argv[2]
spec = importlib.util.spec_from_file_location("reference", reference)
model = importlib.util.module_from_spec(spec)
spec.loader.exec_module(model)


def signed(value):
    return value - 65536 if value >= 32768 else value


stimulus = []
for line in open(f"{out}/twiddle_stimulus.hex").read().split():
    word = int(line, 16)
    stimulus.append((word >> 32, signed(word & 0xFFFF), signed((word >> 16) & 0xFFFF)))
logged = {}
for line in open(f"{out}/twiddle_outputs.log").read().split("\n")[:-1]:
    fields = line.split()
    if len(fields) != 7:
        sys.exit(f"FAIL: unparsed twiddle output line {line!r}")
    logged[int(fields[0])] = fields[1:]

# The reference applies a stage's twiddles to whole frames, so the samples
# are laid out as frames, one row for each visit of a position.
rows = len(stimulus) // 1024
grid_re = np.zeros((rows, 1024), dtype=np.int64)
grid_im = np.zeros((rows, 1024), dtype=np.int64)
place = []
visits = [0] * 1024
for q, re, im in stimulus:
    grid_re[visits[q], q] = re
    grid_im[visits[q], q] = im
    place.append((visits[q], q))
    visits[q] += 1
if set(visits) != {rows}:
    sys.exit("FAIL: the stimulus does not visit every position equally")

# Log column and the cycles from a sample to its logged result
units = {2: (0, 1), 3: (1, 1), 4: (2, 3), 6: (3, 1), 7: (4, 1), 8: (5, 3)}
errors = []
checked = 0
for stage, (column, delay) in units.items():
    expected_re, expected_im = model.TWIDDLES[stage - 1].apply(grid_re, grid_im)
    for cycle, (row, q) in enumerate(place):
        word = logged.get(cycle + delay, [""] * 6)[column]
        if len(word) != 8 or any(c not in "0123456789abcdef" for c in word):
            errors.append(f"stage {stage} cycle {cycle}: output {word!r}")
            continue
        value = int(word, 16)
        got = (signed(value & 0xFFFF), signed(value >> 16))
        want = (int(expected_re[row, q]), int(expected_im[row, q]))
        checked += 1
        if got != want:
            errors.append(f"stage {stage} q {q} in {stimulus[cycle][1:]}: got {got}, expected {want}")

for message in errors[:20]:
    print(message)
print(f"twiddle units: {checked} products, {len(errors)} errors")
if errors or checked != 6 * len(stimulus):
    sys.exit("FAIL")
print("PASS")
EOF
