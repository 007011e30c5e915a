# Replay checks that stop an incremental run, and the front end's
# -incremental option, on the replay tests' base run (tests_replay.sh)

# Edits of the start database that stop the replay: an existing buffer
# master with another abstract, a partition mirrored in place, and a
# partition moved beside a changed view, which does not excuse it
declare -A replay_stop_edit replay_stop_message
replay_stop_edit[replay_buffer_master_changed]="view BUFx4_ASAP7_75t_R"
replay_stop_message[replay_buffer_master_changed]="trunk input changed since it was built: buffer BUFx4_ASAP7_75t_R changed;"
replay_stop_edit[replay_instance_mirrored]="orient u_b R0"
replay_stop_message[replay_instance_mirrored]="trunk input changed since it was built: inst u_b was 'blk_stub_steep 70000 20000 MY', now 'blk_stub_steep 70000 20000 R0'"
replay_stop_edit[replay_moved_beside_changed_view]="view blk_stub;move u_b 540"
replay_stop_message[replay_moved_beside_changed_view]="trunk input changed since it was built: inst u_b was 'blk_stub_steep 70000 20000 MY', now 'blk_stub_steep 70540 20000 MY'"

replay_stop_case() {
    local dir=$scratch/frontend/$1
    replay_edited "$dir" "${replay_stop_edit[$1]}" || return 1
    replay_stopped "$dir" "${replay_stop_message[$1]}"
    [[ -z $why ]]
}

for name in replay_buffer_master_changed replay_instance_mirrored replay_moved_beside_changed_view; do
    add_test incremental "$name"
    eval "test_$name() { replay_stop_case $name; }"
done

# Another reservation in the track file
add_test incremental replay_tracks_reserved_otherwise
test_replay_tracks_reserved_otherwise() {
    local dir=$scratch/frontend/replay_reserved
    replay_base || return 1
    cp "$replay_tracks" "$replay_tracks.saved"
    awk '$1 == "reserve" && $2 == "M8" { $7 = ($7 + 1) % $6 } { print }' "$replay_tracks.saved" >"$replay_tracks"
    replay_edited "$dir" none
    mv "$replay_tracks.saved" "$replay_tracks"
    replay_stopped "$dir" "trunk input changed since it was built: tracks changed"
    [[ -z $why ]]
}

# A database that already holds the trunk
add_test incremental replay_trunk_present
test_replay_trunk_present() {
    local dir=$scratch/frontend/replay_present
    replay_edited "$dir/first" none || return 1
    [[ $status -eq 0 && -s $dir/first/trunk.odb ]] || { note "the first replay exited $status"; return 1; }
    mkdir -p "$dir/second"
    DOME_START=$dir/first/trunk.odb DOME_CHANGES=$replay_base/out/changes.tcl DOME_OUT=$dir/second/trunk.odb timeout 300 \
        openroad -no_init -no_splash -exit "$root/flow/dome/replay.tcl" >"$dir/second/log" 2>&1
    status=$?
    replay_stopped "$dir/second" "the database already holds trunk cell dome_buf_[0-9]+; nothing was replayed"
    [[ -z $why ]]
}

# The tool with -incremental on an edited copy of the base run's database.
# A wrapper engine writes every command line to DIR/calls.txt.
incremental_tool_run() {
    local dir=$1
    edited_start "$dir" "$2" || return 1
    shift 2
    sha256sum "$dir/start.odb" | cut -d' ' -f1 >"$dir/start.sha"
    printf '#!/usr/bin/env bash\necho "$*" >>%q\nexec %q "$@"\n' "$dir/calls.txt" "${frontend_engine:-$engine}" >"$dir/engine.sh"
    chmod +x "$dir/engine.sh"
    timeout 900 "$tool" -db "$dir/start.odb" -sdc "func=$frontend_cases/func.sdc" \
        -corner "slow=$frontend_cases/slow.tcl" -corner "fast=$frontend_cases/fast.tcl" \
        -rc "$frontend_cases/rc.tcl" -tracks "$replay_tracks" -out "$dir/out" \
        -engine "$dir/engine.sh" -jobs 2 -incremental "$replay_base/out" "$@" >"$dir/log" 2>&1
    status=$?
    [[ $status -ne 124 ]] || { note "bin/dome-cts ran past 900 s"; return 1; }
}

