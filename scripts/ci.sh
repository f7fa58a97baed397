#!/bin/bash
# Landing checks; each step's log is in build/ci/
set -u
mkdir -p build/ci
rm -f build/ci/*.result
passed=0
failed=0
failures=""

# A step writes its verdict and time to build/ci/NAME.result, and report
# counts it, so that steps can also run side by side.
run() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > build/ci/$name.log 2>&1; then
    echo "passed $((SECONDS - start))" > build/ci/$name.result
  else
    echo "FAILED $((SECONDS - start))" > build/ci/$name.result
  fi
}

report() {
  local name=$1
  local verdict seconds
  read -r verdict seconds < build/ci/$name.result
  echo "ci: $name $verdict in $seconds s"
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -25 build/ci/$name.log
  fi
}

step() {
  run "$@"
  report "$1"
}

# A partial sign-off run passes only on SIGNOFF PARTIAL, which means that
# nothing it ran failed.
signoff_run() {
  local name=$1
  shift
  run "$name" bash -c "signoff run $* | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PARTIAL'"
}

# The partition through placement, its checks and equivalence, and the early
# sign-off of both levels, one after the other
flow_checks() {
  run partition-flow make ci-flow
  run floorplan-check-refuses make test-floorplan-check
  run scan-and-reset-checks make scan-shift-osp_chan test-scan-shift test-scan-shift-spares test-reset-check reset-check-rtl \
    test-snapshot-reset \
    CHECK_NETLIST_osp_chan=build/osp_chan/6_scan_stitch.v
  run partition-equivalence make equivalence-osp_chan LATER_NETLIST_osp_chan=build/osp_chan/6_scan_stitch.v
  signoff_run partition-early signoff/osp_chan_900.toml --early build/osp_chan/6_scan_stitch.def \
    --out build/ci/early_partition
  run top-synthesis make synth-moshi_osp PARTITION_LIB=
  signoff_run top-early signoff/moshi_osp_900.toml --early build/moshi_osp/1_synth.v --out build/ci/early_top
}

# Coverage joins the function checks from RTL freeze on. The function checks
# of both levels and the flow checks run side by side, on 5, 6 and 4 threads.
signoff_run top-function signoff/moshi_osp_900.toml --only lock,design,bench,coverage,mutants -j 5 \
  --out build/ci/signoff_top &
signoff_run partition-function signoff/osp_chan_900.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out build/ci/signoff_partition &
flow_checks &
wait
for name in top-function partition-function partition-flow floorplan-check-refuses scan-and-reset-checks \
    partition-equivalence partition-early top-synthesis top-early; do
  report $name
done

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
