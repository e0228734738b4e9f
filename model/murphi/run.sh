#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MURPHI_BUILD:-$root/build/murphi}
threads=${MURPHI_THREADS:-4}
limit=300

# CONSTANTS
# MURPHI_CONST replaces constants in the copies that are checked, for example "GUARD=2", or
# "GUARD=3 RING=6 SLOTS=3 LIMIT=6 strip_pipeline.HOLD_BOUND=13", where a model's name in front
# limits a setting to that model. A name that a model does not declare stops the run, so that a
# mistyped name is never checked as the default.
consts=${MURPHI_CONST:-}

for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "model: $tool not found (Debian package rumur, then cc and coreutils)" >&2
        exit 1
    fi
done

mkdir -p "$out"
failed=0

for model in strip_messages strip_pipeline; do
    dir=$out/$model
    mkdir -p "$dir"

    # CONSTANTS
    cp "$here/$model.m" "$dir/$model.m"
    bad=0
    for setting in $consts; do
        name=${setting%%=*}
        value=${setting#*=}
        case $name in
            "$model".*) name=${name#"$model".} ;;
            *.*) continue ;;
        esac
        if ! grep -q "^  $name: [0-9][0-9]*;" "$dir/$model.m"; then
            echo "$model: FAIL (no constant $name)"
            bad=1
            break
        fi
        sed -i "s/^  $name: [0-9][0-9]*;/  $name: $value;/" "$dir/$model.m"
    done
    if [ "$bad" -ne 0 ]; then
        failed=1
        continue
    fi

    # GENERATE AND COMPILE
    if ! rumur --threads "$threads" --deadlock-detection stuttering \
        --output "$dir/$model.c" "$dir/$model.m" >"$dir/rumur.log" 2>&1; then
        cat "$dir/rumur.log" >&2
        echo "$model: FAIL (rumur)"
        failed=1
        continue
    fi
    if ! cc -std=c11 -O2 -mcx16 -o "$dir/$model" "$dir/$model.c" -lpthread \
        >"$dir/cc.log" 2>&1; then
        tail -n 20 "$dir/cc.log" >&2
        echo "$model: FAIL (cc)"
        failed=1
        continue
    fi

    # CHECK
    start=$(date +%s)
    status=0
    timeout "$limit" "$dir/$model" >"$dir/check.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))

    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1/p' "$dir/check.log" | tail -n 1)
    if [ "$status" -eq 124 ]; then
        verdict="FAIL (timeout after ${limit} s)"
    elif [ "$status" -eq 0 ] && grep -q "No error found" "$dir/check.log"; then
        verdict="pass"
    else
        verdict="FAIL (exit $status)"
    fi
    case $verdict in
        pass) ;;
        *)
            failed=1
            grep -E "failed|deadlock|error|not hit" "$dir/check.log" | head -n 5 >&2 || true
            ;;
    esac
    echo "$model: ${states:-no} states, ${seconds} s, $verdict (log $dir/check.log)"
done

exit "$failed"
