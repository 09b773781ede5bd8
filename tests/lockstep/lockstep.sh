#!/bin/bash
# ============================================================================
# lockstep.sh : C1 and D0 RTL in lockstep on every bench run
# ============================================================================

set -u

usage() {
  echo "usage: lockstep.sh REFERENCE_JSON CANDIDATE_JSON WORK_DIR [FAULT_PATCH EXPECTED_PORT]" >&2
  echo "  LOCKSTEP_SIM holds the simulator command, which takes the files and the plusargs" >&2
  exit 1
}

if [ $# -ne 3 ] && [ $# -ne 5 ]; then
  usage
fi
reference_json=$1
candidate_json=$2
work_dir=${3%/}
fault_patch=${4:-}
expected_port=${5:-}
script_dir=$(cd "$(dirname "$0")" && pwd)
wrapper=$script_dir/dcmp_lockstep.sv
simulator=${LOCKSTEP_SIM:-}
run_limit=${LOCKSTEP_TIMEOUT:-1800}

[ -n "$simulator" ] || { echo "lockstep: LOCKSTEP_SIM is not set" >&2; exit 1; }
for file in "$reference_json" "$candidate_json" "$wrapper" $fault_patch; do
  [ -f "$file" ] || { echo "lockstep: $file is missing" >&2; exit 1; }
done

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

design_field() {
  python3 - "$1" "$2" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
field = sys.argv[2]
if field == "files":
    print("\n".join(design["files"]))
elif field == "bench":
    print("\n".join(design["bench"]["files"]))
elif field == "runs":
    print("\n".join(design["bench"]["plusargs"]))
elif field == "period":
    print(design["clocks"][0]["period_ns"])
EOF
}

reference_files=$(design_field "$reference_json" files) || { echo "lockstep: $reference_json cannot be read" >&2; exit 1; }
candidate_files=$(design_field "$candidate_json" files) || { echo "lockstep: $candidate_json cannot be read" >&2; exit 1; }
bench_files=$(design_field "$candidate_json" bench) || exit 1
period=$(design_field "$candidate_json" period) || exit 1
mapfile -t runs < <(design_field "$candidate_json" runs)
mapfile -t reference_runs < <(design_field "$reference_json" runs)

if [ ${#runs[@]} -eq 0 ]; then
  echo "lockstep: $candidate_json lists no bench run" >&2
  exit 1
fi
for run in "${reference_runs[@]}"; do
  printf '%s\n' "${runs[@]}" | grep -qxF -- "$run" \
    || { echo "lockstep: run '$run' of $reference_json is missing from $candidate_json" >&2; exit 1; }
done
for file in $reference_files $candidate_files $bench_files; do
  [ -f "$file" ] || { echo "lockstep: $file is missing" >&2; exit 1; }
done

# ----------------------------------------------------------------------------
# Renamed copies
# ----------------------------------------------------------------------------

# Every module and package that a copy declares takes the copy's prefix, in
# the declarations and in every use. Cells and the SRAM model are declared
# elsewhere, so both copies share them.
rename_copy() {
  local prefix=$1 folder=$2
  shift 2
  rm -rf "$folder"
  mkdir -p "$folder"
  python3 - "$prefix" "$folder" "$@" <<'EOF' || return 1
import os, re, sys
prefix, folder, files = sys.argv[1], sys.argv[2], sys.argv[3:]
texts = {name: open(name).read() for name in files}
declared = set()
for text in texts.values():
    declared.update(re.findall(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", text, re.M))
if "dcmp" not in declared:
    sys.exit("lockstep: no module dcmp among " + " ".join(files))
pattern = re.compile(r"(?<![\w$`])(" + "|".join(sorted(declared, key=len, reverse=True)) + r")(?![\w$])")
for name, text in texts.items():
    with open(os.path.join(folder, os.path.basename(name)), "w") as out:
        out.write(pattern.sub(lambda match: prefix + match.group(1), text))
print(" ".join(sorted(declared)))
EOF
}

reference_copy=$work_dir/c1
candidate_copy=$work_dir/d0
candidate_source=$candidate_files

# The fault goes into a copy of the candidate, laid out as rtl/ for the patch
if [ -n "$fault_patch" ]; then
  fault_source=$work_dir/fault_source
  rm -rf "$fault_source"
  mkdir -p "$fault_source/rtl"
  cp $candidate_files "$fault_source/rtl/"
  patch -s -p1 -d "$fault_source" < "$fault_patch" > "$work_dir/patch.log" 2>&1 \
    || { cat "$work_dir/patch.log"; echo "lockstep: $fault_patch does not apply" >&2; exit 1; }
  candidate_source=$(for file in $candidate_files; do echo "$fault_source/rtl/$(basename "$file")"; done)
  candidate_copy=$work_dir/d0_fault
fi

names=$(rename_copy c1_ "$reference_copy" $reference_files) || { echo "lockstep: copy of the reference failed" >&2; exit 1; }
echo "lockstep: reference renamed with c1_: $names"
names=$(rename_copy d0_ "$candidate_copy" $candidate_source) || { echo "lockstep: copy of the candidate failed" >&2; exit 1; }
echo "lockstep: candidate renamed with d0_: $names"
sources="$(for file in $reference_files; do echo "$reference_copy/$(basename "$file")"; done)
$(for file in $candidate_source; do echo "$candidate_copy/$(basename "$file")"; done)"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

start=$(date +%s)
passed=0
failed=0
bench_failed=0
errors=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$work_dir/logs/$name.log
  mkdir -p "$work_dir/logs"
  run_start=$(date +%s)
  timeout "$run_limit" $simulator $sources "$wrapper" $bench_files $run +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - run_start ))
  first=$(grep -m 1 'LOCKSTEP \(DIFFERENCE\|UNKNOWN\)' "$log" | sed 's/.*\(LOCKSTEP .*\)/\1/')
  last=$(grep -v '^\s*$' "$log" | tail -n 1)

  if [ -n "$first" ]; then
    failed=$((failed + 1))
    echo "lockstep $name: FAIL $first ($seconds s)"
    if [ -n "$expected_port" ]; then
      break
    fi
  elif [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log" && echo "$last" | grep -q '^LOCKSTEP PASS '; then
    passed=$((passed + 1))
    echo "lockstep $name: $last, bench passed ($seconds s)"
  elif grep -q '^BENCH FAIL' "$log"; then
    bench_failed=$((bench_failed + 1))
    echo "lockstep $name: FAIL without a difference, $(grep -m 1 '^BENCH FAIL' "$log")"
  else
    errors=$((errors + 1))
    [ $status -eq 124 ] && last="timed out after $run_limit s"
    echo "lockstep $name: ERROR no verdict (exit $status): $last, see $log"
  fi
done
echo "lockstep: $((passed + failed + bench_failed + errors)) of ${#runs[@]} runs made, $passed passed, $failed differ," \
  "$bench_failed fail the bench alone, $errors without a verdict, $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ -n "$fault_patch" ]; then
  if [ $errors -eq 0 ] && [ $bench_failed -eq 0 ] && [ $failed -eq 1 ] && echo "$first" | grep -q " port=$expected_port "; then
    echo "lockstep: fault $(basename "$fault_patch") caught, first difference at $expected_port"
    exit 0
  fi
  echo "lockstep: fault $(basename "$fault_patch") not caught at $expected_port" >&2
  exit 1
fi
[ $passed -eq ${#runs[@]} ] && [ $failed -eq 0 ] && [ $bench_failed -eq 0 ] && [ $errors -eq 0 ]
