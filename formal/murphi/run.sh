#!/bin/sh
# Murphi model checks

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/murphi"
threads=${MURPHI_THREADS:-4}
# The link model takes about 280 s on four idle threads, and a make full
# beside place and route slows it several times
limit=1200
max_drift=30
passed=0
failed=0

fail() {
    echo "FAIL $1: $2"
    failed=$((failed + 1))
}

# Compile one model into build/murphi and run it under the time limit.
# Leaves the exit code in rc and the log in $out/NAME.log.
check() {
    name=$1
    model=$2
    rc=
    if ! rumur --threads "$threads" --deadlock-detection off \
            -o "$out/$name.c" "$model" >"$out/$name.rumur.log" 2>&1; then
        fail "$name" "rumur could not translate $model (see $out/$name.rumur.log)"
        return 1
    fi
    if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >"$out/$name.cc.log" 2>&1; then
        fail "$name" "cc could not build the verifier (see $out/$name.cc.log)"
        return 1
    fi
    start=$(date +%s)
    timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))
    if [ "$rc" -eq 124 ]; then
        fail "$name" "no result within $limit s"
        return 1
    fi
    return 0
}

# Check the tools
for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
mkdir -p "$out" || { echo "FAIL: cannot create $out"; echo "0 passed, 1 failed"; exit 1; }

# Run the models, each must finish without an error
for name in link tile_pipeline; do
    echo "running $name"
    check "$name" "$here/$name.m" || continue
    summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$' "$out/$name.log" | sed 's/^[[:space:]]*//')
    if [ "$rc" -ne 0 ]; then
        fail "$name" "verifier exit code $rc, first error:"
        grep -m 3 -A 2 -E 'error trace for|violated|not hit' "$out/$name.log"
    elif ! grep -q '^[[:space:]]*No error found\.$' "$out/$name.log"; then
        fail "$name" "no 'No error found.' line in $out/$name.log"
    elif [ -z "$summary" ]; then
        fail "$name" "no state count in $out/$name.log"
    else
        echo "PASS $name: $summary (${seconds} s wall, $threads threads)"
        passed=$((passed + 1))
    fi
done

# Run the planted faults, each must fail with its own message
for model in "$here"/bad/*.m; do
    [ -e "$model" ] || { fail bad "no planted-fault models in $here/bad"; break; }
    name=bad_$(basename "$model" .m)
    case $(basename "$model") in
        link_*) base=$here/link.m ;;
        tile_pipeline_*) base=$here/tile_pipeline.m ;;
        *) fail "$name" "no model for this planted fault"; continue ;;
    esac
    echo "running $name"

    # Refuse a copy that has drifted from its model
    drift=$(diff "$base" "$model" | grep -c '^[<>]')
    if [ "$drift" -gt "$max_drift" ]; then
        fail "$name" "$drift lines differ from $(basename "$base"), the copy has drifted"
        continue
    fi
    expect=$(sed -n '2s/^-- expect: //p' "$model")
    if [ -z "$expect" ]; then
        fail "$name" "no '-- expect:' line"
        continue
    fi

    check "$name" "$model" || continue
    if [ "$rc" -eq 0 ]; then
        fail "$name" "planted fault not found"
    elif ! grep -q '^[[:space:]]*1 error(s) found\.$' "$out/$name.log"; then
        fail "$name" "verifier exit code $rc without an error report"
    elif ! grep -qF "$expect" "$out/$name.log"; then
        fail "$name" "failed for another reason than '$expect'"
        grep -m 3 -A 2 -E 'error trace for|violated|not hit' "$out/$name.log"
    else
        echo "PASS $name: fails as expected ($expect, ${seconds} s)"
        passed=$((passed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
