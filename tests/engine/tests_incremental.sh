# Incremental mode: a changed problem solved against a base problem and the
# engine's own round-0 solution of it

incremental=$here/incremental.tcl

# Base runs, solved once per run
declare -A incremental_bases
incremental_base() {
    local name=$1 saved=$why
    base=$scratch/incremental/base/${name//\//_}
    if [[ -z ${incremental_bases[$name]:-} ]]; then
        why=""
        if solve_missable "$name" "$base"; then
            [[ $status -eq 0 ]] || note "exited $status"
        fi
        incremental_bases[$name]=${why:-ok}
        why=$saved
    fi
    if [[ ${incremental_bases[$name]} != ok ]]; then
        note "base run of $name: ${incremental_bases[$name]}"
        return 1
    fi
}

# incremental_solve DIR BASE [ARGS]: solves DIR/problem.txt against the base
# run in BASE, which must meet its targets (exit 0), with a legal solution
# and every record of an incremental run consistent with both trunks
incremental_solve() {
    local dir=$1 base_dir=$2 output
    shift 2
    solve_file "$dir" --base-problem "$base_dir/problem.txt" --base "$base_dir/solution.txt" "$@" || return 1
    if [[ $status -ne 0 ]]; then
        note "solve exited $status: $(grep -m 2 '^miss ' "$dir/solution.txt" | cut -c 1-160 | paste -sd';' -)"
        return 1
    fi
    legal "$dir"
    incremental_check "$dir" "$base_dir" records
}

# incremental_check DIR BASE COMMAND [ARGS]: one command of the checker
incremental_check() {
    local dir=$1 base_dir=$2 command=$3 output
    shift 3
    output=$(tclsh "$incremental" "$command" "$base_dir/problem.txt" "$base_dir/solution.txt" \
        "$dir/problem.txt" "$dir/solution.txt" "$@" 2>&1)
    local code=$?
    echo "$output" >"$dir/$command.txt"
    if [[ $code -ne 0 ]]; then
        note "$command: $(echo "$output" | sed -n '/^violations:$/,$p' | sed '1d' | head -n 4 | sed 's/^ *//' | paste -sd';' -)"
        return 1
    fi
}

# Sinks below a net, or below a cell's output net, in a solution
sinks_below_object() {
    awk -v kind="$2" -v name="$3" '
        FNR == NR { if ($1 == "sink") sink[$2] = 1; next }
        $1 == "net" { driver[$2] = $3; split($3, part, "/"); out[part[1]] = $2 }
        $1 == "load" { loads[$2] = loads[$2] " " $3 }
        function walk(net,   n, pins, i, inst) {
            n = split(loads[net], pins, " ")
            for (i = 1; i <= n; i++) {
                if (pins[i] in sink) { print pins[i]; continue }
                inst = pins[i]; sub(/\/.*/, "", inst)
                if (inst in out) walk(out[inst])
            }
        }
        END { walk(kind == "cell" ? out[name] : name) }' "$1/problem.txt" "$1/solution.txt" | sort -u | paste -sd' ' -
}

# R5: a moved port under a shared driver

add_test incremental incremental_r5_moved_port
test_incremental_r5_moved_port() {
    local dir=$scratch/incremental/r5_moved_port output
    incremental_base shared_driver_a || return 1
    mkdir -p "$dir"
    render shared_driver_b "$dir/problem.txt" || return 1
    incremental_solve "$dir" "$base" || return 1
    incremental_check "$dir" "$base" released u_next/ck
    incremental_check "$dir" "$base" shared-driver u_next/ck
    incremental_check "$dir" "$base" kept-trunk strict
    grep -q '^shift ' "$dir/solution.txt" && note "a target moved: $(grep -m 1 '^shift ' "$dir/solution.txt")"

    # A kept sibling whose path changed gets a new prediction
    output=$(tclsh "$checker" retimed "$base/problem.txt" "$base/solution.txt" "$dir/problem.txt" "$dir/solution.txt") ||
        note "$(echo "$output" | grep -v ': path' | sed 's/^ *//' | paste -sd';' -)"
    [[ -z $why ]]
}

# R26: the rebuilt branches are built under the base trunk's rule set and no
# other candidate is built
add_test incremental incremental_r26_rule_kept
test_incremental_r26_rule_kept() {
    local dir=$scratch/incremental/r26_rule_kept rule set
    incremental_base shared_driver_a || return 1
    mkdir -p "$dir"
    render shared_driver_b "$dir/problem.txt" || return 1
    incremental_solve "$dir" "$base" || return 1
    rule=$(awk '$1 == "rule" { $1 = ""; sub(/^ +/, ""); print }' "$base/solution.txt")
    [[ -n $rule ]] || { note "the base solution has no rule record"; return 1; }
    [[ $(awk '$1 == "rule" { $1 = ""; sub(/^ +/, ""); print }' "$dir/solution.txt") == "$rule" ]] ||
        note "rule '$(grep '^rule ' "$dir/solution.txt" | paste -sd';' -)', the base trunk's is '$rule'"
    for set in "${rule_sets[@]}"; do
        [[ $set == "$rule" ]] && continue
        grep -q "$set" "$dir/engine.log" && note "the log names the rule set '$set': $(grep -m 1 "$set" "$dir/engine.log")"
    done
    [[ -z $why ]]
}

# R7: the cores are slower and nothing on their paths can be removed, so the
# targets move and the tiles' subtree takes the delay once at its root
add_test incremental incremental_r7_slower_partition
test_incremental_r7_slower_partition() {
    local dir=$scratch/incremental/r7_slower_partition padding
    incremental_base incremental/padded_group || return 1
    mkdir -p "$dir"
    render incremental/padded_group_slow_core "$dir/problem.txt" || return 1
    padding=$(tclsh "$incremental" chains "$base/problem.txt" "$base/solution.txt" "$base/problem.txt" "$base/solution.txt" \
        u_core_0/ck u_core_1/ck | awk 'NF > 1')
    [[ -z $padding ]] || { note "the base trunk has delay stages on the cores' paths: $padding"; return 1; }
    incremental_solve "$dir" "$base" || return 1
    incremental_check "$dir" "$base" released u_core_0/ck u_core_1/ck
    incremental_check "$dir" "$base" shift
    incremental_check "$dir" "$base" kept-trunk
    [[ -z $why ]]
}

# R30: all four tiles are slower and share padding above them, which goes
# first, so no target moves
add_test incremental incremental_r30_shared_padding
test_incremental_r30_shared_padding() {
    local dir=$scratch/incremental/r30_shared_padding tiles="u_tile_0/ck u_tile_1/ck u_tile_2/ck u_tile_3/ck" shared
    incremental_base incremental/padded_group || return 1
    mkdir -p "$dir"
    render incremental/padded_group_slow_tile "$dir/problem.txt" || return 1

    # A delay stage above all four tiles
    # shellcheck disable=SC2086
    shared=$(tclsh "$incremental" chains "$base/problem.txt" "$base/solution.txt" "$base/problem.txt" "$base/solution.txt" $tiles |
        awk '{ for (i = 2; i <= NF; i++) count[$i]++ } END { for (cell in count) if (count[cell] == 4) print cell }')
    [[ -n $shared ]] || { note "the base trunk has no delay stage that all four tiles share"; return 1; }

    incremental_solve "$dir" "$base" || return 1
    # shellcheck disable=SC2086
    incremental_check "$dir" "$base" released $tiles
    grep -q '^shift ' "$dir/solution.txt" && note "a target moved: $(grep -m 1 '^shift ' "$dir/solution.txt")"
    incremental_check "$dir" "$base" latency-kept 2.0
    # shellcheck disable=SC2086
    incremental_check "$dir" "$base" trunk-drop 14.0 6.0 $tiles
    incremental_check "$dir" "$base" kept-trunk strict
    [[ -z $why ]]
}

# A changed view of one master releases its sinks and nothing else
add_test incremental incremental_changed_view
test_incremental_changed_view() {
    local dir=$scratch/incremental/changed_view
    incremental_base two_clocks_mux || return 1
    mkdir -p "$dir"
    render incremental/two_clocks_mux_fast_mem "$dir/problem.txt" || return 1
    incremental_solve "$dir" "$base" || return 1
    incremental_check "$dir" "$base" released u_mem_0/ck_net u_mem_0/ck_loc u_mem_1/ck_net u_mem_1/ck_loc
    incremental_check "$dir" "$base" kept-trunk strict
    grep -q '^shift ' "$dir/solution.txt" && note "a target moved: $(grep -m 1 '^shift ' "$dir/solution.txt")"
    [[ -z $why ]]
}

# Rounds after the first lay the previous round's knobs on the incremental
# trunk. The base is a retuned round, so the kept sinks start with its
# anchors, and the stand-in timer moves u_left/ck by 45 ps and back, which
# moves the retuned pins by tens of ps and gives them gains of their own.
# Each round's predictions must follow from its anchor records and the next
# round's model within the rounding of the files (0.006 ps), because the next
# round allows 0.02 ps and a gain carried to more digits than its record
# left 0.023 ps here. The retune of every round holds the kept sinks'
# branches as round 0 does, so no round keeps fewer base cells.
add_test incremental incremental_loop_lays_knobs
test_incremental_loop_lays_knobs() {
    local dir=$scratch/incremental/loop_lays_knobs round deltas output first kept
    incremental_base shared_driver_a || return 1
    rm -rf "$dir"
    mkdir -p "$dir/base" "$dir/round0"
    cp "$base/problem.txt" "$dir/base/problem.txt"
    tclsh "$checker" correction "$base/solution.txt" 1 "$dir/base/correction.txt" \
        u_left/ck:func:slow:3.0 u_right/ck:func:fast:-1.7 || { note "no base correction written"; return 1; }
    solve_file "$dir/base" --correction "$dir/base/correction.txt" --previous "$base/solution.txt" || return 1
    render shared_driver_b "$dir/round0/problem.txt" || return 1
    local options=(--base-problem "$dir/base/problem.txt" --base "$dir/base/solution.txt")
    solve_file "$dir/round0" "${options[@]}" || return 1
    first=$(awk '$1 == "incremental" && $2 == "cells" { print $3 }' "$dir/round0/solution.txt")
    [[ -n $first ]] || { note "round 0 has no incremental record"; return 1; }
    for round in 1 2 3; do
        case $round in
            1) deltas="u_left/ck:func:slow:45 u_left/ck:func:fast:22.3" ;;
            *) deltas="u_left/ck:func:slow:-45 u_right/ck:func:slow:0.7 u_next/ck:func:fast:0.7" ;;
        esac
        mkdir -p "$dir/round$round"
        cp "$dir/round0/problem.txt" "$dir/round$round/problem.txt"
        tclsh "$checker" correction "$dir/round$((round - 1))/solution.txt" $round "$dir/correction$round.txt" $deltas ||
            { note "no correction for round $round"; return 1; }
        solve_file "$dir/round$round" "${options[@]}" --correction "$dir/correction$round.txt" \
            --previous "$dir/round$((round - 1))/solution.txt" || { note "in round $round"; return 1; }
        grep -q "^round $round keeps the trunk" "$dir/round$round/engine.log" ||
            note "round $round: the log does not say that it kept the previous trunk"
        output=$(awk -v round=$((round - 1)) '
            FNR == 1 { file++ }
            $1 == "predict" && file == 1 { predicted[$2 " " $3 " " $4] = $5 }
            $1 == "anchor" && file == 1 { model[$2 " " $3 " " $4] = $5; measured[$2 " " $3 " " $4] = $6; gain[$2 " " $3 " " $4] = $7 }
            $1 == "anchor" && file == 2 { later[$2 " " $3 " " $4] = $5 }
            END {
                for (key in predicted) {
                    if (!(key in model) || !(key in later)) continue
                    off = measured[key] + gain[key] * (later[key] - model[key]) - predicted[key]
                    if (off > 0.006 || off < -0.006) { printf "round %d: %s predicted %s, its anchors give %.4f\n", round, key, predicted[key], predicted[key] + off; exit }
                }
            }' "$dir/round$((round - 1))/solution.txt" "$dir/round$round/solution.txt")
        [[ -z $output ]] || note "$output"

        # The kept sinks' branches keep their base cells in every round
        kept=$(awk '$1 == "incremental" && $2 == "cells" { print $3 }' "$dir/round$round/solution.txt")
        [[ -n $kept && $kept -ge $first ]] || note "round $round keeps ${kept:-no} base cells, round 0 kept $first"
    done
    [[ -z $why ]]
}

