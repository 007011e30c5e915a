# Engine tests, run as a black box on the problems in tests/cases

good_cases=(small_good two_clocks_mux three_clocks mixed_sizes cut_tracks one_direction
    shared_driver_a shared_driver_b shared_driver_c crowded_grid)

# Problem check

add_test engine check_good_problems
test_check_good_problems() {
    local dir=$scratch/check_good_problems name
    mkdir -p "$dir"
    for name in "${good_cases[@]}" far_and_mux low_group out_of_reach; do
        render "$name" "$dir/$name.txt" || return 1
        engine_run "$dir" check --problem "$dir/$name.txt" || return 1
        [[ $status -eq 0 ]] || note "$name: check exited $status ($(head -c 160 "$dir/stderr"))"
    done
}

# Legal, balanced trunks on the synthetic floorplans

for name in "${good_cases[@]}"; do
    add_test engine "solve_$name"
    eval "test_solve_$name() { solve_once $name && legal \$scratch/solve/$name; }"
done

# Branches that detour over the same free tracks must not short, whatever
# the spread (solve_crowded_grid judges the spread)

add_test engine crowded_detours
test_crowded_detours() {
    local dir output
    solved_dir crowded_grid || return 1
    output=$(tclsh "$checker" legal-any-spread "$dir/problem.txt" "$dir/solution.txt" "$dir/trunk.spef" 2>&1) ||
        note "$(echo "$output" | head -n 8 | sed 's/^ *//' | paste -sd';' -)"
    [[ -z $why ]]
}

# The trunk is drawn on M7 and M8 and never on M9, so the M8 to M9 via rule
# must move nothing, not even a prediction. Its resistance is raised a
# hundredfold to make any use of it plain.

add_test engine unused_via_rule
test_unused_via_rule() {
    local name dir base expected
    for name in small_good two_clocks_mux; do
        solved_dir "$name" || continue
        base=$dir
        expected=$status
        dir=$scratch/unused_via_rule/$name
        mkdir -p "$dir"
        awk '$1 == "via" && $2 == "M8" && $3 == "M9" { $5 = $5 * 100 } { print }' \
            "$base/problem.txt" >"$dir/problem.txt"
        if cmp -s "$base/problem.txt" "$dir/problem.txt"; then
            note "$name: no M8 to M9 via record"
            continue
        fi
        solve_file "$dir" || continue
        if [[ $status -ne $expected ]]; then
            note "$name: solve exited $status, and $expected without the change"
            continue
        fi
        if ! cmp -s "$base/solution.txt" "$dir/solution.txt"; then
            note "$name: the M8 to M9 via rule changed the solution ($(diff "$base/solution.txt" "$dir/solution.txt" | grep -m1 '^>'))"
        fi
        cmp -s <(grep -v '^\*DATE' "$base/trunk.spef") <(grep -v '^\*DATE' "$dir/trunk.spef") ||
            note "$name: the M8 to M9 via rule changed the SPEF"
    done
    [[ -z $why ]]
}

# R1: far sink against a sink behind the mux, opposite skew at the two
# corners. Balanced, or exit 4 naming the pin that misses and why.

add_test engine r1_far_and_mux
test_r1_far_and_mux() {
    local dir=$scratch/r1_far_and_mux
    solve_missable far_and_mux "$dir" || return 1
    case $status in
        0) legal "$dir" ;;
        4) legal_with_misses "$dir" ;;
        *) note "solve exited $status, expected 0 or 4: $(head -c 200 "$dir/stderr")" ;;
    esac
    [[ -z $why ]]
}

# R4: the mux output gets its repeater. Both modes are balanced, or the
# pins that miss are named.

add_test engine r4_mux_repeater
test_r4_mux_repeater() {
    local dir output
    solved_dir two_clocks_mux || return 1
    output=$(tclsh "$checker" mux-repeater "$dir/problem.txt" "$dir/solution.txt") || note "$(echo "$output" | paste -sd';' -)"
    legal_or_missed "$dir" "$status"
    [[ -z $why ]]
}

# R5: a sibling under a shared driver whose load changes. The changed case
# must be legal, and a prediction must move exactly where its path changed.

retimed_after() {
    local name=$1 dir before output
    solved_dir shared_driver_a || return 1
    before=$dir
    solved_dir "$name" || return 1
    legal_or_missed "$dir" "$status"
    output=$(tclsh "$checker" retimed "$before/problem.txt" "$before/solution.txt" "$dir/problem.txt" "$dir/solution.txt")
    [[ $? -eq 0 ]] || note "$(echo "$output" | grep -v ': path' | paste -sd';' -)"
    echo "$output" >"$dir/retimed.txt"
    [[ -z $why ]]
}

