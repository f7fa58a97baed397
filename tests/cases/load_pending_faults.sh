#!/bin/bash
# Bench run load_pending on the RTL and on a fault copy from each load_pending_*.patch here
# Usage: tests/cases/load_pending_faults.sh SCRATCH_FOLDER (exit 0 when only the fault copies fail)
# SOURCE_ROOT may name another folder whose rtl/ and tb/ are run in place of the project's;
# design.json of the project gives the file list and the clock.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=${SOURCE_ROOT:-$root}
scratch=${1:?usage: $0 SCRATCH_FOLDER}
VERILATOR=${VERILATOR:-verilator}
JOBS=${JOBS:-4}
run_args="+test=load_pending"
period=$(python3 -c "import json; print(json.load(open('$root/design.json'))['clocks'][0]['period_ns'])")
files=$(python3 -c "import json; d = json.load(open('$root/design.json')); print(' '.join(d['files'] + d['bench']['files']))")

mkdir -p "$scratch"
scratch=$(cd "$scratch" && pwd)

# $1: name of the copy, $2: patch or empty. Prints the run's verdict line.
run_copy() {
  local copy="$scratch/$1"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$source_root/rtl" "$source_root/tb" "$root/design.json" "$copy/"
  if [ -n "$2" ] && ! patch -s -d "$copy" -p1 < "$2"; then
    echo "$1: the patch does not apply"
    return 2
  fi
  if ! (cd "$copy" && $VERILATOR --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
          -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module osp_tb -o bench -j "$JOBS" \
          --output-groups "$JOBS" -Irtl $files) > "$copy/build.log" 2>&1; then
    echo "$1: the build failed, see $copy/build.log"
    return 2
  fi
  (cd "$copy" && obj_dir/bench +verilator+seed+1 $run_args +period_ns="$period") > "$copy/run.log" 2>&1
  if grep -q "^BENCH PASS" "$copy/run.log" && ! grep -q "BENCH FAIL" "$copy/run.log"; then
    echo "$1: BENCH PASS"
    return 0
  fi
  echo "$1: BENCH FAIL"
  return 1
}

# Which checks fired: the first line of each kind of message, with numbers and words of hex
# digits left out of the comparison. The bench prints at most 30 errors.
first_of_each() {
  awk '{ key = $0; sub(/^BENCH FAIL: cycle [0-9]+: /, "", key); gsub(/[0-9a-f]{8}|[0-9.]+/, "#", key)
         if (!(key in seen)) { seen[key] = 1; print "    " $0 } }'
}

report_checks() {
  local log="$scratch/$1/run.log"
  echo "  port monitor (load pending): $(grep -c "BENCH FAIL: .*load pending:" "$log") lines"
  grep "BENCH FAIL: .*load pending:" "$log" | first_of_each
  echo "  run checks (load_pending): $(grep -c "BENCH FAIL: .*load_pending:" "$log") lines"
  grep "BENCH FAIL: .*load_pending:" "$log" | first_of_each
  echo "  other bench checks: $(grep "BENCH FAIL: " "$log" | grep -vc "load pending:\|load_pending:") lines"
  grep "BENCH FAIL: " "$log" | grep -v "load pending:\|load_pending:" | first_of_each
  grep "^CHECK load_pending" "$log" | sed 's/^/  /'
}

# control: the sources as they are
run_copy unchanged ""
if [ $? -ne 0 ]; then
  echo "FAIL: the unchanged sources do not pass the run, see $scratch/unchanged/run.log"
  exit 1
fi
grep "^CHECK load_pending" "$scratch/unchanged/run.log" | sed 's/^/  /'

status=0
for patch in "$root"/tests/cases/load_pending_*.patch; do
  name=$(basename "$patch" .patch)
  run_copy "$name" "$patch"
  case $? in
    0) echo "FAIL: $name passes the run"
       status=1 ;;
    1) report_checks "$name" ;;
    *) status=1 ;;
  esac
done

if [ $status -eq 0 ]; then
  echo "PASS: every fault copy fails the run"
fi
exit $status
