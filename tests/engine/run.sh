#!/usr/bin/env bash
# Runs the engine, front-end and self tests and closes with a pass/fail count
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

engine=${DOME_ENGINE:-$root/build/engine/dome-engine}
misses=$root/tests/known_misses.txt
only=()
suites=()
while [[ $# -gt 0 ]]; do
    case $1 in
        --engine) engine=$2; shift 2 ;;
        --misses) misses=$2; shift 2 ;;
        --only) only+=("$2"); shift 2 ;;
        -*) echo "run.sh: unknown option $1" >&2; exit 2 ;;
        *) suites+=("$1"); shift ;;
    esac
done
if [[ ${#suites[@]} -eq 0 ]]; then
    echo "usage: run.sh [--engine PATH] [--misses FILE] [--only TEST]... engine|frontend|incremental|selftest..." >&2
    exit 2
fi

scratch=${DOME_TEST_DIR:-$root/build/tests}
cases=$root/tests/cases
checker=$here/solution.tcl
timeout_seconds=${DOME_TEST_TIMEOUT:-300}
mkdir -p "$scratch"
# The front end hands the engine resolved paths, which the incremental
# replay tests compare with their own, so the scratch folder is resolved too.
scratch=$(cd "$scratch" && pwd -P)

# Registration and shared steps

names=()
declare -A suite_of
add_test() {
    names+=("$2")
    suite_of[$2]=$1
}

# Every check appends to this message; a test fails when it is non-empty
why=""
note() { why+="${why:+; }$*"; }

# Problem file with the placeholders filled in
render() {
    local name=$1 out=$2
    if [[ -z ${FLOW_HOME:-} || ! -d $FLOW_HOME/platforms/asap7/lib/NLDM ]]; then
        note "FLOW_HOME does not point at an ORFS install with the ASAP7 platform"
        return 1
    fi
    if [[ ! -f $cases/$name.problem ]]; then
        note "missing case $name.problem"
        return 1
    fi
    sed -e "s|@FLOW_HOME@|$FLOW_HOME|g" -e "s|@CASES@|$cases|g" "$cases/$name.problem" >"$out"
}

# engine ARGS...: runs the engine, leaves its status in $status and its
# error text in $dir/stderr
engine_run() {
    local dir=$1
    shift
    if [[ ! -x $engine ]]; then
        note "engine $engine is not built"
        status=127
        return 1
    fi
    timeout "$timeout_seconds" "$engine" "$@" >"$dir/stdout" 2>"$dir/stderr"
    status=$?
    if [[ $status -eq 124 ]]; then
        note "engine ran past ${timeout_seconds} s"
        return 1
    fi
    if [[ $status -ge 128 ]]; then
        note "engine died with signal $((status - 128))"
        return 1
    fi
    return 0
}

# solve CASE DIR [extra args]: problem.txt, solution.txt and trunk.spef in DIR
solve() {
    local name=$1 dir=$2
    shift 2
    mkdir -p "$dir"
    rm -f "$dir/solution.txt" "$dir/trunk.spef"
    render "$name" "$dir/problem.txt" || return 1
    engine_run "$dir" solve --problem "$dir/problem.txt" --out "$dir/solution.txt" --spef "$dir/trunk.spef" "$@" || return 1
    if [[ $status -eq 4 ]]; then
        note "solve exited 4, targets missed: $(grep -m 2 '^miss ' "$dir/solution.txt" 2>/dev/null | cut -c 1-200 | paste -sd';' -)"
        return 1
    fi
    if [[ $status -ne 0 ]]; then
        note "solve exited $status: $(head -c 300 "$dir/stderr")"
        return 1
    fi
    if [[ ! -s $dir/solution.txt ]]; then
        note "solve exited 0 but wrote no solution"
        return 1
    fi
    return 0
}

# Solved once per run and shared by the tests that only read the result
declare -A solved
solve_once() {
    local name=$1
    local dir=$scratch/solve/$name
    if [[ -z ${solved[$name]:-} ]]; then
        local saved=$why
        why=""
        if solve "$name" "$dir"; then solved[$name]=ok; else solved[$name]=$why; fi
        why=$saved
    fi
    if [[ ${solved[$name]} != ok ]]; then
        note "${solved[$name]}"
        return 1
    fi
    return 0
}

# legal DIR: the solution in DIR obeys every rule of the format and the loop
legal() {
    local dir=$1 output
    output=$(tclsh "$checker" legal "$dir/problem.txt" "$dir/solution.txt" "$dir/trunk.spef" 2>&1)
    local code=$?
    tclsh "$checker" summary "$dir/problem.txt" "$dir/solution.txt" >"$dir/summary.txt" 2>&1
    if [[ $code -ne 0 ]]; then
        note "$(echo "$output" | head -n 8 | sed 's/^ *//' | paste -sd';' -)"
        echo "$output" >"$dir/violations.txt"
        return 1
    fi
    return 0
}

# rejected DIR NAME: exit 2, the error prefix, no output written
rejected() {
    local dir=$1 name=$2
    mkdir -p "$dir"
    rm -f "$dir/solution.txt" "$dir/trunk.spef"
    render "$name" "$dir/problem.txt" || return 1
    engine_run "$dir" solve --problem "$dir/problem.txt" --out "$dir/solution.txt" --spef "$dir/trunk.spef" || return 1
    [[ $status -eq 2 ]] || note "solve exited $status, expected 2"
    grep -q '^dome-engine: error:' "$dir/stderr" || note "no 'dome-engine: error:' message (stderr: $(head -c 200 "$dir/stderr"))"
    [[ -e $dir/solution.txt ]] && note "a solution file was written"
    [[ -e $dir/trunk.spef ]] && note "a SPEF file was written"
    engine_run "$dir" check --problem "$dir/problem.txt" || return 1
    [[ $status -eq 2 ]] || note "check exited $status, expected 2"
    [[ -z $why ]]
}

for file in "$here"/tests_*.sh; do
    # shellcheck source=/dev/null
    source "$file"
done

# Run

declare -A listed
if [[ -f $misses ]]; then
    while read -r name reason; do
        [[ -z $name || $name == \#* ]] && continue
        listed[$name]=$reason
    done <"$misses"
fi

passed=0
failed=0
missed=0
failures=()
for name in "${names[@]}"; do
    wanted=0
    for suite in "${suites[@]}"; do [[ ${suite_of[$name]} == "$suite" ]] && wanted=1; done
    if [[ ${#only[@]} -gt 0 ]]; then
        wanted=0
        for pick in "${only[@]}"; do [[ $pick == "$name" ]] && wanted=1; done
    fi
    [[ $wanted -eq 1 ]] || continue

    why=""
    start=$SECONDS
    "test_$name"
    code=$?
    [[ $code -ne 0 && -z $why ]] && why="exited $code"
    seconds=$((SECONDS - start))
    if [[ -z $why ]]; then
        if [[ -n ${listed[$name]:-} ]]; then
            echo "FAIL  $name (${seconds} s): passes but is listed as a known miss"
            failed=$((failed + 1))
            failures+=("$name")
        else
            echo "PASS  $name (${seconds} s)"
            passed=$((passed + 1))
        fi
    elif [[ -n ${listed[$name]:-} ]]; then
        echo "MISS  $name (${seconds} s): $why"
        missed=$((missed + 1))
    else
        echo "FAIL  $name (${seconds} s): $why"
        failed=$((failed + 1))
        failures+=("$name")
    fi
    [[ $failed -gt 0 && -n ${DOME_TEST_STOP_ON_FAIL:-} ]] && break
done

[[ $((passed + failed + missed)) -gt 0 ]] || { echo "run.sh: no test selected" >&2; exit 2; }

# A listed test that passes fails the run, so the list of misses stays true
echo "listed misses: $missed"
[[ ${#failures[@]} -gt 0 ]] && echo "unlisted failures: ${failures[*]}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