add_test engine r5_moved_port
test_r5_moved_port() { retimed_after shared_driver_b; }

add_test engine r5_heavier_pin
test_r5_heavier_pin() { retimed_after shared_driver_c; }

# The timer saw both neighbours late by the shift that a heavier shared
# driver gives (6.6 ps at SS, 2.4 ps at FF). The next round must react and
# come back balanced.
add_test engine r5_sibling_correction
test_r5_sibling_correction() {
    local dir=$scratch/r5_sibling_correction
    solve shared_driver_a "$dir/round0" || return 1
    tclsh "$checker" correction "$dir/round0/solution.txt" 1 "$dir/correction1.txt" \
        u_left/ck:func:slow:6.6 u_left/ck:func:fast:2.4 u_next/ck:func:slow:6.6 u_next/ck:func:fast:2.4
    solve shared_driver_a "$dir/round1" --correction "$dir/correction1.txt" --previous "$dir/round0/solution.txt" || return 1
    legal "$dir/round1"
    [[ $(awk '$1 == "round" {print $2}' "$dir/round1/solution.txt") == 1 ]] || note "solution round is not 1"
    if cmp -s <(tclsh "$checker" geometry "$dir/round0/solution.txt") <(tclsh "$checker" geometry "$dir/round1/solution.txt") &&
        tclsh "$checker" same-predictions "$dir/round0/solution.txt" "$dir/round1/solution.txt" >/dev/null; then
        note "the correction changed neither the trunk nor its predictions"
    fi
    [[ -z $why ]]
}

# R6: unequal clock-tree-path arcs are rejected

add_test engine r6_unequal_arcs
test_r6_unequal_arcs() { rejected "$scratch/r6_unequal_arcs" err_unequal_arcs; }

# Bad input: exit 2, a message, nothing written

for name in no_arc missing_corner unreachable_pin version units short_record unknown_record bad_number unknown_layer; do
    add_test engine "reject_$name"
    eval "test_reject_$name() { rejected \$scratch/reject_$name err_$name; }"
done

add_test engine reject_missing_problem
test_reject_missing_problem() {
    local dir=$scratch/reject_missing_problem
    mkdir -p "$dir"
    rm -f "$dir/solution.txt"
    engine_run "$dir" solve --problem "$dir/absent.txt" --out "$dir/solution.txt" || return 1
    [[ $status -eq 2 ]] || note "solve exited $status, expected 2"
    grep -q '^dome-engine: error:' "$dir/stderr" || note "no 'dome-engine: error:' message"
    [[ -e $dir/solution.txt ]] && note "a solution file was written"
    [[ -z $why ]]
}

# Correction without its previous solution is a usage error
add_test engine reject_correction_alone
test_reject_correction_alone() {
    local dir=$scratch/reject_correction_alone
    solve_once small_good || return 1
    mkdir -p "$dir"
    rm -f "$dir/solution.txt"
    tclsh "$checker" correction "$scratch/solve/small_good/solution.txt" 1 "$dir/correction.txt"
    engine_run "$dir" solve --problem "$scratch/solve/small_good/problem.txt" --out "$dir/solution.txt" --correction "$dir/correction.txt" || return 1
    [[ $status -eq 2 ]] || note "solve exited $status, expected 2"
    grep -q '^dome-engine: error:' "$dir/stderr" || note "no 'dome-engine: error:' message"
    [[ -e $dir/solution.txt ]] && note "a solution file was written"
    [[ -z $why ]]
}

# R10: a round with a correction reports what it timed last

