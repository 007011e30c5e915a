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
# come back balanced, by a rebuild where the kept tree cannot meet, so it is
# given the rounds left that a rebuild needs.
add_test engine r5_sibling_correction
test_r5_sibling_correction() {
    local dir=$scratch/r5_sibling_correction
    solve shared_driver_a "$dir/round0" || return 1
    tclsh "$checker" correction "$dir/round0/solution.txt" 1 "$dir/correction1.txt" \
        u_left/ck:func:slow:6.6 u_left/ck:func:fast:2.4 u_next/ck:func:slow:6.6 u_next/ck:func:fast:2.4
    solve shared_driver_a "$dir/round1" --correction "$dir/correction1.txt" --previous "$dir/round0/solution.txt" \
        --rounds-left 2 || return 1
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

# Candidate trunks and their rule sets

rule_sets=("delay plain 4 10" "delay lowratio 2 20" "wire lowratio 2 20" "wire lowratio 1 20" "latency lowratio 2 20")

# logged_dir CASE: sets $dir to a folder with the case solved once in this
# run with its log, and $status to the exit status there
declare -A logged logged_status
logged_dir() {
    local name=$1 saved=$why
    if [[ ${missable[$name]:-} == ok && -s $scratch/solve_missable/$name/engine.log ]]; then
        dir=$scratch/solve_missable/$name
        status=${missable_status[$name]}
        return 0
    fi
    dir=$scratch/candidates/$name
    if [[ -z ${logged[$name]:-} ]]; then
        why=""
        if solve_missable "$name" "$dir"; then logged[$name]=ok; else logged[$name]=$why; fi
        logged_status[$name]=${status:-}
        why=$saved
    fi
    status=${logged_status[$name]}
    if [[ ${logged[$name]} != ok ]]; then
        note "$name: ${logged[$name]}"
        return 1
    fi
}

# candidate_lines LOG: one line per candidate (set, spread, trunk, slew) and
# per kept line, and an unparsed line for any other rule line
candidate_lines() {
    awk 'function number(x) { return x ~ /^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$/ }
        $1 != "rule" { next }
        NF == 6 && $6 == "kept" { print "kept", $2, $3, $4, $5; next }
        NF == 16 && $5 ~ /^[0-9]+:$/ && $6 == "worst" && $7 == "spread" && number($8) && $9 == "ps," &&
            $10 == "trunk" && number($11) && $12 == "fF," && $13 == "worst" && $14 == "slew" && number($15) && $16 == "ps" {
            print "candidate", $2, $3, $4, substr($5, 1, length($5) - 1), $8, $11, $15
            next
        }
        { print "unparsed", "line " NR ": " $0 }' "$1"
}

is_rule_set() {
    local set
    for set in "${rule_sets[@]}"; do [[ $1 == "$set" ]] && return 0; done
    return 1
}

# candidates_logged DIR LABEL: one rule record naming a set of the table,
# and a log that lists every set once and keeps the solution's set
candidates_logged() {
    local dir=$1 label=$2 lines line rule set count kept before=$why
    if [[ ! -s $dir/engine.log ]]; then
        note "$label: no engine log"
        return 1
    fi
    count=$(awk '$1 == "rule"' "$dir/solution.txt" | wc -l)
    rule=$(awk '$1 == "rule" { $1 = ""; sub(/^ +/, ""); print; exit }' "$dir/solution.txt")
    [[ $count -eq 1 ]] || note "$label: $count rule records in the solution"
    is_rule_set "$rule" || note "$label: rule record '$rule' names no rule set"

    lines=$(candidate_lines "$dir/engine.log")
    while read -r line; do
        note "$label: log rule line not understood, $line"
    done < <(awk '$1 == "unparsed" { $1 = ""; sub(/^ +/, ""); print }' <<<"$lines")
    for set in "${rule_sets[@]}"; do
        count=$(awk -v set="$set" '$1 == "candidate" && $2 " " $3 " " $4 " " $5 == set' <<<"$lines" | wc -l)
        [[ $count -eq 1 ]] || note "$label: $count candidate lines for '$set'"
    done
    count=$(awk '$1 == "candidate"' <<<"$lines" | wc -l)
    [[ $count -eq ${#rule_sets[@]} ]] || note "$label: $count candidate lines, not ${#rule_sets[@]}"

    count=$(awk '$1 == "kept"' <<<"$lines" | wc -l)
    kept=$(awk '$1 == "kept" { print $2, $3, $4, $5; exit }' <<<"$lines")
    [[ $count -eq 1 ]] || note "$label: $count kept lines in the log"
    [[ $kept == "$rule" ]] || note "$label: the log keeps '$kept', the solution names '$rule'"
    [[ $why == "$before" ]]
}

# kept_is_written DIR LABEL: the kept candidate's figures are those of the
# solution (round 0 only, where no anchor moves a prediction)
kept_is_written() {
    local dir=$1 label=$2 figures summary written before=$why
    figures=$(candidate_lines "$dir/engine.log" |
        awk '$1 == "kept" { kept = $2 " " $3 " " $4 " " $5 }
             $1 == "candidate" { figure[$2 " " $3 " " $4 " " $5] = $6 " " $7 " " $8 }
             END { if (kept in figure) print figure[kept] }')
    if [[ -z $figures ]]; then
        note "$label: no figures for the kept candidate"
        return 1
    fi
    if ! summary=$(tclsh "$checker" summary "$dir/problem.txt" "$dir/solution.txt" 2>&1); then
        note "$label: summary failed, $(head -c 160 <<<"$summary")"
        return 1
    fi

    # spread from the predictions, trunk from the summary record, slew from
    # the predictions and the planned buffer and mux input slews
    written=$(awk -v summary="$summary" '
        BEGIN {
            count = split(summary, lines, "\n")
            for (i = 1; i <= count; i++) {
                n = split(lines[i], field, " ")
                for (j = 1; j < n; j++) if (field[j] == "spread") { spreads++; if (field[j + 1] + 0 > spread) spread = field[j + 1] + 0 }
            }
        }
        $1 == "summary" && $2 == "wirecap" && $4 == "pincap" { trunk = $3 + $5; summaries++ }
        $1 == "predict" && $6 > slew { slew = $6 }
        $1 == "inslew" && $5 > slew { slew = $5 }
        END { if (spreads && summaries == 1) print spread, trunk, slew }' "$dir/solution.txt")
    if [[ -z $written ]]; then
        note "$label: no spread or summary record to compare with"
        return 1
    fi
    awk -v logged="$figures" -v written="$written" -v label="$label" 'BEGIN {
        split(logged, a, " "); split(written, b, " "); split("spread trunk slew", name, " ")
        for (i = 1; i <= 3; i++) {
            difference = a[i] - b[i]
            if (difference > 0.02 || difference < -0.02) { printf "%s: kept %s %s, written %s\n", label, name[i], a[i], b[i]; bad = 1 }
        }
        exit bad }' >"$dir/kept_written.txt" || note "$(paste -sd';' "$dir/kept_written.txt")"
    [[ $why == "$before" ]]
}

# selection_order DIR LABEL: the kept candidate is one that the order picks.
# A figure within 0.001 of a limit or of the best counts either way, because
# the log rounds to six digits.
selection_order() {
    local dir=$1 label=$2 limit output before=$why
    limit=$(awk '$1 == "limit" && $2 == "slew" { print $3; exit }' "$dir/problem.txt")
    if [[ -z $limit ]]; then
        note "$label: no slew limit in the problem"
        return 1
    fi
    output=$(candidate_lines "$dir/engine.log" | awk -v planned="$(awk -v l="$limit" 'BEGIN { print 0.9 * l }')" -v stop=4 -v eps=0.001 -v sets=${#rule_sets[@]} '
        function pick(slew_limit, spread_limit,   i, within, met, found, best) {
            for (i = 1; i <= n; i++) if (slew[i] <= slew_limit) within++
            for (i = 1; i <= n; i++) pool[i] = !within || slew[i] <= slew_limit
            for (i = 1; i <= n; i++) if (pool[i] && spread[i] <= spread_limit) met++
            for (i = 1; i <= n; i++) {
                open[i] = pool[i] && (!met || spread[i] <= spread_limit)
                key[i] = met ? trunk[i] : spread[i]
                if (open[i] && (!found || key[i] < best)) { best = key[i]; found = 1 }
            }
            for (i = 1; i <= n; i++) if (open[i] && key[i] <= best + eps) allowed[i] = 1
        }
        $1 == "candidate" { n++; set[n] = $2 " " $3 " " $4 " " $5; spread[n] = $6 + 0; trunk[n] = $7 + 0; slew[n] = $8 + 0 }
        $1 == "kept" { kept = $2 " " $3 " " $4 " " $5 }
        END {
            for (i = 1; i <= n; i++) if (set[i] == kept) k = i
            if (n != sets || !k) { print "no " sets " candidates and a kept one in the log"; exit 1 }
            pick(planned - eps, stop - eps); pick(planned - eps, stop + eps)
            pick(planned + eps, stop - eps); pick(planned + eps, stop + eps)
            if (allowed[k]) exit 0
            for (i = 1; i <= n; i++) if (allowed[i]) picked = picked (picked == "" ? "" : " or ") set[i]
            printf "kept %s, the order picks %s (", kept, picked
            for (i = 1; i <= n; i++) printf "%s%s %.3f ps %.3f fF %.3f ps", (i > 1 ? ", " : ""), set[i], spread[i], trunk[i], slew[i]
            printf ", planned slew %.1f ps)\n", planned
            exit 1
        }')
    [[ $? -eq 0 ]] || note "$label: $output"
    [[ $why == "$before" ]]
}

# Every round-0 solve names one rule set, the one its log keeps, and
# writes the kept candidate's trunk
add_test engine candidate_rule_records
test_candidate_rule_records() {
    local name dir
    for name in small_good two_clocks_mux three_clocks one_direction shared_driver_a; do
        logged_dir "$name" || continue
        candidates_logged "$dir" "$name" || continue
        kept_is_written "$dir" "$name"
    done
    [[ -z $why ]]
}

# Within the planned slew first, then the lightest within the stop spread,
# else the least spread
add_test engine candidate_selection_order
test_candidate_selection_order() {
    local name dir
    for name in "${solving_cases[@]}"; do
        logged_dir "$name" || continue
        selection_order "$dir" "$name"
    done
    [[ -z $why ]]
}

# Rounds after the first

# round_after DIR ROUND CORRECTION [ARGS]: solves DIR/roundROUND from the
# solution of the round before and the given correction
round_after() {
    local dir=$1 round=$2 correction=$3
    shift 3
    mkdir -p "$dir/round$round"
    cp "$dir/round0/problem.txt" "$dir/round$round/problem.txt"
    solve_file "$dir/round$round" --correction "$correction" --previous "$dir/round$((round - 1))/solution.txt" "$@"
}

# same_trunk A B LABEL: the solutions in A and B differ at most in their
# round and anchor records and in what each says it did (retune, rebuild),
# and their SPEFs not at all
same_trunk() {
    local a=$1 b=$2 label=$3 difference
    difference=$(diff <(grep -Ev '^(round|anchor|retune|rebuild) ' "$a/solution.txt") \
        <(grep -Ev '^(round|anchor|retune|rebuild) ' "$b/solution.txt") |
        grep -m 2 '^[<>]' | cut -c 1-120 | paste -sd';' -)
    [[ -z $difference ]] || note "$label: the solution changed ($difference)"
    cmp -s <(grep -v '^\*DATE' "$a/trunk.spef") <(grep -v '^\*DATE' "$b/trunk.spef") || note "$label: the SPEF changed"
}

# record_format DIR LABEL: the solution passes the format check
record_format() {
    local output
    output=$(tclsh "$checker" format "$1/solution.txt") || note "$2: $(echo "$output" | sed 's/^ *//' | head -n 3 | paste -sd';' -)"
}

# A correction equal to the previous prediction retunes no merge and writes
# the previous trunk again, after round 0 and after a round that retuned
add_test engine retune_zero_residual
test_retune_zero_residual() {
    local name dir round
    for name in two_clocks_mux shared_driver_a far_and_mux; do
        dir=$scratch/retune_zero_residual/$name
        solve_missable "$name" "$dir/round0" || continue
        for round in 1 2; do
            tclsh "$checker" correction "$dir/round$((round - 1))/solution.txt" $round "$dir/correction$round.txt" ||
                { note "$name: no correction written"; continue 2; }
            round_after "$dir" $round "$dir/correction$round.txt" || continue 2
            [[ $(awk '$1 == "retune"' "$dir/round$round/solution.txt") == "retune 0" ]] ||
                note "$name round $round: '$(awk '$1 == "retune" || $1 == "rebuild"' "$dir/round$round/solution.txt" | head -c 80)', not 'retune 0'"
            same_trunk "$dir/round$((round - 1))" "$dir/round$round" "$name round $round"
            record_format "$dir/round$round" "$name round $round"
        done
    done

    # after a retune
    dir=$scratch/retune_zero_residual/after_retune
    solve_missable two_clocks_mux "$dir/round0" || return 1
    tclsh "$checker" correction "$dir/round0/solution.txt" 1 "$dir/correction1.txt" \
        u_core_1_1/ck:func:slow:3.0 u_core_1_1/ck:sync:slow:3.0 u_core_1_1/ck:func:fast:1.2 u_core_1_1/ck:sync:fast:1.2 \
        u_mem_0/ck_loc:sync:slow:-2.5 u_mem_0/ck_loc:func:slow:-2.5
    round_after "$dir" 1 "$dir/correction1.txt" || return 1
    [[ $(awk '$1 == "retune" { print $2 }' "$dir/round1/solution.txt") -gt 0 ]] || note "after_retune: round 1 retuned nothing"
    tclsh "$checker" correction "$dir/round1/solution.txt" 2 "$dir/correction2.txt"
    round_after "$dir" 2 "$dir/correction2.txt" || return 1
    same_trunk "$dir/round1" "$dir/round2" "after_retune round 2"
    [[ -z $why ]]
}

# knob_sets SOLUTION: one line per merge, net and point, with every knob and
# knobcell record of its sides
knob_sets() {
    awk '$1 == "knob" { key = $2 " " $3 " " $4 } $1 == "knob" || $1 == "knobcell" { set[key] = set[key] "|" $0 }
         END { for (key in set) print key "\t" set[key] }' "$1" | sort
}

# A retune searches only merges that miss their 0.5 ps tolerance under the
# corrected anchors, and the sides of every other merge stay as they were.
# The correction moves the two memory pins behind the mux early at the slow
# corner.
add_test engine retune_missing_merges
test_retune_missing_merges() {
    local dir=$scratch/retune_missing_merges changed searched key count
    solve_missable two_clocks_mux "$dir/round0" || return 1
    tclsh "$checker" correction "$dir/round0/solution.txt" 1 "$dir/correction1.txt" \
        u_mem_0/ck_loc:sync:slow:-2.5 u_mem_0/ck_loc:func:slow:-2.5 u_mem_0/ck_loc:sync:fast:-0.8 u_mem_0/ck_loc:func:fast:-0.8
    round_after "$dir" 1 "$dir/correction1.txt" || return 1
    record_format "$dir/round1" round1

    # merges whose sides changed, and merges the log says were searched
    changed=$(comm -13 <(knob_sets "$dir/round0/solution.txt") <(knob_sets "$dir/round1/solution.txt") | cut -f 1)
    searched=$(awk '$1 == "retune" && $3 == "merge" && $4 == "at" {
            over = 0
            for (i = 8; i + 1 <= NF; i += 2) if ($(i + 1) > 0.5 || $(i + 1) < -0.5) over = 1
            if (!over) print "unmissed", $2, $5, substr($6, 1, length($6) - 1)
            else print $2, $5, substr($6, 1, length($6) - 1) }' "$dir/round1/engine.log" | sort -u)
    while read -r key; do
        [[ -n $key ]] && note "searched a merge within its tolerance: ${key#unmissed }"
    done < <(grep '^unmissed' <<<"$searched")
    [[ -n $changed ]] || note "no merge changed, so the test saw no retune"
    while read -r key; do
        [[ -z $key ]] && continue
        grep -qxF "$key" <<<"$searched" || note "the sides of the merge $key changed, but it was not retuned"
    done <<<"$changed"
    [[ $(knob_sets "$dir/round0/solution.txt" | wc -l) -gt $(grep -c . <<<"$changed") ]] || note "every merge changed"
    count=$(awk '$1 == "retune" { print $2 }' "$dir/round1/solution.txt")
    [[ -n $count && $count -ge $(grep -c . <<<"$changed") ]] ||
        note "retune record '$count' counts fewer merges than the $(grep -c . <<<"$changed") that changed"
    [[ -z $why ]]
}

# The mux tree of two_clocks_mux is balanced in func mode from its mux input,
# while its anchors hold the latency from clk_b. Round 1 moves u_mem_0/ck_loc
# late, and round 2 reports the two memory pins apart by a little, with gains
# that then differ (1.47 and 0.86 at the slow corner). No retune may predict
# a wider spread of the two pins than the timer gave it to start from.
add_test engine retune_mux_tree_gains
test_retune_mux_tree_gains() {
    local dir=$scratch/retune_mux_tree_gains round corner measured predicted
    solve_missable two_clocks_mux "$dir/round0" || return 1
    tclsh "$checker" correction "$dir/round0/solution.txt" 1 "$dir/correction1.txt" \
        u_mem_0/ck_loc:func:slow:8 u_mem_0/ck_loc:func:fast:4.5
    round_after "$dir" 1 "$dir/correction1.txt" || return 1
    tclsh "$checker" correction "$dir/round1/solution.txt" 2 "$dir/correction2.txt" \
        u_mem_0/ck_loc:func:slow:3 u_mem_1/ck_loc:func:slow:-2 u_mem_0/ck_loc:func:fast:2 u_mem_1/ck_loc:func:fast:-1
    round_after "$dir" 2 "$dir/correction2.txt" || return 1
    for round in 1 2; do
        for corner in slow fast; do
            measured=$(awk -v corner=$corner '$1 == "measured" && $2 ~ /\/ck_loc$/ && $3 == "func" && $4 == corner { print $5 }' \
                "$dir/correction$round.txt" | sort -g | awk 'NR == 1 { low = $1 } { high = $1 } END { if (NR == 2) print high - low }')
            predicted=$(awk -v corner=$corner '$1 == "predict" && $2 ~ /\/ck_loc$/ && $3 == "func" && $4 == corner { print $5 }' \
                "$dir/round$round/solution.txt" | sort -g | awk 'NR == 1 { low = $1 } { high = $1 } END { if (NR == 2) print high - low }')
            if [[ -z $measured || -z $predicted ]]; then
                note "round $round $corner: the two memory pins are not both in the correction and the solution"
                continue
            fi
            awk -v a="$predicted" -v b="$measured" 'BEGIN { exit !(a <= b + 0.01) }' ||
                note "round $round $corner: the retune predicts the memory pins $predicted ps apart, the timer had them $measured ps"
        done
    done
    [[ -z $why ]]
}

# u_core_1_1 10 ps late at the slow corner and 2 ps at the fast one, which no
# setting at its merge with u_core_1_0 makes up. The engine rebuilds only
# with at least two rounds left, and otherwise says why it did not.
rebuild_pattern='^rebuild in round 1 at the merge at (-?[0-9.]+) (-?[0-9.]+) (\[[^]]*\])( \[[^]]*\])+: (.+)$'
refused_pattern='^rebuild refused in round 1 at the merge at -?[0-9.]+ -?[0-9.]+ (\[[^]]*\])( \[[^]]*\])+: .+, ([0-9]+) rounds left$'

add_test engine rebuild_rounds_left
test_rebuild_rounds_left() {
    local dir=$scratch/rebuild_rounds_left left line record
    solve_missable two_clocks_mux "$dir/round0" || return 1
    tclsh "$checker" correction "$dir/round0/solution.txt" 1 "$dir/correction1.txt" \
        u_core_1_1/ck:func:slow:10.0 u_core_1_1/ck:sync:slow:10.0 u_core_1_1/ck:func:fast:2.0 u_core_1_1/ck:sync:fast:2.0
    for left in none 1 2; do
        mkdir -p "$dir/left_$left"
        cp -r "$dir/round0" "$dir/left_$left/"
        if [[ $left == none ]]; then
            round_after "$dir/left_$left" 1 "$dir/correction1.txt" || continue
        else
            round_after "$dir/left_$left" 1 "$dir/correction1.txt" --rounds-left $left || continue
        fi
        record_format "$dir/left_$left/round1" "rounds left $left"
        if [[ $left != 2 ]]; then
            line=$(grep -E "$refused_pattern" "$dir/left_$left/round1/engine.log")
            [[ $(grep -c . <<<"$line") -eq 1 ]] || note "rounds left $left: no single 'rebuild refused' line in the log"
            [[ $line =~ $refused_pattern && ${BASH_REMATCH[3]} == "${left/none/0}" ]] ||
                note "rounds left $left: the refusal names ${BASH_REMATCH[3]:-no} rounds left"
            grep -q '^rebuild ' "$dir/left_$left/round1/solution.txt" && note "rounds left $left: a rebuild record"
            grep -Eq '^retune [0-9]+$' "$dir/left_$left/round1/solution.txt" || note "rounds left $left: no retune record"
            continue
        fi
        line=$(grep -E '^rebuild in round' "$dir/left_2/round1/engine.log")
        if [[ $(grep -c . <<<"$line") -ne 1 || ! $line =~ $rebuild_pattern ]]; then
            note "rounds left 2: no single rebuild line in the log ($(head -c 160 <<<"$line"))"
            continue
        fi
        record="rebuild ${BASH_REMATCH[1]} ${BASH_REMATCH[2]} ${BASH_REMATCH[5]}"
        [[ $(grep '^rebuild ' "$dir/left_2/round1/solution.txt") == "$record" ]] ||
            note "rounds left 2: the rebuild record is '$(grep '^rebuild ' "$dir/left_2/round1/solution.txt")', the log says '$record'"
        grep -q '^retune ' "$dir/left_2/round1/solution.txt" && note "rounds left 2: a retune record beside the rebuild"
        candidates_logged "$dir/left_2/round1" "rounds left 2"

        # The anchors restart on the new trunk: the timer agreeing with it
        # keeps the trunk and every gain.
        tclsh "$checker" correction "$dir/left_2/round1/solution.txt" 2 "$dir/left_2/correction2.txt"
        round_after "$dir/left_2" 2 "$dir/left_2/correction2.txt" --rounds-left 1 || continue
        same_trunk "$dir/left_2/round1" "$dir/left_2/round2" "rounds left 2, the round after the rebuild"
        local gains
        gains=$(awk 'FNR == 1 { file++ } $1 == "anchor" { key = $2 " " $3 " " $4; if (file == 1) gain[key] = $7; else if (gain[key] != $7) print key, gain[key], $7 }' \
            "$dir/left_2/round1/solution.txt" "$dir/left_2/round2/solution.txt")
        [[ -z $gains ]] || note "gains moved after the rebuild: $(head -n 3 <<<"$gains" | paste -sd';' -)"
    done
    [[ -z $why ]]
}

# A previous solution that does not give back its own trunk is bad input:
# another rule set, a knob record left out, a prediction the knobs do not
# give, a rule record of the wrong length. So is a rounds-left that is not a
# whole number.
add_test engine previous_solution_checks
test_previous_solution_checks() {
    local dir=$scratch/previous_solution_checks first other variant set pattern
    solve_missable shared_driver_a "$dir/round0" || return 1
    tclsh "$checker" correction "$dir/round0/solution.txt" 1 "$dir/correction1.txt"
    first=$(awk '$1 == "rule" { $1 = ""; sub(/^ +/, ""); print; exit }' "$dir/round0/solution.txt")
    for set in "${rule_sets[@]}"; do [[ $set != "$first" ]] && other=$set; done
    for variant in relabelled knob_missing predict_moved short_rule long_rule; do
        mkdir -p "$dir/$variant"
        rm -f "$dir/$variant/solution.txt" "$dir/$variant/trunk.spef"
        case $variant in
            relabelled) awk -v set="$other" '$1 == "rule" { $0 = "rule " set } { print }' ;;
            knob_missing) awk '$1 == "knob" && !done { done = 1; skip = 1; next } skip && $1 == "knobcell" { next } { skip = 0; print }' ;;
            predict_moved) awk '$1 == "predict" && !done { $5 = sprintf("%.2f", $5 + 1); done = 1 } { print }' ;;
            short_rule) awk -v record="rule ${first% *}" '$1 == "rule" { $0 = record } { print }' ;;
            long_rule) awk -v record="rule $first 4" '$1 == "rule" { $0 = record } { print }' ;;
        esac <"$dir/round0/solution.txt" >"$dir/$variant/previous.txt"
        if cmp -s "$dir/round0/solution.txt" "$dir/$variant/previous.txt"; then
            note "$variant: the edit changed nothing"
            continue
        fi
        engine_run "$dir/$variant" solve --problem "$dir/round0/problem.txt" --out "$dir/$variant/solution.txt" \
            --spef "$dir/$variant/trunk.spef" --correction "$dir/correction1.txt" --previous "$dir/$variant/previous.txt" || return 1
        [[ $status -eq 2 ]] || note "$variant: solve exited $status, expected 2"
        case $variant in
            relabelled | knob_missing) pattern='knob records do not fit the trunk of rule' ;;
            predict_moved) pattern='where it predicts' ;;
            *) pattern='rule' ;;
        esac
        grep -q "^dome-engine: error: .*$pattern" "$dir/$variant/stderr" || note "$variant: no error naming '$pattern' ($(head -c 160 "$dir/$variant/stderr"))"
        [[ -e $dir/$variant/solution.txt ]] && note "$variant: a solution was written"
        [[ -e $dir/$variant/trunk.spef ]] && note "$variant: a SPEF was written"
    done
    for variant in -1 two 1.5; do
        rm -f "$dir/left.txt"
        engine_run "$dir" solve --problem "$dir/round0/problem.txt" --out "$dir/left.txt" --correction "$dir/correction1.txt" \
            --previous "$dir/round0/solution.txt" --rounds-left "$variant" || return 1
        [[ $status -eq 2 ]] || note "--rounds-left $variant: solve exited $status, expected 2"
        [[ -e $dir/left.txt ]] && note "--rounds-left $variant: a solution was written"
    done
    [[ -z $why ]]
}

