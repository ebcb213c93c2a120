#!/bin/sh
# ------------------------------------------------------------------
# run_model.sh: build and run one Murphi model copy
# ------------------------------------------------------------------
#
# run_model.sh SOURCE BUILD_DIR RUN EXPECT DEADLOCK [SETTING=VALUE ...]
#
# EXPECT is "pass", or the message that the copy must report. A copy
# with settings changes each named constant and stops if one is not
# found, so a renamed constant cannot pass unnoticed.

set -eu

source_file=$1
build_dir=$2
run=$3
expect=$4
deadlock=$5
shift 5

threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIMEOUT:-300}
rumur=${RUMUR:-rumur}
cc=${MODEL_CC:-cc}

mkdir -p "$build_dir"
model="$build_dir/$run.m"
log="$build_dir/$run.log"
cp "$source_file" "$model"

# constant overrides
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $name *: .*;" "$model"; then
    echo "FAIL $run: constant $name not found in $source_file"
    exit 1
  fi
  sed -i "s/^\(  $name *: *\)[^;]*;/\1$value;/" "$model"
done

# Several errors are collected when one message is expected, since the
# first error found may be a shorter one of the same fault.
errors=1
if [ "$expect" != pass ]; then
  errors=1000
fi

"$rumur" --quiet --threads "$threads" --deadlock-detection "$deadlock" \
  --max-errors "$errors" --output "$build_dir/$run.c" "$model"
"$cc" -O2 -mcx16 -o "$build_dir/$run" "$build_dir/$run.c" -lpthread

status=0
timeout "$time_limit" "$build_dir/$run" > "$log" 2>&1 || status=$?
summary=$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' "$log" | tail -n 1 || true)

if [ "$status" -eq 124 ]; then
  echo "FAIL $run: over the limit of $time_limit s"
  exit 1
fi
if [ -z "$summary" ]; then
  echo "FAIL $run: no result in $log (exit $status)"
  exit 1
fi

# The verifier can exit 0 with errors below --max-errors, so the log
# decides.
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "PASS $run: $summary"
    exit 0
  fi
  message=$(grep -A 2 'error trace for the error' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
  echo "FAIL $run: ${message:-see $log}; $summary"
  exit 1
fi

if grep -q "$expect" "$log"; then
  echo "PASS $run: fails as expected ($expect); $summary"
  exit 0
fi
echo "FAIL $run: expected \"$expect\", see $log; $summary"
exit 1
