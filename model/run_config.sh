#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_config.sh
# Build and run one rumur model configuration
# ----------------------------------------------------------------------

set -u

name=$1
model=$2
build=$3
switch=${4:-}
value=${5:-}
expected=${6:-}
threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIME_LIMIT:-300}

report() {
    printf '%-36s %-10s %s\n' "$name" "$1" "$2"
}

mkdir -p "$build"
source_file=$build/$name.m
log=$build/$name.log

# Configuration switch
if [ -n "$switch" ]; then
    sed -E "s/^([[:space:]]*$switch[[:space:]]*:[[:space:]]*)[a-z]+;/\1$value;/" "$model" > "$source_file"
    if ! grep -Eq "^[[:space:]]*$switch[[:space:]]*:[[:space:]]*$value;" "$source_file"; then
        report FAIL "switch $switch not found in $model"
        exit 1
    fi
else
    cp "$model" "$source_file"
fi

# Generate and compile the verifier
if ! rumur --threads "$threads" --deadlock-detection stuck --colour off \
        --output "$build/$name.c" "$source_file" > "$build/$name.rumur.log" 2>&1; then
    report FAIL "rumur rejected the model, see $build/$name.rumur.log"
    exit 1
fi
if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    report FAIL "verifier did not compile, see $build/$name.cc.log"
    exit 1
fi

# Run
start=$(date +%s.%N)
timeout "$time_limit" "$build/$name" > "$log" 2>&1 < /dev/null
rc=$?
end=$(date +%s.%N)
seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)
first_error=$(grep -E -m 1 'Assertion failed|Invariant .* failed|violated|deadlock|not hit' "$log" | sed -E 's/^[[:space:]]+//')

# Verdict
if [ "$rc" -eq 124 ]; then
    report TIMEOUT "no result within $time_limit s"
    exit 1
fi
if [ -z "$expected" ]; then
    if [ "$rc" -eq 0 ] && grep -q 'No error found' "$log"; then
        report PASS "$states in $seconds s"
        exit 0
    fi
    report FAIL "${first_error:-verifier exit code $rc}, see $log"
    exit 1
fi
if [ "$rc" -eq 0 ]; then
    report FAIL "broken variant passed, $states in $seconds s"
    exit 1
fi
if grep -qF "$expected" "$log"; then
    report EXPECTED "counterexample: $expected ($seconds s)"
    exit 0
fi
report FAIL "${first_error:-verifier exit code $rc}, expected: $expected"
exit 1