# With 600 MB stacks in a 1.5 GB address space the third candidate's thread
# cannot start. That candidate must be built in turn, and the solution must
# equal the unconstrained one.
add_test engine thread_start_failure
test_thread_start_failure() {
    local dir=$scratch/thread_start_failure
    solve_once small_good || return 1
    mkdir -p "$dir"
    rm -f "$dir/solution.txt"
    (ulimit -s 600000 -v 1500000 && exec "$engine" solve --problem "$scratch/solve/small_good/problem.txt" \
        --out "$dir/solution.txt" --log "$dir/engine.log") >"$dir/stdout" 2>"$dir/stderr"
    status=$?
    [[ $status -eq 0 ]] || note "solve exited $status: $(head -c 200 "$dir/stderr")"
    grep -q 'threads started, the other candidates are built in turn' "$dir/engine.log" 2>/dev/null ||
        note "every thread started, so the limit tested nothing"
    cmp -s "$dir/solution.txt" "$scratch/solve/small_good/solution.txt" || note "the solution differs from the unconstrained one"
    [[ -z $why ]]
}

# Placed clock mux

# The solution of a problem with a muxfree record moves the mux to free
# sites, and every clock's trunk latency and target drop against the same
# floorplan with the mux kept. The kept mux of 499/266 ps (SS/FF) trunk
# latency for clk_a falls to about 367/195 ps with the mux where
# two_clocks_mux has it, so 10% of the trunk latency and 10 ps of target
# leave room for a placement short of the best.
add_test engine mux_placement_far
test_mux_placement_far() {
    local dir=$scratch/mux_placement_far output
    solve_missable far_mux_kept "$dir/kept" || return 1
    legal_or_missed "$dir/kept" "$status"
    grep -q '^place ' "$dir/kept/solution.txt" && note "kept: a place record without a muxfree record"

    solve_missable far_mux "$dir/free" || return 1
    legal_or_missed "$dir/free" "$status"
    [[ $(grep -c '^place u_mux ' "$dir/free/solution.txt") -eq 1 ]] || note "free: no place record for u_mux"
    output=$(tclsh "$checker" mux-repeater "$dir/free/problem.txt" "$dir/free/solution.txt") ||
        note "free: $(echo "$output" | paste -sd';' -)"
    output=$(tclsh "$checker" latency-drop "$dir/free/problem.txt" "$dir/kept/solution.txt" "$dir/free/solution.txt" 0.10 10) ||
        note "$(echo "$output" | head -n 6 | sed 's/^ *//' | paste -sd';' -)"
    echo "$output" >"$dir/latency.txt"
    [[ -z $why ]]
}