add_test engine r10_correction_rounds
test_r10_correction_rounds() {
    local dir=$scratch/r10_correction_rounds first
    solve_missable two_clocks_mux "$dir/round0" || return 1
    tclsh "$checker" correction "$dir/round0/solution.txt" 1 "$dir/correction1.txt" \
        u_core_1_1/ck:func:slow:3.0 u_core_1_1/ck:sync:slow:3.0 u_core_1_1/ck:func:fast:1.2 u_core_1_1/ck:sync:fast:1.2 \
        u_mem_0/ck_loc:sync:slow:-2.5 u_mem_0/ck_loc:func:slow:-2.5
    solve_missable two_clocks_mux "$dir/round1" --correction "$dir/correction1.txt" --previous "$dir/round0/solution.txt" || return 1
    first=$status
    legal_or_missed "$dir/round1" "$first"
    [[ $(awk '$1 == "round" {print $2}' "$dir/round1/solution.txt") == 1 ]] || note "round 1 solution says round $(awk '$1 == "round" {print $2}' "$dir/round1/solution.txt")"

    # same correction again, same answer
    solve_missable two_clocks_mux "$dir/round1_again" --correction "$dir/correction1.txt" --previous "$dir/round0/solution.txt" || return 1
    [[ $status -eq $first ]] || note "the same correction exited $status, and $first before"
    cmp -s "$dir/round1/solution.txt" "$dir/round1_again/solution.txt" || note "the same correction gave another solution"

    # the timer agrees with every prediction: a trunk that stays must keep its figures
    tclsh "$checker" correction "$dir/round1/solution.txt" 2 "$dir/correction2.txt"
    solve_missable two_clocks_mux "$dir/round2" --correction "$dir/correction2.txt" --previous "$dir/round1/solution.txt" || return 1
    legal_or_missed "$dir/round2" "$status"
    if cmp -s <(tclsh "$checker" geometry "$dir/round1/solution.txt") <(tclsh "$checker" geometry "$dir/round2/solution.txt"); then
        local output
        output=$(tclsh "$checker" same-predictions "$dir/round1/solution.txt" "$dir/round2/solution.txt") ||
            note "unchanged trunk, changed predictions: $(echo "$output" | head -n 3 | paste -sd';' -)"
    fi
    [[ -z $why ]]
}

# Same input, same output

add_test engine determinism
test_determinism() {
    local name dir first expected again
    for name in two_clocks_mux cut_tracks shared_driver_a; do
        solved_dir "$name" || continue
        first=$dir
        expected=$status
        again=$scratch/determinism/$name
        solve_missable "$name" "$again" || continue
        [[ $status -eq $expected ]] || note "$name: second run exited $status, the first $expected"
        cmp -s "$first/solution.txt" "$again/solution.txt" || note "$name: second solution differs"
        # a SPEF date is allowed to differ
        cmp -s <(grep -v '^\*DATE' "$first/trunk.spef") <(grep -v '^\*DATE' "$again/trunk.spef") ||
            note "$name: second SPEF differs"
    done
    [[ -z $why ]]
}

# Records and summary as the user guide writes them

add_test engine solution_format
test_solution_format() {
    local output
    solve_once small_good || return 1
    output=$(tclsh "$checker" format "$scratch/solve/small_good/solution.txt") || note "$(echo "$output" | sed 's/^ *//' | paste -sd';' -)"
    [[ -z $why ]]
}

# Every record kind of small_good with its last field cut off must be refused
# refused_problem DIR KIND: solves DIR/KIND.txt, which must stop with exit 2,
# an error line and no solution; adds KIND to $bad otherwise
refused_problem() {
    local dir=$1 kind=$2
    rm -f "$dir/$kind.solution"
    engine_run "$dir" solve --problem "$dir/$kind.txt" --out "$dir/$kind.solution" || return 1
    if [[ $status -ne 2 || -e $dir/$kind.solution ]] || ! grep -q '^dome-engine: error:' "$dir/stderr"; then
        bad+=" $kind(exit $status)"
    fi
}

# A problem too large for the memory the engine may have (a 1.5 GB address
# space set here) must end in the internal-error status with its message,
# and write nothing: small_good with 4,000 more tracks on each layer.
add_test engine internal_error_status
test_internal_error_status() {
    local dir=$scratch/internal_error_status
    mkdir -p "$dir"
    render small_good "$dir/base.txt" || return 1
    awk '$1 == "die" { width = $4; height = $5 } { print }
         END { for (i = 0; i < 4000; i++) {
                   printf "track M7 %.3f 0.000 %.3f\n", (i + 0.5) * width / 4000, height
                   printf "track M8 %.3f 0.000 %.3f\n", (i + 0.5) * height / 4000, width } }' "$dir/base.txt" >"$dir/large.txt"
    rm -f "$dir/large.solution"
    (ulimit -v 1500000 && exec "$engine" solve --problem "$dir/large.txt" --out "$dir/large.solution") >"$dir/stdout" 2>"$dir/stderr"
    status=$?
    [[ $status -eq 1 ]] || note "exit $status, not 1: $(tail -n 1 "$dir/stderr" | head -c 160)"
    grep -q '^dome-engine: error: internal:' "$dir/stderr" || note "no internal-error message"
    [[ -e $dir/large.solution ]] && note "a solution was written"
    [[ -z $why ]]
}

