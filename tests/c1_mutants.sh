#!/bin/bash
# ============================================================================
# c1_mutants.sh : C1 bench against each deliberate slot bug
# ============================================================================

set -u

if [ $# -lt 4 ]; then
  echo "c1_mutants: give the C1 source copy, a work folder, C1's design file and the patches" >&2
  exit 1
fi
source_dir=${1%/}
work_dir=${2%/}
design=$3
shift 3
make=${MAKE:-make}
runs=$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design") \
  || { echo "c1_mutants: $design cannot be read" >&2; exit 1; }

# Every run of the design file on one copy of the sources. Prints PASS, or
# FAIL with the run and its first failure, or ERROR where a run gave no
# verdict of the bench, such as a build failure or a crash.
run_bench() {
  local json=$1 folder=$2
  local status last log

  mkdir -p "$folder/sim"
  timeout 1200 "$make" --no-print-directory sim DESIGN_JSON="$json" SIM_DIR="$folder/sim" > "$folder/sim.log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    if [ "$(grep -c '^sim .*: BENCH PASS$' "$folder/sim.log")" -eq "$runs" ]; then
      echo "PASS"
    else
      echo "ERROR $(grep -c '^sim ' "$folder/sim.log") of $runs runs reported, see $folder/sim.log"
    fi
    return
  fi
  last=$(grep '^sim ' "$folder/sim.log" | tail -n 1 | sed 's/^sim \([^:]*\):.*/\1/')
  log=$folder/sim/$last.log
  if [ -n "$last" ] && [ -f "$log" ] && grep -q '^BENCH FAIL' "$log"; then
    echo "FAIL $last: $(grep -m 1 '^BENCH FAIL' "$log" | sed 's/^BENCH FAIL test=[^ ]* \(cycle=[0-9]*: \)\{0,1\}//')"
  elif [ $status -eq 124 ]; then
    echo "ERROR timed out, see $folder/sim.log"
  elif [ -n "$last" ]; then
    echo "ERROR run $last gave no verdict of the bench, see $log"
  else
    echo "ERROR no run started (exit $status), see $folder/sim.log"
  fi
}

# Unchanged copy first, since a mutant is killed only by a run that passes without it
start=$(date +%s)
mkdir -p "$work_dir"
result=$(run_bench "$design" "$work_dir/clean")
if [ "$result" != "PASS" ]; then
  echo "c1_mutants: the bench does not pass on C1 without a mutant: $result" >&2
  exit 1
fi
echo "c1_mutants: $runs runs pass on C1 without a mutant"

# Mutants
killed=0
total=0
errors=0
for patch in "$@"; do
  name=$(basename "$patch" .patch)
  folder=$work_dir/$name
  total=$((total + 1))

  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r "$source_dir/rtl" "$source_dir/tb" "$folder/"
  if ! patch -s -p1 -d "$folder" < "$patch" > "$folder/patch.log" 2>&1; then
    echo "c1_mutants: $name ERROR $patch does not apply"
    errors=$((errors + 1))
    continue
  fi
  sed "s#\"$source_dir/#\"$folder/#g" "$design" > "$folder/design.json"
  if grep -q "\"$source_dir/" "$folder/design.json" || ! grep -q "\"$folder/" "$folder/design.json"; then
    echo "c1_mutants: $name ERROR $folder/design.json does not name the mutant's copy"
    errors=$((errors + 1))
    continue
  fi

  result=$(run_bench "$folder/design.json" "$folder")
  case $result in
    FAIL*)
      killed=$((killed + 1))
      echo "c1_mutants: $name killed by ${result#FAIL }"
      ;;
    PASS)
      echo "c1_mutants: $name SURVIVED every run"
      ;;
    *)
      echo "c1_mutants: $name $result"
      errors=$((errors + 1))
      ;;
  esac
done

echo "c1_mutants: $errors errors, $(( $(date +%s) - start )) s"
echo "c1_mutants: $killed of $total killed"
[ $total -gt 0 ] && [ $killed -eq $total ] && [ $errors -eq 0 ]