# Closed loop against a stand-in timer

# drive_loop CASE DIR ERROR...: runs the engine on CASE round after round as
# the front end does (eight rounds at most, stop at a worst spread of 4 ps),
# timed by the checker's stand-in timer with the given error (@ROUND0@
# stands for the round-0 solution). Each round is in DIR/roundN, and
# DIR/rounds.txt has a line per round: round, worst spread, whether the tree
# left the round-0 tree, rule set, retune count, rebuild records.
drive_loop() {
    local name=$1 dir=$2 limit=8 round=0 output spread departs rule retune next
    shift 2
    local error=("${@//@ROUND0@/$dir/round0/solution.txt}")
    rm -rf "$dir"
    solve_missable "$name" "$dir/round0" || return 1
    : >"$dir/rounds.txt"
    while true; do
        next=$((round + 1))
        if ! output=$(tclsh "$checker" stand-in-timer "$dir/round0/problem.txt" "$dir/round$round/solution.txt" $next \
            "$dir/correction$next.txt" "${error[@]}" 2>&1); then
            note "round $round: the stand-in timer failed, $(head -c 200 <<<"$output")"
            return 1
        fi
        read -r _ spread _ departs <<<"$output"
        rule=$(awk '$1 == "rule" { $1 = ""; sub(/^ +/, ""); gsub(/ /, "_"); print; exit }' "$dir/round$round/solution.txt")
        retune=$(awk '$1 == "retune" { print $2; exit }' "$dir/round$round/solution.txt")
        echo "$round $spread $departs ${rule:--} ${retune:--} $(grep -c '^rebuild ' "$dir/round$round/solution.txt")" >>"$dir/rounds.txt"
        awk -v spread="$spread" 'BEGIN { exit !(spread <= 4.0) }' && break
        [[ $next -lt $limit ]] || break
        mkdir -p "$dir/round$next"
        cp "$dir/round0/problem.txt" "$dir/round$next/problem.txt"
        solve_file "$dir/round$next" --correction "$dir/correction$next.txt" --previous "$dir/round$round/solution.txt" \
            --rounds-left $((limit - next - 1)) || { note "in round $next"; return 1; }
        round=$next
    done
}