add_test engine reject_short_records
test_reject_short_records() {
    local dir=$scratch/reject_short_records kind bad=""
    mkdir -p "$dir"
    render small_good "$dir/base.txt" || return 1
    for kind in design die site free layer via track blockage corner liberty model buffer bufpin limit clock port net load mode sink reach; do
        awk -v kind="$kind" '$1 == kind && !done { $NF = ""; sub(/ +$/, ""); done = 1 } { print }' "$dir/base.txt" >"$dir/$kind.txt"
        refused_problem "$dir" "$kind" || return 1
    done
    [[ -z $bad ]] || note "short records accepted:$bad"
    [[ -z $why ]]
}

# A partition model whose time unit is zero, or whose insertion table has an
# empty index or no index list at all, is bad input and must stop the engine
# before it writes

add_test engine reject_bad_model_tables
test_reject_bad_model_tables() {
    local dir=$scratch/reject_bad_model_tables model kind bad=""
    mkdir -p "$dir"
    render small_good "$dir/base.txt" || return 1
    model=$(awk '$1 == "model" && $3 == "slow" { print $4; exit }' "$dir/base.txt")
    [[ -f $model ]] || { note "no slow model in small_good"; return 1; }
    sed 's/time_unit : "1ps"/time_unit : "0ps"/' "$model" >"$dir/zero_unit.lib"
    awk '/index_1/ && ++seen == 2 { sub(/index_1 *\(.*\)/, "index_1 (\"\")") } { print }' "$model" >"$dir/empty_index.lib"
    awk '/index_1/ && ++seen == 2 { sub(/index_1 *\(.*\)/, "index_1 ()") } { print }' "$model" >"$dir/no_index_list.lib"
    for kind in zero_unit empty_index no_index_list; do
        if cmp -s "$model" "$dir/$kind.lib"; then
            note "$kind: the model was not changed"
            continue
        fi
        awk -v model="$model" -v lib="$dir/$kind.lib" '$1 == "model" && $4 == model { $4 = lib } { print }' \
            "$dir/base.txt" >"$dir/$kind.txt"
        refused_problem "$dir" "$kind" || return 1
    done
    [[ -z $bad ]] || note "bad models accepted:$bad"
    [[ -z $why ]]
}

# Shared trees and missed targets

# solve_missable CASE DIR [ARGS]: solves with a log; exit 0 or 4 must leave a
# solution, with miss records exactly on exit 4
solve_missable() {
    local name=$1 dir=$2
    shift 2
    mkdir -p "$dir"
    render "$name" "$dir/problem.txt" || return 1
    solve_file "$dir" "$@"
}

# solve_file DIR [ARGS]: the same for a problem already in DIR/problem.txt
solve_file() {
    local dir=$1 misses
    shift
    rm -f "$dir/solution.txt" "$dir/trunk.spef" "$dir/engine.log"
    engine_run "$dir" solve --problem "$dir/problem.txt" --out "$dir/solution.txt" --spef "$dir/trunk.spef" \
        --log "$dir/engine.log" "$@" || return 1
    if [[ $status -ne 0 && $status -ne 4 ]]; then
        note "solve exited $status: $(head -c 300 "$dir/stderr")"
        return 1
    fi
    if [[ ! -s $dir/solution.txt || ! -s $dir/trunk.spef ]]; then
        note "solve exited $status but wrote no solution or SPEF"
        return 1
    fi
    misses=$(grep -c '^miss ' "$dir/solution.txt")
    if [[ $status -eq 0 && $misses -gt 0 ]]; then
        note "exit 0 with $misses miss records"
        return 1
    fi
    if [[ $status -eq 4 && $misses -eq 0 ]]; then
        note "exit 4 without a miss record"
        return 1
    fi
    return 0
}

# legal_or_missed DIR STATUS: every rule after exit 0, and after exit 4 every
# rule but the spread, with the pins over it named
legal_or_missed() {
    case $2 in
        0) legal "$1" ;;
        4) legal_with_misses "$1" ;;
        *) note "solve exited $2" ;;
    esac
}