# Nothing changed: the base trunk comes back as it was, also with an empty
# list of released records
add_test incremental incremental_unchanged
test_incremental_unchanged() {
    local name dir before
    for name in small_good shared_driver_a two_clocks_mux incremental/padded_group; do
        incremental_base "$name" || continue
        for variant in plain released; do
            dir=$scratch/incremental/unchanged/${name//\//_}/$variant
            mkdir -p "$dir"
            cp "$base/problem.txt" "$dir/problem.txt"
            before=$why
            if [[ $variant == released ]]; then
                : >"$dir/released.txt"
                incremental_solve "$dir" "$base" --released "$dir/released.txt" || continue
            else
                incremental_solve "$dir" "$base" || continue
            fi
            incremental_check "$dir" "$base" unchanged
            incremental_check "$dir" "$base" released
            grep -q '^shift ' "$dir/solution.txt" && note "a target moved: $(grep -m 1 '^shift ' "$dir/solution.txt")"
            [[ $why == "$before" ]] || note "(in $name, $variant)"
        done
    done
    [[ -z $why ]]
}

# R14, R20: a kept buffer's site taken, and a blockage or obstruction over a
# kept wire, release that branch only

# The lowest buffer above u_tile_0/ck in the base solution, and its sinks
taken_cell() {
    awk '$1 == "load" && $3 == "u_tile_0/ck" { net = $2 } $1 == "net" { driver[$2] = $3 }
        END { cell = driver[net]; sub(/\/.*/, "", cell); print cell }' "$1/solution.txt"
}

# problem.txt of DIR: the base problem with the sites under CELL taken out
# of the free runs
take_site() {
    local dir=$1 cell=$2
    # Buffer widths are in the problem file, the cell in the solution file
    awk -v cell="$cell" '
        FNR == 1 { file++ }
        file == 1 { if ($1 == "buffer") width[$2] = $3; next }
        file == 2 { if ($1 == "cell" && $2 == cell) { master = $3; x = $4; y = $5 } next }
        $1 == "free" && $3 == y && $2 <= x + 1e-6 && x < $4 {
            if (x - $2 > 1e-6) printf "free %s %s %.3f %s\n", $2, $3, x, $5
            if ($4 - (x + width[master]) > 1e-6) printf "free %.3f %s %s %s\n", x + width[master], $3, $4, $5
            taken = 1
            next
        }
        { print }
        END { if (!taken || width[master] <= 0) exit 1 }' "$base/problem.txt" "$base/solution.txt" "$base/problem.txt" >"$dir/problem.txt" ||
        { note "no free run holds the site of $cell"; return 1; }
    awk -v cell="$cell" '$1 == "cell" && $2 == cell { print $3, $4, $5 }' "$base/solution.txt" >"$dir/site.txt"
}

# No cell of the solution in DIR overlaps the site in DIR/site.txt
site_left_free() {
    local dir=$1
    awk 'FNR == NR && FILENAME ~ /site.txt$/ { master = $1; x = $2; y = $3; next }
        FILENAME ~ /problem.txt$/ { if ($1 == "buffer") width[$2] = $3; next }
        $1 == "cell" && $5 == y && $4 < x + width[master] - 1e-6 && x < $4 + width[$3] - 1e-6 { print $2; found = 1 }
        END { exit found }' "$dir/site.txt" "$dir/problem.txt" "$dir/solution.txt" >"$dir/on_site.txt" ||
        note "cell $(paste -sd' ' "$dir/on_site.txt") sits on the taken site"
}

add_test incremental incremental_r14_site_taken
test_incremental_r14_site_taken() {
    local dir=$scratch/incremental/r14_site_taken cell expected
    incremental_base incremental/padded_group || return 1
    mkdir -p "$dir"
    cell=$(taken_cell "$base")
    [[ -n $cell ]] || { note "no buffer drives u_tile_0/ck in the base trunk"; return 1; }
    take_site "$dir" "$cell" || return 1
    expected=$(sinks_below_object "$base" cell "$cell")
    incremental_solve "$dir" "$base" || return 1
    # shellcheck disable=SC2086
    incremental_check "$dir" "$base" released $expected
    incremental_check "$dir" "$base" kept-trunk strict
    site_left_free "$dir"
    [[ -z $why ]]
}

add_test incremental incremental_r20_site_taken_record
test_incremental_r20_site_taken_record() {
    local dir=$scratch/incremental/r20_site_taken_record cell expected
    incremental_base incremental/padded_group || return 1
    mkdir -p "$dir"
    cp "$base/problem.txt" "$dir/problem.txt"
    cell=$(taken_cell "$base")
    [[ -n $cell ]] || { note "no buffer drives u_tile_0/ck in the base trunk"; return 1; }
    awk -v cell="$cell" '$1 == "cell" && $2 == cell { print $3, $4, $5 }' "$base/solution.txt" >"$dir/site.txt"
    echo "cell $cell site taken by placed cell dome_test_plant" >"$dir/released.txt"
    expected=$(sinks_below_object "$base" cell "$cell")
    incremental_solve "$dir" "$base" --released "$dir/released.txt" || return 1
    # shellcheck disable=SC2086
    incremental_check "$dir" "$base" released $expected
    incremental_check "$dir" "$base" kept-trunk strict
    site_left_free "$dir"
    [[ -z $why ]]
}

# The longest M7 wire of a net that serves some sinks but not u_tile_0/ck,
# as net x0 y0 x1 y1
obstructed_wire() {
    local net
    awk '$1 == "net" { print $2 }' "$base/solution.txt" | while read -r net; do
        below=$(sinks_below_object "$base" net "$net")
        [[ -n $below && $below != *u_tile_0/ck* ]] || continue
        awk -v net="$net" '$1 == "wire" && $2 == net && $3 == "M7" {
            length_um = ($6 - $4) + ($7 - $5); if (length_um < 0) length_um = -length_um
            print length_um, net, $4, $5, $6, $7 }' "$base/solution.txt"
    done | sort -g | tail -n 1 | cut -d' ' -f2-
}

