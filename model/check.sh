#!/bin/bash
# Build and run one model check: check.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or text that must appear in the error that ends the run.
set -u

name=$1
model=$2
expect=$3
shift 3
out=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
seconds=${MODEL_SECONDS:-300}
here=$(dirname "$0")

mkdir -p "$out"
source_file=$here/$model.m
work=$out/$name

# constants of this check
cp "$source_file" "$work.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i -E "s/^  $constant: [^;]+;/  $constant: $value;/" "$work.m"
  if ! grep -q -E "^  $constant: $value;" "$work.m"; then
    echo "$name: no constant $constant in $source_file" >&2
    exit 2
  fi
done

# a finished message model has a rule that keeps it finished, so a state with
# nothing to fire is a hang; the cycle model idles in place, so a hang stutters
if [ "$model" = msg ]; then
  deadlock=stuck
else
  deadlock=stuttering
fi

rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" --pack-state off \
  --output "$work.c" "$work.m" || exit 2
cc -O2 -mcx16 -o "$work" "$work.c" -lpthread || exit 2

start=$(date +%s)
timeout "$seconds" "$work" > "$work.log" 2>&1
code=$?
elapsed=$(( $(date +%s) - start ))

states=$(grep -a -E '^\s+[0-9]+ states' "$work.log" | tail -1 | awk '{print $1}')
error=$(grep -a -A3 'error trace for the error:' "$work.log" |
        grep -a -v -E '^--$|error trace for the error:|^\s*$' | head -1 | sed -E 's/^\s+//')
error=$(echo "$error" | sed -E 's/^Assertion failed: [^ ]+: //')
if grep -a -q -E 'liveness property .* violated' "$work.log"; then
  error=$(grep -a -o -E 'liveness property .* violated' "$work.log" | head -1)
fi

if [ $code -eq 124 ]; then
  verdict="timeout after ${seconds} s"
elif [ $code -eq 0 ] && grep -a -q 'No error found' "$work.log"; then
  verdict=pass
elif [ $code -eq 1 ] && [ -n "$error" ]; then
  verdict="fail: $error"
  python3 "$here/trace.py" "$work.log" "$work.m" > "$work.trace" 2>/dev/null
else
  verdict="error: exit $code"
fi

if [ "$expect" = pass ]; then
  [ "$verdict" = pass ] && ok=yes || ok=no
else
  case "$verdict" in
    "fail: "*"$expect"*) ok=yes ;;
    *) ok=no ;;
  esac
fi

printf '%-28s %-7s %10s %6s s  %s\n' "$name" "$ok" "${states:-?}" "$elapsed" "$verdict"
[ $ok = yes ]
