# Placed clock mux: records, free sites, undo and -keep_mux

# Footprints of the partitions of core_and_memory_floorplan (x0 y0 x1 y1)
mux_free_partitions=("8 6 68 36" "80 6 140 36" "8 48 68 84" "80 48 140 84" "8 96 68 132" "80 96 140 132")

# off_partitions X Y WIDTH BOX...: the row's height of sites at X Y overlaps no box
off_partitions() {
    local x=$1 y=$2 width=$3 box
    shift 3
    for box in "$@"; do
        awk -v x="$x" -v y="$y" -v w="$width" -v box="$box" 'BEGIN {
            split(box, b, " ")
            exit !(x < b[3] && x + w > b[1] && y < b[4] && y + 0.27 > b[2])
        }' && note "the mux at $x $y overlaps the partition at $box"
    done
}

add_test engine mux_place_records
test_mux_place_records() {
    local output count spot clock corner
    solved_dir mux_free || return 1
    legal_or_missed "$dir" "$status"
    output=$(tclsh "$checker" format "$dir/solution.txt") || note "$(echo "$output" | sed 's/^ *//' | paste -sd';' -)"
    count=$(grep -c '^place ' "$dir/solution.txt")
    [[ $count -eq 1 ]] || note "$count place records, expected one for u_mux"
    spot=$(awk '$1 == "place" && $2 == "u_mux" { print $3, $4, $5 }' "$dir/solution.txt")
    if [[ -n $spot ]]; then
        read -r x y orient <<<"$spot"
        [[ $x == 140.022 && $y == 137.700 ]] && note "the mux stays in its corner"
        off_partitions "$x" "$y" 0.540 "${mux_free_partitions[@]}"
    fi
    for clock in clk_a clk_b; do
        for corner in slow fast; do
            count=$(awk -v clock="$clock" -v corner="$corner" '$1 == "latest" && $2 == clock && $4 == corner' "$dir/solution.txt" | wc -l)
            [[ $count -eq 1 ]] || note "$count latest records for $clock at $corner"
        done
    done
    grep -q '^latest clk_a u_mux/B1 slow ' "$dir/solution.txt" || note "the mux input does not set the target of clk_a at slow"
    [[ -z $why ]]
}

# Without a muxfree record the mux stays, and its sites are no free sites
add_test engine mux_stays_without_record
test_mux_stays_without_record() {
    solved_dir two_clocks_mux || return 1
    grep -q '^place ' "$dir/solution.txt" && note "a place record without muxfree: $(grep -m1 '^place ' "$dir/solution.txt")"
    grep -q '^latest clk_a ' "$dir/solution.txt" || note "no latest record for clk_a"
    [[ -z $why ]]
}

# The checker refuses a place record off the free sites, so that the two
# tests above can trust it
add_test engine mux_place_checked
test_mux_place_checked() {
    local work=$scratch/mux_place_checked output
    solved_dir mux_free || return 1
    mkdir -p "$work"
    cp "$dir/problem.txt" "$dir/trunk.spef" "$work/"
    awk '$1 == "place" { $3 = "20.034"; $4 = "20.250" } { print }' "$dir/solution.txt" >"$work/solution.txt"
    output=$(tclsh "$checker" legal-any-spread "$work/problem.txt" "$work/solution.txt" "$work/trunk.spef" 2>&1)
    [[ $output == *"mux u_mux at 20.034 20.250 is not on free sites"* ]] ||
        note "a mux placed on a partition passed the check ($(echo "$output" | head -n 2 | paste -sd';' -))"
    awk '$1 == "place" { $5 = "R90" } { print }' "$dir/solution.txt" >"$work/solution.txt"
    output=$(tclsh "$checker" format "$work/solution.txt" 2>&1) &&
        note "a place record in R90 passed the format check"
    [[ -z $why ]]
}

add_test engine reject_muxfree_width
test_reject_muxfree_width() {
    local dir=$scratch/reject_muxfree_width
    rejected "$dir" err_muxfree_width || return 1
    grep -q 'not a whole number of sites' "$dir/stderr" || note "the message does not name the width"
    [[ -z $why ]]
}

# Front end on a small top with a clock mux in the far corner