# rounds_text DIR: round:spread pairs for a message
rounds_text() { awk '{ printf "%s%s:%s", (NR > 1 ? " " : ""), $1, $2 }' "$1/rounds.txt"; }

# kept_tree DIR FROM TO LABEL: round TO keeps the tree of round FROM
kept_tree() {
    local dir=$1 output
    output=$(tclsh "$checker" tree-changes "$dir/round0/problem.txt" "$dir/round$2/solution.txt" "$dir/round$3/solution.txt") ||
        note "$4: $(echo "$output" | head -n 3 | sed 's/^ *//' | paste -sd';' -)"
}

# R28: with an error that stays as long as the tree does and that stages
# and detours can take up (the same at both corners but for the stage ratio
# of 1.6), the loop on two_clocks_mux must settle. Every later round keeps
# the rule set, the sink groups and the repeaters of round 0 and says how
# many merges it retuned.
add_test engine loop_settles_two_clocks_mux
test_loop_settles_two_clocks_mux() {
    local dir=$scratch/loop_settles_two_clocks_mux round spread departs rule retune rebuilds first=""
    drive_loop two_clocks_mux "$dir" settle 2 3.0 || return 1
    while read -r round spread departs rule retune rebuilds; do
        if [[ $round -eq 0 ]]; then
            first=$rule
            continue
        fi
        [[ $rule == "$first" ]] || note "round $round: rule set $rule, round 0 $first"
        [[ $retune == - ]] && note "round $round: no retune record"
        [[ $rebuilds -eq 0 ]] || note "round $round: a rebuild record"
        kept_tree "$dir" 0 "$round" "round $round"
    done <"$dir/rounds.txt"
    awk 'END { exit !($2 <= 4.0) }' "$dir/rounds.txt" || note "no round within 4 ps ($(rounds_text "$dir"))"
    [[ -z $why ]]
}

