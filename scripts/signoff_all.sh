#!/bin/bash
# Sign-off of every level from the committed files, then the project's own checks.
# Each step's log is in build/signoff_all/; every step runs even after a failure.
set -u
mkdir -p build/signoff_all
passed=0
failed=0
failures=""
jobs=${SIGNOFF_JOBS:-4}
flags=${SIGNOFF_FLAGS:-}

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > build/signoff_all/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "signoff: $name FAILED in $((SECONDS - start)) s"
    tail -15 build/signoff_all/$name.log
  fi
}

# A level is signed off only on SIGNOFF PASS; OPEN means its misses are all
# in signoff/pending, which still counts as a failure here.
# SIGNOFF_FLAGS_LEVEL adds flags for one level, such as --record.
level() {
  local name=$1
  local extra=SIGNOFF_FLAGS_$name
  step "$name" bash -c "signoff run signoff/$name.toml -j $jobs $flags ${!extra:-} | tail -40 | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PASS'"
}

# Layout of both levels, ECO stages included
step build make final-osp_chan views-osp_chan final-moshi_osp

# One whole run at a time: the partition first, since the top's levels
# check reads its verdict
level osp_chan_900
level moshi_osp_900

# Project checks
step equivalence-osp_chan make equivalence-osp_chan LATER_NETLIST_osp_chan=build/osp_chan/final.v
step equivalence-moshi_osp make equivalence-moshi_osp LATER_NETLIST_moshi_osp=build/moshi_osp/final.v
step vt-report python3 scripts/vt_report.py build/osp_chan/final.v build/osp_chan/final.gds \
  build/moshi_osp/final.v build/moshi_osp/final.gds
step targets-osp_chan make check-osp_chan
step targets-moshi_osp make check-moshi_osp
step scan-shift-osp_chan make scan-shift-osp_chan
step scan-shift-moshi_osp make scan-shift-moshi_osp
step reset-check-rtl make reset-check-rtl
step reset-check-osp_chan make reset-check-osp_chan
step reset-check-moshi_osp make reset-check-moshi_osp
step snapshot-reset make test-snapshot-reset
step flat-timing make flat-timing TOP_OUT=build/signoff/moshi_osp_900 PARTITION_OUT=build/signoff/osp_chan_900

# Hand-off views from the judged databases, and their checks. SIGNOFF_RUNS
# names this run's levels in the manifest, such as "osp_chan=S22 moshi_osp=S23".
step handoff make handoff HANDOFF_RUNS="${SIGNOFF_RUNS:-}"
step check-handoff make check-handoff HANDOFF_RUNS="${SIGNOFF_RUNS:-}"

# Each project check refuses its bad input
step vt-report-refuses tests/cases/vt_report_slvt.sh
step scan-shift-refuses make test-scan-shift test-scan-shift-spares
step floorplan-check-refuses make test-floorplan-check
step reset-check-refuses make test-reset-check
step load-pending-check-refuses make test-load-pending-check
step reuse-bench-refuses make test-reuse-faults
step flat-timing-refuses make test-flat-timing TOP_OUT=build/signoff/moshi_osp_900 PARTITION_OUT=build/signoff/osp_chan_900
step handoff-pins-refuses make test-handoff-pins HANDOFF_RUNS="${SIGNOFF_RUNS:-}"
step handoff-timing-refuses make test-handoff-timing

echo "signoff: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