add_test incremental incremental_r20_blockage_under_wire
test_incremental_r20_blockage_under_wire() {
    local dir=$scratch/incremental/r20_blockage_under_wire wire net x0 y0 x1 y1 box expected
    incremental_base incremental/padded_group || return 1
    mkdir -p "$dir"
    wire=$(obstructed_wire)
    [[ -n $wire ]] || { note "the base trunk has no M7 wire on a branch that leaves out u_tile_0/ck"; return 1; }
    read -r net x0 y0 x1 y1 <<<"$wire"

    # A 2 um keep-out of the nearest partition moved over the wire's middle
    box=$(awk -v x0="$x0" -v y0="$y0" -v x1="$x1" -v y1="$y1" 'BEGIN {
        x = (x0 + x1) / 2; y = (y0 + y1) / 2; printf "%.3f %.3f %.3f %.3f", x - 1, y - 1, x + 1, y + 1 }')
    { cat "$base/problem.txt"; echo "blockage M7 $box macro u_tile_1"; } >"$dir/problem.txt"
    echo "M7 $box" >"$dir/blockage.txt"

    # Every base net with M7 metal in the box goes with its branch
    expected=$(awk -v box="$box" 'BEGIN { split(box, b, " ") }
        $1 == "wire" && $3 == "M7" {
            lx = $4 < $6 ? $4 : $6; hx = $4 < $6 ? $6 : $4; ly = $5 < $7 ? $5 : $7; hy = $5 < $7 ? $7 : $5
            if (lx <= b[3] && hx >= b[1] && ly <= b[4] && hy >= b[2]) print $2 }
        $1 == "via" && ($3 == "VIA67" || $3 == "VIA78") && $4 >= b[1] && $4 <= b[3] && $5 >= b[2] && $5 <= b[4] { print $2 }' \
        "$base/solution.txt" | sort -u | while read -r net; do sinks_below_object "$base" net "$net"; done | tr ' ' '\n' | sort -u | paste -sd' ' -)
    incremental_solve "$dir" "$base" || return 1
    # shellcheck disable=SC2086
    incremental_check "$dir" "$base" released $expected
    incremental_check "$dir" "$base" kept-trunk strict
    [[ -z $why ]]
}

add_test incremental incremental_r20_obstructed_wire_record
test_incremental_r20_obstructed_wire_record() {
    local dir=$scratch/incremental/r20_obstructed_wire_record wire net rest expected
    incremental_base incremental/padded_group || return 1
    mkdir -p "$dir"
    cp "$base/problem.txt" "$dir/problem.txt"
    wire=$(obstructed_wire)
    [[ -n $wire ]] || { note "the base trunk has no M7 wire on a branch that leaves out u_tile_0/ck"; return 1; }
    read -r net rest <<<"$wire"
    echo "net $net wire on M7 crosses routing obstruction" >"$dir/released.txt"
    expected=$(sinks_below_object "$base" net "$net")
    incremental_solve "$dir" "$base" --released "$dir/released.txt" || return 1
    # shellcheck disable=SC2086
    incremental_check "$dir" "$base" released $expected
    incremental_check "$dir" "$base" kept-trunk strict
    awk -v net="$net" '$1 == "delta" && $2 == "net" && $4 == net && $3 == "kept" { found = 1 } END { exit !found }' "$dir/solution.txt" &&
        note "the obstructed net $net is kept"
    [[ -z $why ]]
}

# Bad command lines and inputs: exit 2, a message, nothing written

# incremental_refused DIR LABEL ARGS...: solve with ARGS must stop with exit 2
incremental_refused() {
    local dir=$1 label=$2
    shift 2
    mkdir -p "$dir"
    rm -f "$dir/solution.txt" "$dir/trunk.spef"
    engine_run "$dir" solve --out "$dir/solution.txt" --spef "$dir/trunk.spef" "$@" || return 1
    [[ $status -eq 2 ]] || note "$label: solve exited $status, expected 2"
    grep -q '^dome-engine: error:' "$dir/stderr" || note "$label: no 'dome-engine: error:' message ($(head -c 160 "$dir/stderr"))"
    [[ -e $dir/solution.txt ]] && note "$label: a solution was written"
    [[ -e $dir/trunk.spef ]] && note "$label: a SPEF was written"
    return 0
}

# incremental_accepted DIR ARGS...: the control run beside the refused ones,
# so that an engine without the incremental options fails these tests too
incremental_accepted() {
    local dir=$1
    shift
    mkdir -p "$dir"
    solve_file "$dir" "$@" || { note "the control run failed"; return 1; }
}

add_test incremental incremental_reject_options
test_incremental_reject_options() {
    local dir=$scratch/incremental/reject_options
    incremental_base shared_driver_a || return 1
    mkdir -p "$dir/control"
    render shared_driver_b "$dir/problem.txt" || return 1
    : >"$dir/empty.txt"
    cp "$dir/problem.txt" "$dir/control/problem.txt"
    incremental_accepted "$dir/control" --base-problem "$base/problem.txt" --base "$base/solution.txt" --released "$dir/empty.txt"
    incremental_refused "$dir/base_alone" "--base without --base-problem" --problem "$dir/problem.txt" --base "$base/solution.txt"
    incremental_refused "$dir/problem_alone" "--base-problem without --base" --problem "$dir/problem.txt" --base-problem "$base/problem.txt"
    incremental_refused "$dir/released_alone" "--released without the base" --problem "$dir/problem.txt" --released "$dir/empty.txt"
    incremental_refused "$dir/released_missing" "a missing --released file" --problem "$dir/problem.txt" \
        --base-problem "$base/problem.txt" --base "$base/solution.txt" --released "$dir/absent.txt"
    [[ -z $why ]]
}

add_test incremental incremental_reject_released_lines
test_incremental_reject_released_lines() {
    local dir=$scratch/incremental/reject_released_lines line count=0
    incremental_base shared_driver_a || return 1
    mkdir -p "$dir"
    render shared_driver_b "$dir/problem.txt" || return 1
    mkdir -p "$dir/control"
    cp "$dir/problem.txt" "$dir/control/problem.txt"
    echo "sink u_next/ck view blk_core_moved changed: abstract changed" >"$dir/control/released.txt"
    incremental_accepted "$dir/control" --base-problem "$base/problem.txt" --base "$base/solution.txt" --released "$dir/control/released.txt"
    while read -r line; do
        count=$((count + 1))
        mkdir -p "$dir/$count"
        { echo "sink u_next/ck view blk_core_moved changed: abstract changed"; echo "$line"; } >"$dir/$count/released.txt"
        incremental_refused "$dir/$count" "released line '$line'" --problem "$dir/problem.txt" \
            --base-problem "$base/problem.txt" --base "$base/solution.txt" --released "$dir/$count/released.txt"
    done <<'LINES'
pin u_next/ck moved
sink
cells dome_buf_0 site taken by placed cell dome_test_plant
LINES
    [[ -z $why ]]
}

# A base solution that does not reproduce on the base problem
add_test incremental incremental_reject_base_misfit
test_incremental_reject_base_misfit() {
    local dir=$scratch/incremental/reject_base_misfit other
    incremental_base shared_driver_a || return 1
    mkdir -p "$dir"
    render shared_driver_b "$dir/problem.txt" || return 1
    mkdir -p "$dir/control"
    cp "$dir/problem.txt" "$dir/control/problem.txt"
    incremental_accepted "$dir/control" --base-problem "$base/problem.txt" --base "$base/solution.txt"

    # One knob record left out
    awk '$1 == "knob" && !done { done = 1; skip = 1; next } skip && $1 == "knobcell" { next } { skip = 0; print }' \
        "$base/solution.txt" >"$dir/knob_missing.txt"
    cmp -s "$base/solution.txt" "$dir/knob_missing.txt" && note "the base solution has no knob record to leave out"
    incremental_refused "$dir/knob_missing" "a knob record left out" --problem "$dir/problem.txt" \
        --base-problem "$base/problem.txt" --base "$dir/knob_missing.txt"
    grep -q 'knob' "$dir/knob_missing/stderr" || note "the message does not name the knob that does not fit"

    # The solution of another problem
    incremental_base small_good || return 1
    other=$base
    incremental_base shared_driver_a || return 1
    incremental_refused "$dir/other_problem" "the base solution of another problem" --problem "$dir/problem.txt" \
        --base-problem "$base/problem.txt" --base "$other/solution.txt"
    [[ -z $why ]]
}

# The checker against hand-edited solutions: the base trunk with the records
# of an unchanged run passes, and each edit fails the check that it breaks

# checker_case DIR PROBLEM SOLUTION EDIT: DIR/problem.txt and an edited
# DIR/solution.txt, from the base trunk and the stand-in's records
checker_case() {
    local dir=$1 problem=$2 edit=$3
    mkdir -p "$dir"
    cp "$problem" "$dir/problem.txt"
    { cat "$base/solution.txt"
      tclsh "$incremental" stand-in "$base/problem.txt" "$base/solution.txt" "$dir/problem.txt" "$base/solution.txt"; } |
        awk "$edit" >"$dir/solution.txt"
}

# checker_expect DIR pass|fail COMMAND [ARGS]
checker_expect() {
    local dir=$1 want=$2 command=$3
    shift 3
    if tclsh "$incremental" "$command" "$base/problem.txt" "$base/solution.txt" "$dir/problem.txt" "$dir/solution.txt" "$@" \
        >"$dir/$command.txt" 2>&1; then
        [[ $want == pass ]] || note "$(basename "$dir"): $command passed"
    else
        [[ $want == fail ]] || note "$(basename "$dir"): $command failed, $(sed -n '/^violations:$/,$p' "$dir/$command.txt" | sed '1d' | head -n 2 | paste -sd';' -)"
    fi
}

add_test incremental incremental_checker_selftest
test_incremental_checker_selftest() {
    local dir=$scratch/incremental/checker copy='{ print }' stage slow_tile
    incremental_base incremental/padded_group || return 1
    slow_tile=$scratch/incremental/checker/slow_tile.txt
    mkdir -p "$dir"
    render incremental/padded_group_slow_tile "$slow_tile" || return 1
    stage=$(awk '$1 == "load" && $3 == "u_tile_3/ck" { net = $2 } $1 == "net" { driver[$2] = $3 }
        END { cell = driver[net]; sub(/\/.*/, "", cell); print cell }' "$base/solution.txt")

    checker_case "$dir/same" "$base/problem.txt" "$copy"
    for command in records unchanged released kept-trunk; do checker_expect "$dir/same" pass "$command"; done
    checker_expect "$dir/same" pass kept-trunk strict
    checker_expect "$dir/same" fail released u_tile_0/ck
    checker_expect "$dir/same" fail shift
    checker_expect "$dir/same" fail trunk-drop 14.0 6.0 u_tile_0/ck

    # A kept cell one site off, a record left out, a wrong figure, another base
    checker_case "$dir/moved_cell" "$base/problem.txt" "\$1 == \"cell\" && \$2 == \"$stage\" { \$4 = sprintf(\"%.3f\", \$4 + 0.054) } { print }"
    checker_expect "$dir/moved_cell" fail records
    checker_expect "$dir/moved_cell" fail unchanged
    checker_expect "$dir/moved_cell" fail kept-trunk strict
    checker_case "$dir/no_delta" "$base/problem.txt" '$1 == "delta" && $2 == "cell" && !done { done = 1; next } { print }'
    checker_expect "$dir/no_delta" fail records
    checker_case "$dir/figures" "$base/problem.txt" '$1 == "incremental" { $3 = $3 - 1 } { print }'
    checker_expect "$dir/figures" fail records
    checker_case "$dir/base_round" "$base/problem.txt" '$1 == "base" { $2 = 1 } { print }'
    checker_expect "$dir/base_round" fail records

    # A stage added in front of a kept tile
    checker_case "$dir/stage" "$base/problem.txt" "\$1 == \"cell\" && \$2 == \"$stage\" { print \"cell dome_buf_99\", \$3, sprintf(\"%.3f\", \$4 + 2.16), \$5, \$6 } { print }"
    checker_expect "$dir/stage" fail unchanged
    checker_expect "$dir/stage" fail records

    # Sinks of one unchanged subtree moved apart, by 0.3 ps (within the merge
    # tolerance) and by 1 ps
    checker_case "$dir/apart_small" "$base/problem.txt" '$1 == "predict" && $2 == "u_tile_0/ck" { $5 = sprintf("%.2f", $5 + 0.3) } { print }'
    checker_expect "$dir/apart_small" pass kept-trunk
    checker_case "$dir/apart" "$base/problem.txt" '$1 == "predict" && $2 == "u_tile_0/ck" { $5 = sprintf("%.2f", $5 + 1.0) } { print }'
    checker_expect "$dir/apart" fail kept-trunk

    # Every sink 10 ps later with its shift, one shift left out, one 3 ps off
    local later='$1 == "predict" { $5 = sprintf("%.2f", $5 + 10) } { print } END { print "shift clk_a func slow 10.00 added at the roots of unchanged subtrees"; print "shift clk_a func fast 10.00 added at the roots of unchanged subtrees" }'
    checker_case "$dir/shifted" "$base/problem.txt" "$later"
    checker_expect "$dir/shifted" pass shift
    checker_expect "$dir/shifted" fail latency-kept 2.0
    checker_case "$dir/shift_missing" "$base/problem.txt" "${later/; print \"shift clk_a func fast*\" \}/ \}}"
    checker_expect "$dir/shift_missing" fail shift
    checker_case "$dir/shift_off" "$base/problem.txt" "${later/func slow 10.00/func slow 13.00}"
    checker_expect "$dir/shift_off" fail shift
    checker_case "$dir/later_small" "$base/problem.txt" '$1 == "predict" { $5 = sprintf("%.2f", $5 + 1.5) } { print }'
    checker_expect "$dir/later_small" pass latency-kept 2.0

    # Slower tiles on the same trunk: their trunk part falls by 18/10 ps, and
    # a tile with a changed view that is kept
    checker_case "$dir/slow_tile" "$slow_tile" "$copy"
    checker_expect "$dir/slow_tile" pass records
    checker_expect "$dir/slow_tile" pass trunk-drop 14.0 6.0 u_tile_0/ck u_tile_1/ck u_tile_2/ck u_tile_3/ck
    checker_expect "$dir/slow_tile" fail trunk-drop 20.0 6.0 u_tile_0/ck
    checker_case "$dir/slow_tile_kept" "$slow_tile" '$1 == "delta" && $2 == "sink" && $4 == "u_tile_0/ck" { $0 = "delta sink kept u_tile_0/ck u_tile_0/ck" } { print }'
    checker_expect "$dir/slow_tile_kept" fail records

    # The moved port on its old driver, and hung from the driver above
    incremental_base shared_driver_a || return 1
    render shared_driver_b "$dir/port.txt" || return 1
    local sibling='$1 == "delta" && $2 == "sink" && $4 == "u_left/ck" { $0 = "delta sink kept u_left/ck u_left/ck" }'
    checker_case "$dir/port" "$dir/port.txt" "$sibling { print }"
    checker_expect "$dir/port" pass shared-driver u_next/ck
    checker_case "$dir/port_above" "$dir/port.txt" "$sibling"' $1 == "load" && $3 == "u_next/ck" { $2 = "dome_net_1" } { print }'
    checker_expect "$dir/port_above" fail shared-driver u_next/ck
    [[ -z $why ]]
}
