#!/bin/sh
set -eu

if [ $# -lt 3 ] || [ $# -gt 6 ] || [ $# -eq 4 ]; then
    echo "usage: check.sh MODEL.m BUILD_DIR THREADS [CONSTANT VALUE [EXPECTED_MESSAGE]]" >&2
    exit 2
fi
source=$1
build=$2
threads=$3
name=$(basename "$source" .m)
mkdir -p "$build"

# VARIANT SOURCE
# With an expected message the variant must fail with it, without one it must pass.
if [ $# -ge 5 ]; then
    constant=$4
    value=$5
    expected=${6:-}
    name=${name}_${constant}_${value}
    sed -E "s/^( +$constant +: )[^;]+;/\1$value;/" "$source" > "$build/$name.m"
    if ! grep -Eq "^ +$constant +: $value;" "$build/$name.m"; then
        echo "FAIL $name: no constant $constant in $source"
        exit 1
    fi
else
    expected=""
    cp "$source" "$build/$name.m"
fi

# One thread makes the search breadth first and its first counterexample the
# same, shortest one on every run.
if [ -n "$expected" ]; then
    threads=1
fi

# VERIFIER
rumur --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# RUN, AT MOST FIVE MINUTES
status=0
timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
states=$(grep -E '^\s+[0-9]+ states,' "$build/$name.log" | sed -E 's/^\s+//' || true)

if [ -z "$expected" ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        echo "PASS $name: no error, $states"
        exit 0
    fi
    echo "FAIL $name: exit $status, see $build/$name.log"
    grep -A2 "error trace for the error" "$build/$name.log" | tail -1 || true
    exit 1
fi

if [ $status -ne 0 ] && grep -Fq "$expected" "$build/$name.log"; then
    echo "PASS $name: counterexample \"$expected\", $states"
    exit 0
fi
echo "FAIL $name: expected \"$expected\", exit $status, see $build/$name.log"
exit 1