# Every solve was given the base run and the released list
incremental_calls() {
    local dir=$1 kept solves
    kept=$(awk '{ for (i = 1; i < NF; i++) if ($i == "round" && $(i + 2) ~ /^kept/) print $(i + 1) }' "$replay_base/out/runtime.txt" | tail -n 1)
    [[ -n $kept ]] || { note "runtime.txt of the base run names no kept round"; return 1; }
    solves=$(grep -c '^solve ' "$dir/calls.txt" 2>/dev/null)
    [[ ${solves:-0} -gt 0 ]] || { note "the engine was never called to solve"; return 1; }
    grep '^solve ' "$dir/calls.txt" | while read -r line; do
        [[ " $line " == *" --base-problem $replay_base/out/problem.txt "* && " $line " == *" --base $replay_base/out/solution.$kept.txt "* &&
            " $line " == *" --released $dir/out/released.txt "* ]] || echo "$line"
    done >"$dir/calls_without_base.txt"
    [[ -s $dir/calls_without_base.txt ]] && note "a solve without the base run and released list: $(head -n 1 "$dir/calls_without_base.txt" | cut -c 1-200)"
    return 0
}

add_test incremental frontend_incremental_moved_instance
test_frontend_incremental_moved_instance() {
    local dir=$scratch/frontend/incremental_moved
    incremental_tool_run "$dir" "move u_b 540" -rounds 1 || return 1
    [[ $status -ne 0 ]] || note "bin/dome-cts exited 0"
    grep -q "trunk input changed since it was built: inst u_b" "$dir/log" ||
        note "the message does not name u_b ($(grep -v '^\[' "$dir/log" | tail -n 1 | head -c 200))"
    [[ -d $dir/out && -n $(ls -A "$dir/out") ]] && note "files were written: $(ls "$dir/out" | head -n 5 | paste -sd' ' -)"
    [[ -s $dir/calls.txt ]] && grep -q '^solve ' "$dir/calls.txt" && note "the engine was run"
    [[ $(sha256sum "$dir/start.odb" | cut -d' ' -f1) == $(cat "$dir/start.sha") ]] || note "the database changed"
    [[ -z $why ]]
}

add_test incremental frontend_incremental_unchanged
test_frontend_incremental_unchanged() {
    local dir=$scratch/frontend/incremental_unchanged kept output
    incremental_tool_run "$dir" none -rounds 2 || return 1
    [[ $status -eq 0 || $status -eq 4 ]] || { note "bin/dome-cts exited $status: $(grep -v '^\[' "$dir/log" | tail -n 1 | head -c 200)"; return 1; }
    [[ -f $dir/out/released.txt ]] || note "no released.txt"
    [[ -s $dir/out/released.txt ]] && note "released: $(head -n 2 "$dir/out/released.txt" | paste -sd';' -)"
    incremental_calls "$dir"
    kept=$(awk '{ for (i = 1; i < NF; i++) if ($i == "round" && $(i + 2) ~ /^kept/) print $(i + 1) }' "$replay_base/out/runtime.txt" | tail -n 1)
    output=$(tclsh "$incremental" unchanged "$replay_base/out/problem.txt" "$replay_base/out/solution.$kept.txt" \
        "$dir/out/problem.txt" "$dir/out/solution.0.txt" 2>&1) ||
        note "round 0 is not the base trunk: $(echo "$output" | head -n 3 | sed 's/^ *//' | paste -sd';' -)"
    grep -qi 'incremental' "$dir/out/report.txt" 2>/dev/null || note "the report has no incremental section"
    [[ -z $why ]]
}

add_test incremental frontend_incremental_changed_view
test_frontend_incremental_changed_view() {
    local dir=$scratch/frontend/incremental_view
    incremental_tool_run "$dir" "view blk_stub" -rounds 1 || return 1
    [[ $status -eq 0 || $status -eq 4 ]] || { note "bin/dome-cts exited $status: $(grep -v '^\[' "$dir/log" | tail -n 1 | head -c 200)"; return 1; }
    grep -qx 'sink u_a/ck view blk_stub changed: abstract changed' "$dir/out/released.txt" 2>/dev/null ||
        note "released.txt does not release u_a/ck for its view"
    grep -q '^sink u_b/ck ' "$dir/out/released.txt" 2>/dev/null && note "u_b/ck is released"
    incremental_calls "$dir"
    grep -q '^delta sink kept u_b/ck ' "$dir/out/solution.0.txt" 2>/dev/null || note "round 0 does not keep u_b/ck"
    grep -q '^delta sink released u_a/ck ' "$dir/out/solution.0.txt" 2>/dev/null || note "round 0 does not release u_a/ck"
    [[ -z $why ]]
}