# R29: the timer puts u_core_1_1 12 ps late at SS and 8 ps early at FF for
# as long as the tree of round 0 stands, which no stage, detour or repeater
# size can take up, and adds nothing on any other tree. The engine must
# rebuild once, keep the rebuilt tree and meet within two rounds after it.
# The round that rebuilt, run again with one round left or none, must retune
# the tree it was given instead.
add_test engine loop_rebuild_after_stall
test_loop_rebuild_after_stall() {
    local dir=$scratch/loop_rebuild_after_stall round spread departs rule retune rebuilds
    local rebuilt="" last=0 left variant record line output
    drive_loop two_clocks_mux "$dir" stall @ROUND0@ u_core_1_1/ck 12 -8 || return 1
    while read -r round spread departs rule retune rebuilds; do
        last=$round
        [[ $round -eq 0 ]] && continue
        [[ $retune == - && $rebuilds -eq 0 ]] && note "round $round: neither a retune nor a rebuild record"
        if [[ $rebuilds -gt 0 ]]; then
            [[ -z $rebuilt ]] || note "round $round rebuilds again, after round $rebuilt"
            [[ $rebuilds -eq 1 ]] || note "round $round: $rebuilds rebuild records"
            [[ -n $rebuilt ]] || rebuilt=$round
        elif [[ -z $rebuilt ]]; then
            kept_tree "$dir" 0 "$round" "round $round, before any rebuild"
        else
            kept_tree "$dir" "$rebuilt" "$round" "round $round, after the rebuild"
        fi
    done <"$dir/rounds.txt"
    if [[ -z $rebuilt ]]; then
        note "no round rebuilt ($(rounds_text "$dir"))"
        return 1
    fi
    awk 'END { exit !($2 <= 4.0) }' "$dir/rounds.txt" || note "no round within 4 ps ($(rounds_text "$dir"))"
    [[ $last -le $((rebuilt + 2)) ]] || note "round $rebuilt rebuilt, and the loop ran to round $last ($(rounds_text "$dir"))"
    awk 'END { exit !($3 == 1) }' "$dir/rounds.txt" || note "the last round is on the tree of round 0"
    [[ $((8 - rebuilt - 1)) -ge 2 ]] || note "round $rebuilt rebuilt with $((8 - rebuilt - 1)) rounds left"

    # Record and log line
    record=$(awk '$1 == "rebuild" { print $2, $3; exit }' "$dir/round$rebuilt/solution.txt")
    line=$(grep -m 1 "^rebuild in round $rebuilt at the merge at " "$dir/round$rebuilt/engine.log")
    if [[ -z $line ]]; then
        note "the log of round $rebuilt has no 'rebuild in round $rebuilt at the merge at' line"
    else
        awk -v record="$record" '{
            split(record, xy, " ")
            y = $10
            sub(/:$/, "", y)
            if (($9 - xy[1]) ^ 2 > 1e-4 || (y - xy[2]) ^ 2 > 1e-4 || $0 !~ /: [^ ]/) exit 1
        }' <<<"$line" || note "log line '$line' does not give the record's merge $record and a reason"
    fi

    # The same round with fewer rounds left
    for left in 0 1 2; do
        variant=$dir/left$left
        mkdir -p "$variant"
        cp "$dir/round0/problem.txt" "$variant/problem.txt"
        solve_file "$variant" --correction "$dir/correction$rebuilt.txt" --previous "$dir/round$((rebuilt - 1))/solution.txt" \
            --rounds-left "$left" || { note "with $left rounds left"; continue; }
        if [[ $left -ge 2 ]]; then
            grep -q '^rebuild ' "$variant/solution.txt" || note "with $left rounds left: no rebuild record"
        else
            grep -q '^rebuild ' "$variant/solution.txt" && note "with $left rounds left: a rebuild record"
            output=$(tclsh "$checker" tree-changes "$variant/problem.txt" "$dir/round$((rebuilt - 1))/solution.txt" "$variant/solution.txt") ||
                note "with $left rounds left, the tree changed: $(echo "$output" | head -n 2 | sed 's/^ *//' | paste -sd';' -)"
        fi
    done
    [[ -z $why ]]
}

