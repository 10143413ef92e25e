# Steps of a check script, sourced by scripts/ci.sh and scripts/signoff_all.sh.
# Every step runs whatever the ones before it gave; steps_summary counts them
# and fails if any step failed.

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED"
    fi
}

steps_summary() {
    if ((failed > 0)); then
        echo "failed steps: ${failures[*]}"
    fi
    echo "$1: $passed passed, $failed failed"
    ((failed == 0))
}
