# Incremental runs of the front end on the top with a clock mux. The base is
# a real engine run that places the mux. The incremental runs use the
# stand-in engine, which hands the base trunk back with the records of an
# incremental solution, so only the front end's part is judged here.

base_run=$scratch/frontend/incremental_base

base_run_ready() {
    if [[ -z ${base_run_done:-} ]]; then
        base_run_done=failed
        frontend_run soc_fe_mux tracks.txt "$base_run" -sdc "func=$frontend_cases/mux_func.sdc" \
            -sdc "sync=$frontend_cases/mux_sync.sdc" -rounds 1 || return 1
        [[ -s $base_run/out/changes.tcl ]] || { note "the base run exited $status without a change list"; return 1; }
        grep -q '^place u_mux ' "$base_run/out/solution.0.txt" || { note "the base run does not place u_mux"; return 1; }
        base_run_done=ok
    fi
    [[ $base_run_done == ok ]] || { note "the base run failed"; return 1; }
}

# frontend_incremental_run DIR EDIT [OPTION...]: the tool with -incremental on the
# base's start database edited by EDIT (none, replayed, or an edit of
# edit_start.tcl), status in $status and the engine's calls in DIR/calls
frontend_incremental_run() {
    local dir=$1 edit=$2
    shift 2
    rm -rf "$dir"
    mkdir -p "$dir"
    base_run_ready || return 1
    case $edit in
        none) cp "$base_run/start.odb" "$dir/start.odb" ;;
        replayed)
            DOME_START=$base_run/start.odb DOME_CHANGES=$base_run/out/changes.tcl DOME_OUT=$dir/start.odb \
                timeout 300 openroad -no_init -no_splash -exit "$root/flow/dome/replay.tcl" >"$dir/edit.log" 2>&1
            rm -f "$dir/released.txt" ;;
        *)
            DOME_EDIT_IN=$base_run/start.odb DOME_EDIT_OUT=$dir/start.odb DOME_EDIT=$edit timeout 300 \
                openroad -no_init -no_splash -exit "$here/edit_start.tcl" >"$dir/edit.log" 2>&1 ;;
    esac
    [[ -s $dir/start.odb ]] || { note "edit '$edit' failed: $(tail -n 1 "$dir/edit.log" | head -c 200)"; return 1; }
    sha256sum "$dir/start.odb" | cut -d' ' -f1 >"$dir/start.sha"
    DOME_FAKE_CALLS=$dir/calls timeout 900 "$tool" -db "$dir/start.odb" \
        -sdc "func=$frontend_cases/mux_func.sdc" -sdc "sync=$frontend_cases/mux_sync.sdc" \
        -corner "slow=$frontend_cases/slow.tcl" -corner "fast=$frontend_cases/fast.tcl" \
        -rc "$frontend_cases/rc.tcl" -tracks "$frontend_cases/tracks.txt" -out "$dir/out" \
        -engine "$here/fake_engine.sh" -jobs 2 -keep_mux -incremental "$base_run/out" "$@" >"$dir/log" 2>&1
    status=$?
    [[ $status -ne 124 ]] || { note "bin/dome-cts ran past 900 s"; return 1; }
}

