#!/bin/bash
# Bench osp_reuse_tb on the RTL and on a fault copy from each reuse_*.patch here
# Usage: tests/cases/reuse_faults.sh SCRATCH_FOLDER (exit 0 when the RTL passes both runs
# and every fault copy fails the run that its patch names)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
scratch=${1:?usage: $0 SCRATCH_FOLDER}
VERILATOR=${VERILATOR:-verilator}
JOBS=${JOBS:-4}
runs="record_pool verify_wait"
bench_files="tb/osp_ref_pkg.sv tb/osp_ftl.sv tb/osp_bufmgr.sv tb/osp_fic.sv tb/osp_reuse_tb.sv"
period=$(python3 -c "import json; print(json.load(open('$root/design.json'))['clocks'][0]['period_ns'])")
files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")

mkdir -p "$scratch"
scratch=$(cd "$scratch" && pwd)

# $1: name of the copy, $2: patch or empty. Builds the copy and runs every run in it.
build_copy() {
  local copy="$scratch/$1"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$root/tb" "$copy/"
  if [ -n "$2" ] && ! patch -s -d "$copy" -p1 < "$2"; then
    echo "$1: the patch does not apply"
    return 1
  fi
  if ! (cd "$copy" && $VERILATOR --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
          -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module osp_reuse_tb -o bench -j "$JOBS" \
          --output-groups "$JOBS" -Irtl $files $bench_files) > "$copy/build.log" 2>&1; then
    echo "$1: the build failed, see $copy/build.log"
    return 1
  fi
}

# $1: name of the copy, $2: run. Prints the verdict and returns 0 on BENCH PASS.
run_copy() {
  local copy="$scratch/$1"
  (cd "$copy" && timeout 300 obj_dir/bench +test="$2" +period_ns="$period") > "$copy/$2.log" 2>&1
  if grep -q "^BENCH PASS" "$copy/$2.log" && ! grep -q "BENCH FAIL" "$copy/$2.log"; then
    echo "$1 $2: BENCH PASS"
    return 0
  fi
  echo "$1 $2: BENCH FAIL"
  grep "BENCH FAIL" "$copy/$2.log" | head -4 | sed 's/^/    /'
  return 1
}

# control: the sources as they are
build_copy unchanged "" || exit 1
for run in $runs; do
  if ! run_copy unchanged "$run"; then
    echo "FAIL: the unchanged sources do not pass run $run"
    exit 1
  fi
done

# The first line of each patch after its header names the run that must
# fail, as "expected run: NAME".
status=0
for patch in "$root"/tests/cases/reuse_*.patch; do
  name=$(basename "$patch" .patch)
  expected=$(sed -n 's/^expected run: //p' "$patch")
  if [ -z "$expected" ]; then
    echo "FAIL: $name names no expected run"
    status=1
    continue
  fi
  if ! build_copy "$name" "$patch"; then
    status=1
    continue
  fi
  for run in $runs; do
    if run_copy "$name" "$run" && [ "$run" = "$expected" ]; then
      echo "FAIL: $name passes run $run"
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "PASS: every fault copy fails its run"
fi
exit $status