add_test frontend frontend_mux_placed
test_frontend_mux_placed() {
    local dir=$scratch/frontend/mux_placed kept spot x y orient
    frontend_run soc_fe_mux tracks.txt "$dir" -sdc "func=$frontend_cases/mux_func.sdc" -sdc "sync=$frontend_cases/mux_sync.sdc" || return 1
    [[ $status -eq 0 || $status -eq 4 ]] || note "bin/dome-cts exited $status: $(grep -v '^\[' "$dir/log" | tail -n 1 | head -c 200)"
    grep -qx 'muxfree u_mux 0.540' "$dir/out/problem.txt" 2>/dev/null || note "problem.txt has no muxfree record for u_mux"
    # The mux's own sites are free
    awk '$1 == "free" && $3 == 64.800 && $2 <= 115.020 && $4 >= 115.560 { found = 1 } END { exit !found }' \
        "$dir/out/problem.txt" 2>/dev/null || note "the mux's own sites are not free in problem.txt"
    kept=$(awk '{ print $(NF - 1) }' "$dir/out/runtime.txt" 2>/dev/null)
    spot=$(awk '$1 == "place" && $2 == "u_mux" { print $3, $4, $5 }' "$dir/out/solution.${kept:-0}.txt" 2>/dev/null)
    if [[ -z $spot ]]; then
        note "the kept solution has no place record for u_mux"
    else
        read -r x y orient <<<"$spot"
        off_partitions "$x" "$y" 0.540 "10 20 50 50" "70 20 110 50"
        awk -v x="$x" -v y="$y" -v o="$orient" '$1 == "free" && $3 == y && $2 <= x && $4 >= x + 0.540 && $5 == o { found = 1 }
            END { exit !found }' "$dir/out/problem.txt" || note "the place record $spot lies on no free run of its orientation"
        grep -Eq '^ *set inst \[\$block findInst u_mux\]$' "$dir/out/changes.tcl" || note "the change list does not move u_mux"
        grep -q "^set dome_trunk_cells .*u_mux" "$dir/out/changes.tcl" || note "the change list does not name u_mux a trunk cell"
        grep -Eq "^u_mux +115.020 64.800 R0 +$x $y $orient" "$dir/out/report.txt" ||
            note "the report gives no start and placed location of u_mux"
    fi
    grep -Eq '^clk_a +slow +u_mux/B1 ' "$dir/out/report.txt" 2>/dev/null || note "the report does not name the load that sets clk_a's target"
    [[ $(sha256sum "$dir/start.odb" | cut -d' ' -f1) == $(cat "$dir/start.sha") ]] || note "the start database changed"
    [[ -z $why ]]
}

add_test frontend frontend_keep_mux
test_frontend_keep_mux() {
    local dir=$scratch/frontend/keep_mux
    frontend_run soc_fe_mux tracks.txt "$dir" -sdc "func=$frontend_cases/mux_func.sdc" -sdc "sync=$frontend_cases/mux_sync.sdc" -keep_mux || return 1
    [[ $status -eq 0 || $status -eq 4 ]] || note "bin/dome-cts exited $status: $(grep -v '^\[' "$dir/log" | tail -n 1 | head -c 200)"
    [[ -s $dir/out/problem.txt ]] || { note "no problem.txt"; return 1; }
    grep -q '^muxfree ' "$dir/out/problem.txt" && note "problem.txt has a muxfree record"
    awk '$1 == "free" && $3 == 64.800 && $2 < 115.560 && $4 > 115.020 { found = 1 } END { exit !found }' \
        "$dir/out/problem.txt" && note "the mux's sites are free in problem.txt"
    grep -q '^place ' "$dir"/out/solution.*.txt && note "a solution places the mux"
    # The list puts the kept mux back on its own site
    sed -n '/^if {\[dome_replay::kept cell u_mux\]} {$/,/^}$/p' "$dir/out/changes.tcl" | grep -q '^ *\$inst setLocation 115020 64800$' ||
        note "the change list does not put u_mux at 115020 64800"
    grep -q "^set dome_trunk_cells .*u_mux" "$dir/out/changes.tcl" || note "the change list does not name u_mux a trunk cell"
    grep -Eq "^u_mux +115.020 64.800 R0 +not moved, kept in place" "$dir/out/report.txt" || note "the report does not say that u_mux was kept"
    [[ -z $why ]]
}

# Apply and undo in one session: the mux returns to its place, orientation
# and status
add_test frontend frontend_mux_undo
test_frontend_mux_undo() {
    local dir=$scratch/frontend/mux_undo answer
    mkdir -p "$dir"
    frontend_db soc_fe_mux || return 1
    answer=$(DOME_TEST_DB=$scratch/frontend/db/soc_fe_mux.odb DOME_TEST_OUT=$dir timeout 300 \
        openroad -no_init -no_splash -exit "$frontend_cases/mux_undo.tcl" 2>&1 | grep '^mux_undo:')
    [[ $answer == "mux_undo: 60020 10260 MX FIRM / 115020 64800 R0 PLACED" ]] ||
        note "apply and undo gave '${answer:-nothing}', expected 'mux_undo: 60020 10260 MX FIRM / 115020 64800 R0 PLACED'"
    [[ -z $why ]]
}
