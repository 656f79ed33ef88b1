#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

mode="${1:-verilator}"
shift || true
out="${TB_OUT:-build/tb}"
mkdir -p "$out/logs"

# RUNS
# Each argument is one run's plusargs; with none, the bench entries of design.json.
# TB_DESIGN_JSON names another description, such as release 1.2's, whose runs carry its own plusargs.
design_json="${TB_DESIGN_JSON:-design.json}"
if [ ! -f "$design_json" ]; then
  echo "tb/run.sh: no design description at $design_json" >&2
  exit 1
fi
runs=()
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design_json")
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "tb/run.sh: no runs found in $design_json" >&2
  exit 1
fi

# FILE LIST
# TB_DESIGN_FILES replaces the RTL with other design files, such as a netlist.
# TB_RTL names another RTL folder, such as a patched copy, relative to the repository like the other paths here.
if [ -n "${TB_DESIGN_FILES:-}" ]; then
  read -r -d "" -a design <<< "$TB_DESIGN_FILES"
else
  rtl="${TB_RTL:-rtl}"
  rtl="${rtl%/}"
  if [ ! -f "$rtl/lkt_pkg.sv" ] || [ ! -d "$rtl/models" ]; then
    echo "tb/run.sh: no RTL in $rtl (lkt_pkg.sv and models/ are needed)" >&2
    exit 1
  fi
  design=("$rtl/lkt_pkg.sv")
  for file in "$rtl"/*.sv; do
    [ "$file" = "$rtl/lkt_pkg.sv" ] || design+=("$file")
  done
  design+=("$rtl"/models/*.sv)

  # Kit cells that the RTL instantiates (the clock gate) take the kit's models, from the release copy of the
  # platform that make platform writes.
  # The status is taken before mapfile, which would hide a failed search.
  models=$(python3 -c 'import sys; sys.path.insert(0, "flow"); import simulation; print("\n".join(simulation.rtl_cell_models(sys.argv[1], sys.argv[3:], sys.argv[2])))' \
    "${TB_PLATFORM:-build/platform/asap7}" "$out" "$rtl"/*.sv) || { echo "tb/run.sh: no kit cell models" >&2; exit 1; }
  if [ -n "$models" ]; then
    mapfile -t model_files <<< "$models"
    design=("${model_files[@]}" "${design[@]}")
  fi
fi
files=("${design[@]}" tb/*.sv)

# DEFINES
# The description's defines and its bench's, such as the lane count of the two-chain part, go ahead of the
# files as +define+ lines, which both simulators read from the file list.
defines=$(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
words = []
for table in (design, design.get("bench") or {}):
    entries = table.get("defines") or []
    if isinstance(entries, dict):
        entries = [f"{name}={value}" for name, value in entries.items()]
    words += [word for word in entries if word not in words]
print("\n".join("+define+" + word for word in words))' "$design_json") || {
  echo "tb/run.sh: the defines of $design_json cannot be read" >&2
  exit 1
}
{
  [ -z "$defines" ] || printf '%s\n' "$defines"
  printf '%s\n' "${files[@]}"
} > "$out/files.f"

# BUILD
case "$mode" in
  verilator)
    echo "building the bench with Verilator (${#files[@]} files)"
    if ! verilator --binary --timing -Wno-fatal --top-module lorikeet_cca_tb -Mdir "$out/verilator" \
        -j "${TB_JOBS:-4}" -f "$out/files.f" > "$out/logs/build.log" 2>&1; then
      grep -m 20 '%Error' "$out/logs/build.log"
      echo "tb/run.sh: the Verilator build failed, see $out/logs/build.log" >&2
      exit 1
    fi
    ;;
  sim)
    # The four-state simulator is started through the project's tool hook.
    simulate="${TB_SIMULATOR:-tools/bench_sim}"
    if [ ! -x "$simulate" ]; then
      echo "tb/run.sh: no simulator hook at $simulate" >&2
      exit 1
    fi
    ;;
  *)
    echo "tb/run.sh: unknown mode $mode (verilator or sim)" >&2
    exit 1
    ;;
esac

# RUN
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,._-]/_/g')
  log="$out/logs/$mode-$name.log"
  read -r -a plusargs <<< "$run"
  start=$(date +%s.%N)
  if [ "$mode" = verilator ]; then
    "$out/verilator/Vlorikeet_cca_tb" "${plusargs[@]}" +period_ns=0.69444 > "$log" 2>&1
    status=$?
  else
    # Verilator's random start becomes the hook's own option.
    seed=1
    extra=()
    kept=()
    for arg in "${plusargs[@]}"; do
      case "$arg" in
        +seed=*) seed="${arg#+seed=}"; kept+=("$arg") ;;
        +verilator+rand+reset+2) extra+=(--random-start) ;;
        +verilator+*) ;;
        *) kept+=("$arg") ;;
      esac
    done
    "$simulate" "$out/files.f" lorikeet_cca_tb "$seed" "${extra[@]}" "${kept[@]}" +period_ns=0.69444 > "$log" 2>&1
    status=$?
  fi
  seconds=$(awk -v start="$start" -v stop="$(date +%s.%N)" 'BEGIN { print stop - start }')

  # A run passes on exit 0 with BENCH PASS as its last line of its own; Verilator's
  # closing report lines start with "- ".
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    verdict=pass
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-44s %7.2f s  %s\n' "$name" "$seconds" "$verdict"
  grep -e '^FIGURE' -e 'BENCH FAIL' "$log" | head -n 5 | sed 's/^/    /'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