# legal_with_misses DIR: legal but for the spread, every clock, mode and
# corner over it names its pins in miss records, and the log has a line for
# each of them that gives pin, mode and corner in a row and goes on with more
legal_with_misses() {
    local dir=$1 output pin mode corner
    output=$(tclsh "$checker" legal-with-misses "$dir/problem.txt" "$dir/solution.txt" "$dir/trunk.spef" 2>&1) ||
        note "$(echo "$output" | head -n 8 | sed 's/^ *//' | paste -sd';' -)"
    if [[ ! -s $dir/engine.log ]]; then
        note "no engine log"
        return 1
    fi
    while read -r pin mode corner; do
        awk -v pin="$pin" -v mode="$mode" -v corner="$corner" '
            { for (i = 1; i + 2 <= NF; i++) if ($i == pin && $(i + 1) == mode && $(i + 2) == corner && NF > i + 2) found = 1 }
            END { exit !found }' "$dir/engine.log" ||
            note "the log has no line naming $pin $mode $corner"
    done < <(awk '$1 == "miss" { print $2, $3, $4 }' "$dir/solution.txt")
    [[ -z $why ]]
}

# Out of reach: 520 ps later at SS and 60 ps later at FF than its sibling.
# The engine still writes a legal trunk, exits 4 and names the pins.
add_test engine missed_target_report
test_missed_target_report() {
    local dir=$scratch/missed_target_report
    solve_missable out_of_reach "$dir" || return 1
    [[ $status -eq 4 ]] || note "solve exited $status, expected 4"
    legal_with_misses "$dir"
    grep -q '^dome-engine: error:' "$dir/stderr" && note "exit 4 printed an error line"
    [[ -z $why ]]
}

# Three low sinks 65 ps (SS) below six others share one chain of delay
# stages. The bound of 20 buffers: at most 900 um of shared tree with a
# repeater every 60 um or more (15), the port's repeater (1) and one chain of
# at most 4 stages (65 ps at about 18 ps or more a stage at SS).
low_group_pins=(u_low_0/ck u_low_1/ck u_low_2/ck)
add_test engine shared_delay_stages
test_shared_delay_stages() {
    local dir=$scratch/shared_delay_stages output
    solve_missable low_group "$dir" || return 1
    [[ $status -eq 0 ]] || note "solve exited $status: $(awk '$1 == "miss"' "$dir/solution.txt" | head -n 2 | cut -c 1-160 | paste -sd';' -)"
    legal "$dir"
    output=$(tclsh "$checker" shared-stages "$dir/problem.txt" "$dir/solution.txt" "$dir/engine.log" 20 "${low_group_pins[@]}" 2>&1) ||
        note "$(echo "$output" | sed 's/^ *//' | head -n 6 | paste -sd';' -)"
    echo "$output" >"$dir/shared_stages.txt"
    [[ -z $why ]]
}

# Every case that solves, with the cases that may miss
solving_cases=("${good_cases[@]}" low_group out_of_reach far_and_mux)

# solved_dir CASE: sets $dir to a folder with the case solved once in this
# run and $status to the engine's exit status there, reusing the folder of
# solve_once where that has been done
declare -A missable missable_status
solved_dir() {
    local name=$1 saved=$why
    if [[ ${solved[$name]:-} == ok ]]; then
        dir=$scratch/solve/$name
        status=0
        return 0
    fi
    dir=$scratch/solve_missable/$name
    if [[ -z ${missable[$name]:-} ]]; then
        why=""
        if solve_missable "$name" "$dir"; then missable[$name]=ok; else missable[$name]=$why; fi
        missable_status[$name]=${status:-}
        why=$saved
    fi
    status=${missable_status[$name]}
    if [[ ${missable[$name]} != ok ]]; then
        note "$name: ${missable[$name]}"
        return 1
    fi
}

# Every planned trunk input slew, sink pins, buffer and mux inputs, at most
# 54 ps at every corner
add_test engine trunk_input_slew
test_trunk_input_slew() {
    local name dir output
    for name in "${solving_cases[@]}"; do
        solved_dir "$name" || continue
        output=$(tclsh "$checker" trunk-slew "$dir/problem.txt" "$dir/solution.txt" 54 2>&1) ||
            note "$name: $(echo "$output" | sed 's/^ *//' | tail -n +2 | head -n 3 | paste -sd';' -)"
    done
    [[ -z $why ]]
}

# Per-clock trunk records against the drawn trunk: wire length per layer,
# buffers, capacitance (wire and trunk input pins) and trunk latency range
add_test engine clock_summary_records
test_clock_summary_records() {
    local name dir output
    for name in "${solving_cases[@]}"; do
        solved_dir "$name" || continue
        output=$(tclsh "$checker" clock-summary "$dir/problem.txt" "$dir/solution.txt" 2>&1) ||
            note "$name: $(echo "$output" | sed 's/^ *//' | grep -v ' cells, ' | head -n 3 | paste -sd';' -)"
    done
    [[ -z $why ]]
}