# A correction that equals the previous prediction leaves nothing to retune:
# the round writes the trunk it was given, with its predictions, as the
# last round (no rounds left) and as an early one (six left)
add_test engine retune_zero_residual
test_retune_zero_residual() {
    local name dir base left run output
    for name in small_good shared_driver_a two_clocks_mux; do
        solved_dir "$name" || continue
        base=$dir
        run=$scratch/retune_zero_residual/$name
        mkdir -p "$run"
        tclsh "$checker" correction "$base/solution.txt" 1 "$run/correction.txt" || { note "$name: no correction written"; continue; }
        for left in none 6; do
            dir=$run/left_$left
            mkdir -p "$dir"
            cp "$base/problem.txt" "$dir/problem.txt"
            if [[ $left == none ]]; then
                solve_file "$dir" --correction "$run/correction.txt" --previous "$base/solution.txt" || { note "$name"; continue; }
            else
                solve_file "$dir" --correction "$run/correction.txt" --previous "$base/solution.txt" --rounds-left "$left" ||
                    { note "$name, $left rounds left"; continue; }
            fi
            cmp -s <(tclsh "$checker" geometry "$base/solution.txt") <(tclsh "$checker" geometry "$dir/solution.txt") ||
                note "$name, rounds left $left: cells, wires or vias changed ($(diff <(tclsh "$checker" geometry "$base/solution.txt") \
                    <(tclsh "$checker" geometry "$dir/solution.txt") | grep -m 1 '^[<>]'))"
            cmp -s <(grep -E '^(net|load) ' "$base/solution.txt" | sort) <(grep -E '^(net|load) ' "$dir/solution.txt" | sort) ||
                note "$name, rounds left $left: nets or loads changed"
            output=$(tclsh "$checker" same-predictions "$base/solution.txt" "$dir/solution.txt") ||
                note "$name, rounds left $left: predictions moved, $(echo "$output" | head -n 2 | sed 's/^ *//' | paste -sd';' -)"
            [[ $(awk '$1 == "retune" { print $2 }' "$dir/solution.txt") == 0 ]] ||
                note "$name, rounds left $left: retune record '$(grep -m 1 '^retune' "$dir/solution.txt")', expected 'retune 0'"
            grep -q '^rebuild ' "$dir/solution.txt" && note "$name, rounds left $left: a rebuild record"
        done
    done
    [[ -z $why ]]
}