# Nothing changed: the base files reach the engine in every round, the mux
# goes back to the base trunk's site, and the trunk and every kept sink's
# latency come out as in the base
add_test frontend frontend_incremental_plumbing
test_frontend_incremental_plumbing() {
    local dir=$scratch/frontend/incremental_same base_out spot expected seen calls rows
    frontend_incremental_run "$dir" none -rounds 2 -spread 0.001 || return 1
    [[ $status -eq 0 || $status -eq 4 ]] || { note "bin/dome-cts exited $status: $(grep -v '^\[' "$dir/log" | tail -n 1 | head -c 200)"; return 1; }
    base_out=$base_run/out

    # The engine's command lines
    calls=$(grep -c '^solve ' "$dir/calls" 2>/dev/null)
    [[ $calls -eq 2 ]] || note "the engine solved $calls times, expected 2"
    expected="--base-problem $(readlink -f "$base_out")/problem.txt --base $(readlink -f "$base_out")/solution.0.txt --released $(readlink -f "$dir")/out/released.txt"
    seen=$(grep '^solve ' "$dir/calls" | grep -cF -- "$expected")
    [[ $seen -eq $calls ]] || note "$((calls - seen)) of $calls solves lack '$expected'"
    [[ -f $dir/out/released.txt ]] || note "no released.txt"
    [[ -s $dir/out/released.txt ]] && note "released: $(head -n 2 "$dir/out/released.txt" | paste -sd';' -)"

    # The mux on the base trunk's site before the problem is written
    spot=$(awk '$1 == "place" && $2 == "u_mux" { print $3, $4, $5 }' "$base_out/solution.0.txt")
    seen=$(awk '$1 == "mux" && $2 == "u_mux" { print $4, $5, $6 }' "$dir/out/problem.txt" 2>/dev/null)
    [[ $seen == "$spot" ]] || note "problem.txt has u_mux at '$seen', the base trunk at '$spot'"

    # The same cells on the same sites in the change list
    for file in "$base_out/changes.tcl" "$dir/out/changes.tcl"; do
        sed -n '/^set dome_replay::cells {$/,/^}$/p' "$file" >"$file.cells"
    done
    [[ -s $dir/out/changes.tcl.cells ]] && cmp -s "$base_out/changes.tcl.cells" "$dir/out/changes.tcl.cells" ||
        note "the change list's cells differ from the base's"

    # Report section
    grep -q "^Incremental run on the trunk of round 0 of $(readlink -f "$base_out")\$" "$dir/out/report.txt" 2>/dev/null ||
        note "the report has no incremental section"
    grep -q "^clock mux u_mux moved from 115.020 64.800 to the base trunk's site $spot\$" "$dir/out/report.txt" ||
        note "the report does not say that u_mux moved to $spot"
    expected="kept: $(grep -c '^cell ' "$base_out/solution.0.txt") cells, $(grep -c '^net ' "$base_out/solution.0.txt") nets, 2 sinks"
    grep -qx "$expected" "$dir/out/report.txt" || note "the report does not say '$expected'"
    grep -q '^Kept of the base: [0-9]* of [0-9]* buffers, [0-9.]* of [0-9.]* um of wire, 2 of 2 sinks untouched$' "$dir/out/report.txt" ||
        note "the report has no kept figures"
    rows=$(awk '/^Latency of each kept sink against the base report/ { table = 1; next }
        table && NF == 6 && $4 ~ /^[0-9.]+$/ { rows++; if ($6 > 0.1 || $6 < -0.1) moved++ }
        END { print rows + 0, moved + 0 }' "$dir/out/report.txt")
    [[ $rows == "8 0" ]] || note "kept-sink latency rows and those shifted over 0.1 ps: '$rows', expected '8 0'"
    [[ $(sha256sum "$dir/start.odb" | cut -d' ' -f1) == $(cat "$dir/start.sha") ]] || note "the start database changed"
    [[ -z $why ]]
}

# A changed view releases its sinks in released.txt, which the engine gets,
# and the report lists them
add_test frontend frontend_incremental_released
test_frontend_incremental_released() {
    local dir=$scratch/frontend/incremental_view
    frontend_incremental_run "$dir" "view blk_stub" -rounds 1 || return 1
    [[ $status -eq 0 || $status -eq 4 ]] || { note "bin/dome-cts exited $status: $(grep -v '^\[' "$dir/log" | tail -n 1 | head -c 200)"; return 1; }
    for pin in u_a/ck u_b/ck; do
        grep -qx "sink $pin view blk_stub changed: abstract changed" "$dir/out/released.txt" 2>/dev/null ||
            note "released.txt does not release $pin"
        grep -Eq "^released +sink +$pin +$pin +stand-in: released by the replay\$" "$dir/out/report.txt" 2>/dev/null ||
            note "the report's delta table has no row for $pin"
    done
    grep -q -- "--released $(readlink -f "$dir")/out/released.txt" "$dir/calls" || note "the engine did not get released.txt"
    grep -q '^released by the replay: 2 sinks, [0-9]* nets, [0-9]* cells (released.txt)$' "$dir/out/report.txt" ||
        note "the report does not count the released records"
    [[ -z $why ]]
}

# A trunk input changed, the trunk already in the database, or a base folder
# without its files: the run stops before anything is written
add_test frontend frontend_incremental_refused
test_frontend_incremental_refused() {
    local dir=$scratch/frontend/incremental_refused
    frontend_incremental_run "$dir/moved" "move u_b 540" || return 1
    refused "$dir/moved" "the base trunk does not replay: dome-cts change list: a trunk input changed since it was built: inst u_b"
    frontend_incremental_run "$dir/replayed" replayed || return 1
    refused "$dir/replayed" "the base trunk does not replay: dome-cts change list: the database already holds trunk cell dome_buf_0"
    mkdir -p "$dir/empty_base"
    frontend_incremental_run "$dir/missing" none -incremental "$dir/empty_base" || return 1
    refused "$dir/missing" "incremental .*/empty_base: cannot read problem.txt"
    [[ -z $why ]]
}
