#!/bin/bash
set -u -o pipefail

name=$1
expect=$2
folder=$3
shift 3

if [[ -z ${SPLIT_RESET_SIM:-} || ! -f $folder/files.f || $# -eq 0 ]]; then
    echo "$name: FAIL, no simulator command, file list or seed"
    exit 1
fi

passed=0
failed=0
broken=0
start=$SECONDS

for seed in "$@"; do
    log=$folder/seed_$seed.log
    $SPLIT_RESET_SIM -f "$folder/files.f" --top split_reset_tb --seed "$seed" +split_seed="$seed" \
        +axi_cycles="$SPLIT_RESET_AXI_CYCLES" +master_reset="$SPLIT_RESET_MASTER_RESET" > "$log" 2>&1
    code=$?
    summary=$(grep -m1 "^split-reset seed $seed: " "$log")

    # A run counts only with its summary line and the exit code that goes
    # with it; anything else did not run to its end.
    if [[ $code -eq 0 && $summary == *": PASS,"* ]]; then
        passed=$((passed + 1))
        echo "$summary"
    elif [[ $code -ne 0 && $summary == *": FAIL,"* ]]; then
        failed=$((failed + 1))
        echo "$summary"
    else
        broken=$((broken + 1))
        echo "split-reset seed $seed: BROKEN, the run ended with code $code and no matching summary, see $log"
        tail -5 "$log"
    fi
done

runs="$# seeds in $((SECONDS - start)) s"

if [[ $failed -gt 0 ]]; then
    echo "checks that fired, with the first message of each:"
    grep -ho '\[[A-Za-z ]*\] .*' "$folder"/seed_*.log | awk -F']' '!seen[$1]++ { print "  " $0 }'
fi

if [[ $expect == pass ]]; then
    if [[ $failed -eq 0 && $broken -eq 0 ]]; then
        echo "$name: PASS, $runs"
        exit 0
    fi
    echo "$name: FAIL, $passed passed, $failed failed and $broken did not run to their end ($runs)"
    exit 1
fi

# The bad input must be caught, and every run must still reach its end.
if [[ $failed -gt 0 && $broken -eq 0 ]]; then
    echo "$name: PASS, the bad input failed $failed of $# seeds ($runs)"
    exit 0
fi
echo "$name: FAIL, on the bad input $passed passed, $failed failed and $broken did not run to their end ($runs)"
exit 1
