#!/bin/sh
# Protocol models
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD_DIR:-$model_dir/../build/model}
time_limit=${MODEL_TIME_LIMIT:-300}
threads=2
failures=0

mkdir -p "$build_dir"

command -v rumur >/dev/null 2>&1 || { echo "FAIL rumur not found (apt package rumur)"; exit 1; }
command -v cc >/dev/null 2>&1 || { echo "FAIL no C compiler"; exit 1; }

# Build and run one model with a rule variant; expect "pass" or the failing invariant
check() {
    name=$1
    variant=$2
    expected=$3
    run=${name}_v$variant
    echo "model $name variant $variant: expect $expected"

    sed "s/^  VARIANT: 0;/  VARIANT: $variant;/" "$model_dir/$name.m" > "$build_dir/$run.m"
    if ! grep -q "^  VARIANT: $variant;" "$build_dir/$run.m"; then
        echo "FAIL $run: no VARIANT constant"
        failures=$((failures + 1))
        return
    fi

    if ! rumur --quiet --threads $threads --deadlock-detection off \
            --output "$build_dir/$run.c" "$build_dir/$run.m"; then
        echo "FAIL $run: rumur could not generate the verifier"
        failures=$((failures + 1))
        return
    fi

    if ! cc -std=gnu11 -O2 -mcx16 -o "$build_dir/$run" "$build_dir/$run.c" -lpthread; then
        echo "FAIL $run: compile error"
        failures=$((failures + 1))
        return
    fi

    start=$(date +%s)
    timeout "$time_limit" "$build_dir/$run" > "$build_dir/$run.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build_dir/$run.log" | tail -n 1)

    if [ $status -eq 124 ]; then
        echo "FAIL $run: time limit of $time_limit s reached"
        failures=$((failures + 1))
        return
    fi

    if [ "$expected" = pass ]; then
        if [ $status -eq 0 ] && grep -q "No error found" "$build_dir/$run.log" && [ -n "$states" ]; then
            echo "PASS $run: $states states in $seconds s"
        else
            echo "FAIL $run: exit $status, see $build_dir/$run.log"
            grep -E "failed|error" "$build_dir/$run.log" | grep -v "states explored" | head -n 3
            failures=$((failures + 1))
        fi
        return
    fi

    if [ $status -ne 0 ] && grep -q "$expected" "$build_dir/$run.log"; then
        echo "PASS $run: fails as expected after $states states ($seconds s)"
    else
        echo "FAIL $run: exit $status without \"$expected\", see $build_dir/$run.log"
        failures=$((failures + 1))
    fi
}

# Specified rules
check messages 0 pass
check pipeline 0 pass

# Naive rules that must fail
check messages 1 'invariant "parked context has an outstanding request" failed'
check messages 2 'invariant "request flag only on a parked context" failed'
check messages 3 'invariant "parked context has an outstanding request" failed'
check pipeline 1 'invariant "parked context has an outstanding request" failed'
check pipeline 2 'invariant "parked context has an outstanding request" failed'
check pipeline 3 'invariant "never two requests for one key" failed'
check pipeline 4 'invariant "parked context has an outstanding request" failed'

if [ $failures -ne 0 ]; then
    echo "models: $failures failed"
    exit 1
fi
echo "models: all passed"
