# Replay of a change list on edited copies of its start database
#
# One tool run on soc_fe_steep (one round, u_a on blk_stub and u_b on
# blk_stub_steep) gives a trunk whose branch to u_a has buffers of its own.
# Each test edits a copy of that start database with odb commands
# (edit_start.tcl) and replays the change list on it with flow/dome/replay.tcl.

replay_base=$scratch/frontend/replay_base
replay_solution=$replay_base/out/solution.0.txt
replay_tracks=$scratch/frontend/replay_tracks.txt

# Tool run shared by the replay tests, once per run, with a track file of
# its own that a test may edit
replay_base() {
    if [[ -z ${replay_base_done:-} ]]; then
        replay_base_done=failed
        mkdir -p "$scratch/frontend"
        cp "$frontend_cases/tracks.txt" "$replay_tracks"
        frontend_run soc_fe_steep tracks.txt "$replay_base" -tracks "$replay_tracks" -rounds 1 || return 1
        # The steep block misses its target, so status 4 is expected here.
        if [[ $status -ne 0 && $status -ne 4 ]] || [[ ! -s $replay_base/out/changes.tcl || ! -s $replay_solution ]]; then
            note "the base run exited $status without a change list: $(grep -v '^\[' "$replay_base/log" | tail -n 1 | head -c 200)"
            return 1
        fi
        replay_base_done=ok
    fi
    [[ $replay_base_done == ok ]] || { note "the base run failed"; return 1; }
}

# replay_edited DIR EDIT: replays the base change list on a copy of the base
# start database edited by EDIT (none for an unedited copy), leaves the
# status in $status
replay_edited() {
    local dir=$1
    edited_start "$@" || return 1
    DOME_START=$dir/start.odb DOME_CHANGES=$replay_base/out/changes.tcl DOME_OUT=$dir/trunk.odb timeout 300 \
        openroad -no_init -no_splash -exit "$root/flow/dome/replay.tcl" >"$dir/log" 2>&1
    status=$?
    [[ $status -ne 124 ]] || { note "the replay ran past 300 s"; return 1; }
}

# edited_start DIR EDIT: DIR/start.odb, a copy of the base start database
# edited by EDIT, in an emptied DIR
edited_start() {
    local dir=$1 edit=$2
    rm -rf "$dir"
    mkdir -p "$dir"
    replay_base || return 1
    if [[ $edit == none ]]; then
        cp "$replay_base/start.odb" "$dir/start.odb"
    else
        DOME_EDIT_IN=$replay_base/start.odb DOME_EDIT_OUT=$dir/start.odb DOME_EDIT=$edit timeout 300 \
            openroad -no_init -no_splash -exit "$here/edit_start.tcl" >"$dir/edit.log" 2>&1
        if [[ ! -s $dir/start.odb ]]; then
            note "edit '$edit' failed: $(tail -n 1 "$dir/edit.log" | head -c 200)"
            return 1
        fi
    fi
}

# replay_stopped DIR PATTERN: the replay stopped with a message matching
# PATTERN and wrote neither database nor released list
replay_stopped() {
    local dir=$1 pattern=$2
    [[ $status -ne 0 ]] || note "the replay exited 0"
    grep -Eq "$pattern" "$dir/log" || note "no message '$pattern' ($(grep -m 1 'dome-cts' "$dir/log" | head -c 200))"
    [[ -e $dir/trunk.odb ]] && note "a database was written"
    [[ -e $dir/released.txt ]] && note "a released list was written"
    return 0
}

# Nets and cells from the root to a sink in the base solution, "net NAME"
# and "cell NAME" a line
replay_path() {
    awk -v sink="$1" '
        $1 == "net" { driver[$2] = $3 }
        $1 == "load" { net_of[$3] = $2 }
        END {
            pin = sink
            while (pin in net_of) {
                net = net_of[pin]
                print "net " net
                cell = driver[net]
                if (index(cell, "/") == 0) break
                sub(/\/.*/, "", cell)
                print "cell " cell
                pin = ""
                for (load in net_of) { inst = load; sub(/\/.*/, "", inst); if (inst == cell) pin = load }
            }
        }' "$replay_solution" | sort
}

# Every net and cell of the base solution, less the path to u_b/ck: what a
# release of u_a/ck must take with it
replay_u_a_branch() {
    awk '$1 == "net" || $1 == "cell" { print $1, $2 }' "$replay_solution" | sort >"$1/all.txt"
    replay_path u_b/ck >"$1/path_u_b.txt"
    comm -23 "$1/all.txt" "$1/path_u_b.txt"
}

# replay_released DIR: released.txt holds u_a/ck and exactly the u_a branch,
# and the replayed database has the rest of the trunk and no more
replay_released() {
    local dir=$1 expected seen sites
    [[ $status -eq 0 ]] || { note "the replay exited $status: $(grep -m 1 -i 'error' "$dir/log" | head -c 200)"; return 1; }
    [[ -f $dir/released.txt ]] || { note "no released.txt"; return 1; }
    grep -q '^sink u_a/ck ' "$dir/released.txt" || note "u_a/ck is not released"
    grep -q '^sink u_b/ck ' "$dir/released.txt" && note "u_b/ck is released"
    expected=$(replay_u_a_branch "$dir" | paste -sd' ' -)
    [[ $expected == *cell* ]] || note "the base trunk has no buffer that serves only u_a/ck"
    seen=$(awk '$1 == "net" || $1 == "cell" { print $1, $2 }' "$dir/released.txt" | sort | paste -sd' ' -)
    [[ $seen == "$expected" ]] || note "released '$seen', expected '$expected'"

    # The database: kept cells fixed, released cells absent, u_a/ck left on
    # its net, and no wire over a released buffer's site
    sites=$(awk '$1 == "cell" { print $2 }' "$dir/released.txt" | while read -r cell; do
        sed -n "s/^    $cell {kind [a-z]* box {\([0-9 -]*\)}}\$/$cell {\1}/p" "$replay_base/out/changes.tcl"
    done | paste -sd' ' -)
    cat >"$dir/query.tcl" <<TCL
read_db $dir/trunk.odb
set block [ord::get_db_block]
dict for {cell site} {$sites} {
    lassign \$site x0 y0 x1 y1
    foreach net [\$block getNets] {
        foreach swire [\$net getSWires] {
            foreach box [\$swire getWires] {
                if {[\$box xMin] < \$x1 && \$x0 < [\$box xMax] && [\$box yMin] < \$y1 && \$y0 < [\$box yMax]} {
                    puts "query over \$cell [\$net getName]"
                }
            }
        }
    }
}
foreach inst [\$block getInsts] {
    if {[string match dome_buf_* [\$inst getName]]} { puts "query cell [\$inst getName] [\$inst getPlacementStatus]" }
}
foreach pin {u_a/ck u_b/ck} {
    puts "query pin \$pin [[[[\$block findInst [file dirname \$pin]] findITerm [file tail \$pin]] getNet] getName]"
}
foreach net [\$block getNets] {
    set boxes 0
    foreach swire [\$net getSWires] { incr boxes [llength [\$swire getWires]] }
    if {\$boxes > 0} { puts "query wire [\$net getName] \$boxes" }
}
TCL
    openroad -no_init -no_splash -exit "$dir/query.tcl" >"$dir/query.log" 2>&1
    seen=$(awk '$1 == "query" && $2 == "cell" { print "cell", $3 }' "$dir/query.log" | sort | paste -sd' ' -)
    expected=$(grep '^cell ' "$dir/path_u_b.txt" | paste -sd' ' -)
    [[ $seen == "$expected" ]] || note "the database holds trunk cells '$seen', expected '$expected'"
    grep -q '^query cell .* FIRM$' "$dir/query.log" || note "no trunk cell is FIRM"
    [[ -n $sites ]] || note "the change list gives no site for the released cells"
    grep -q '^query over ' "$dir/query.log" &&
        note "wires over released sites: $(grep '^query over ' "$dir/query.log" | sort -u | head -n 3 | paste -sd';' -)"
    grep -q '^query pin u_a/ck clk_a$' "$dir/query.log" || note "u_a/ck is not on clk_a: $(grep 'pin u_a' "$dir/query.log")"
    grep -q "^query pin u_b/ck $(awk '$1 == "load" && $3 == "u_b/ck" { print $2 }' "$replay_solution")\$" "$dir/query.log" ||
        note "u_b/ck is not on its trunk net: $(grep 'pin u_b' "$dir/query.log")"

    # Kept nets keep their wiring, less the stacks down to released pins
    expected=$(grep '^net ' "$dir/path_u_b.txt" | cut -d' ' -f2 | while read -r net; do
        sed -n "/^if {\[dome_replay::kept net $net\]} {\$/,/^}\$/p" "$replay_base/out/changes.tcl" |
            awk -v net="$net" -v released="u_a/ck $(awk '$1 == "cell" { printf "%s/ ", $2 }' "$dir/released.txt")" '
                /dome_replay::kept pins/ { dropped = 1; line = $0; gsub(/.*kept pins |\]\} \{$|[{}]/, "", line)
                    n = split(line, pins, " "); for (i = 1; i <= n; i++) { cell = pins[i]; sub(/[^\/]*$/, "", cell)
                        if (index(" " released " ", " " pins[i] " ") == 0 && (cell == "" || index(" " released " ", " " cell " ") == 0)) dropped = 0 }
                    guarded = 1; next }
                /^    \}$/ { guarded = 0; next }
                /dbSBox_create/ { if (!guarded || !dropped) boxes++ }
                END { if (boxes) print net, boxes }'
    done | sort | paste -sd' ' -)
    seen=$(awk '$1 == "query" && $2 == "wire" { print $3, $4 }' "$dir/query.log" | sort | paste -sd' ' -)
    [[ $seen == "$expected" ]] || note "the database's wires per net '$seen', expected '$expected'"
}

# replayed_whole DIR SOLUTION: nothing released, and every cell and net of
# the solution replayed
replayed_whole() {
    local dir=$1 solution=$2 cells nets
    [[ -f $dir/released.txt ]] || note "no released.txt"
    [[ -s $dir/released.txt ]] && note "released: $(head -n 3 "$dir/released.txt" | paste -sd';' -)"
    cells=$(grep -c '^cell ' "$solution")
    nets=$(grep -c '^net ' "$solution")
    grep -qx "dome-cts change list: $cells cells, $nets nets replayed" "$dir/log" ||
        note "the replay says '$(grep 'dome-cts change list' "$dir/log" | tail -n 1)', expected $cells cells and $nets nets"
}

add_test frontend replay_same_database
test_replay_same_database() {
    local dir=$scratch/frontend/replay_same
    replay_edited "$dir" none || return 1
    [[ $status -eq 0 ]] || note "the replay exited $status: $(grep -m 1 -i 'error' "$dir/log" | head -c 200)"
    replayed_whole "$dir" "$replay_solution"
    [[ -z $why ]]
}

# A moved partition, another buffer master and an edited track file each
# stop the replay
add_test frontend replay_trunk_inputs
test_replay_trunk_inputs() {
    local dir=$scratch/frontend/replay_inputs
    replay_edited "$dir/moved" "move u_b 540" || return 1
    replay_stopped "$dir/moved" "trunk input changed since it was built: inst u_b was 'blk_stub_steep 70000 20000 MY', now 'blk_stub_steep 70540 20000 MY'"
    replay_edited "$dir/buffers" "buffer BUFx99_ASAP7_75t_R" || return 1
    replay_stopped "$dir/buffers" "trunk input changed since it was built: buffers gained BUFx99_ASAP7_75t_R;"

    cp "$replay_tracks" "$replay_tracks.saved"
    echo "# edited" >>"$replay_tracks"
    replay_edited "$dir/tracks" none
    mv "$replay_tracks.saved" "$replay_tracks"
    replay_stopped "$dir/tracks" "trunk input changed since it was built: tracks changed"
    [[ -z $why ]]
}

add_test frontend replay_changed_view
test_replay_changed_view() {
    local dir=$scratch/frontend/replay_view
    replay_edited "$dir" "view blk_stub" || return 1
    replay_released "$dir"
    grep -qx 'sink u_a/ck view blk_stub changed: abstract changed' "$dir/released.txt" 2>/dev/null ||
        note "released.txt gives u_a/ck another cause: $(grep '^sink u_a' "$dir/released.txt")"
    [[ -z $why ]]
}

add_test frontend replay_planted_cell
test_replay_planted_cell() {
    local dir=$scratch/frontend/replay_planted cell box
    replay_base || return 1
    # The last buffer before u_a/ck
    cell=$(awk '$1 == "load" && $3 == "u_a/ck" { net = $2 } $1 == "net" { driver[$2] = $3 } END { sub(/\/.*/, "", driver[net]); print driver[net] }' "$replay_solution")
    box=$(sed -n "s/^    $cell {kind buffer box {\([0-9 -]*\)}}\$/\1/p" "$replay_base/out/changes.tcl")
    [[ -n $box ]] || { note "the change list gives no site for '$cell'"; return 1; }
    replay_edited "$dir" "plant $(cut -d' ' -f1,2 <<<"$box")" || return 1
    replay_released "$dir"
    grep -qx "cell $cell site taken by placed cell dome_test_plant" "$dir/released.txt" 2>/dev/null ||
        note "released.txt does not give $cell's site as taken: $(grep "^cell $cell " "$dir/released.txt")"
    grep -q "^sink u_a/ck below cell $cell" "$dir/released.txt" 2>/dev/null || note "u_a/ck is not released below $cell"
    [[ -z $why ]]
}

add_test frontend replay_obstructed_wire
test_replay_obstructed_wire() {
    local dir=$scratch/frontend/replay_obstructed net rect x0 y0 x1 y1
    replay_base || return 1
    mkdir -p "$dir.nets"
    # The longest M7 wire of a net that serves u_a/ck alone
    rect=$(replay_u_a_branch "$dir.nets" | awk '$1 == "net" { print $2 }' | while read -r net; do
        sed -n "/^if {\[dome_replay::kept net $net\]} {\$/,/^}\$/p" "$replay_base/out/changes.tcl" |
            sed -n "s/^ *odb::dbSBox_create \$swire \[\$tech findLayer M7\] \([0-9]*\) \([0-9]*\) \([0-9]*\) \([0-9]*\) NONE\$/$net \1 \2 \3 \4/p"
    done | awk '{ size = $4 - $2 + $5 - $3; if (size > best) { best = size; line = $0 } } END { print line }')
    rm -rf "$dir.nets"
    [[ -n $rect ]] || { note "no net of the u_a branch has an M7 wire"; return 1; }
    read -r net x0 y0 x1 y1 <<<"$rect"

    # A small routing obstruction on the wire's middle
    replay_edited "$dir" "obstruct M7 $(((x0 + x1) / 2 - 10)) $(((y0 + y1) / 2 - 10)) $(((x0 + x1) / 2 + 10)) $(((y0 + y1) / 2 + 10))" || return 1
    replay_released "$dir"
    grep -qx "net $net wire on M7 crosses routing obstruction" "$dir/released.txt" 2>/dev/null ||
        note "released.txt does not give $net's wire as obstructed: $(grep "^net $net " "$dir/released.txt")"
    [[ -z $why ]]
}

# A clock mux left in place keeps its inputs on their own nets when the whole
# trunk around it is released
add_test frontend replay_kept_mux_released
test_replay_kept_mux_released() {
    local dir=$scratch/frontend/replay_kept_mux pin
    frontend_run soc_fe_mux tracks.txt "$dir/run" -sdc "func=$frontend_cases/mux_func.sdc" \
        -sdc "sync=$frontend_cases/mux_sync.sdc" -keep_mux -rounds 1 || return 1
    [[ -s $dir/run/out/changes.tcl ]] || { note "the run exited $status without a change list"; return 1; }
    DOME_EDIT_IN=$dir/run/start.odb DOME_EDIT_OUT=$dir/start.odb DOME_EDIT="view blk_stub" timeout 300 \
        openroad -no_init -no_splash -exit "$here/edit_start.tcl" >"$dir/edit.log" 2>&1
    DOME_START=$dir/start.odb DOME_CHANGES=$dir/run/out/changes.tcl DOME_OUT=$dir/trunk.odb timeout 300 \
        openroad -no_init -no_splash -exit "$root/flow/dome/replay.tcl" >"$dir/log" 2>&1
    status=$?
    [[ $status -eq 0 ]] || { note "the replay exited $status: $(grep -m 1 -i 'error' "$dir/log" | head -c 200)"; return 1; }
    grep -qx 'dome-cts change list: 0 cells, 0 nets replayed' "$dir/log" ||
        note "the replay says '$(grep 'nets replayed' "$dir/log")', expected nothing replayed"
    cat >"$dir/query.tcl" <<TCL
read_db $dir/trunk.odb
foreach pin {u_mux/A1 u_mux/B1} {
    puts "query \$pin [[[[[ord::get_db_block] findInst u_mux] findITerm [file tail \$pin]] getNet] getName]"
}
TCL
    openroad -no_init -no_splash -exit "$dir/query.tcl" >"$dir/query.log" 2>&1
    for pin in "u_mux/A1 clk_b" "u_mux/B1 clk_a"; do
        grep -qx "query $pin" "$dir/query.log" || note "${pin% *} is not on ${pin#* }: $(grep "query ${pin% *}" "$dir/query.log")"
    done
    [[ -z $why ]]
}

# Tool run on the top with a clock mux, the mux left where it stands, shared
# by the mux replay tests
replay_mux_base() {
    if [[ -z ${replay_mux_done:-} ]]; then
        replay_mux_done=failed
        frontend_run soc_fe_mux tracks.txt "$scratch/frontend/replay_mux_base" -sdc "func=$frontend_cases/mux_func.sdc" \
            -sdc "sync=$frontend_cases/mux_sync.sdc" -keep_mux -rounds 1 || return 1
        [[ -s $scratch/frontend/replay_mux_base/out/changes.tcl ]] || { note "the mux base run exited $status without a change list"; return 1; }
        replay_mux_done=ok
    fi
    [[ $replay_mux_done == ok ]] || { note "the mux base run failed"; return 1; }
}

# replay_mux DIR EDIT: the mux base's change list on its start database
# edited by EDIT, with the mux's placement and the nets on its pins queried
replay_mux() {
    local dir=$1 edit=$2 base=$scratch/frontend/replay_mux_base
    rm -rf "$dir"
    mkdir -p "$dir"
    replay_mux_base || return 1
    DOME_EDIT_IN=$base/start.odb DOME_EDIT_OUT=$dir/start.odb DOME_EDIT=$edit timeout 300 \
        openroad -no_init -no_splash -exit "$here/edit_start.tcl" >"$dir/edit.log" 2>&1
    [[ -s $dir/start.odb ]] || { note "edit '$edit' failed: $(tail -n 1 "$dir/edit.log" | head -c 200)"; return 1; }
    DOME_START=$dir/start.odb DOME_CHANGES=$base/out/changes.tcl DOME_OUT=$dir/trunk.odb timeout 300 \
        openroad -no_init -no_splash -exit "$root/flow/dome/replay.tcl" >"$dir/log" 2>&1
    status=$?
    [[ $status -eq 0 ]] || { note "the replay exited $status: $(grep -m 1 'dome-cts' "$dir/log" | head -c 200)"; return 1; }
    cat >"$dir/query.tcl" <<TCL
read_db $dir/trunk.odb
set inst [[ord::get_db_block] findInst u_mux]
puts "query place [\$inst getLocation] [\$inst getOrient] [\$inst getPlacementStatus]"
TCL
    openroad -no_init -no_splash -exit "$dir/query.tcl" >"$dir/query.log" 2>&1
}

# The rebuilt start database has the mux one site east: the list puts it
# back on its own site and replays the whole trunk
add_test frontend replay_mux_moved
test_replay_mux_moved() {
    local dir=$scratch/frontend/replay_mux_moved
    replay_mux "$dir" "move u_mux 54" || return 1
    grep -qx 'query place 115020 64800 R0 FIRM' "$dir/query.log" ||
        note "u_mux is at '$(sed -n 's/^query place //p' "$dir/query.log")', expected 115020 64800 R0 FIRM"
    replayed_whole "$dir" "$scratch/frontend/replay_mux_base/out/solution.0.txt"
    [[ -z $why ]]
}

# A placed cell on the mux's site releases the mux with every net on its
# pins, and the mux stays where the database has it
add_test frontend replay_mux_site_taken
test_replay_mux_site_taken() {
    local dir=$scratch/frontend/replay_mux_taken solution expected seen
    replay_mux "$dir" "plant 115020 64800" || return 1
    grep -qx 'cell u_mux site taken by placed cell dome_test_plant' "$dir/released.txt" 2>/dev/null ||
        note "released.txt does not give u_mux's site as taken: $(grep '^cell u_mux' "$dir/released.txt")"
    solution=$scratch/frontend/replay_mux_base/out/solution.0.txt
    expected=$(awk '($1 == "net" && $3 ~ /^u_mux\//) || ($1 == "load" && $3 ~ /^u_mux\//) { print $2 }' "$solution" | sort -u | paste -sd' ' -)
    [[ -n $expected ]] || note "no net of the base trunk is on a pin of u_mux"
    seen=$(awk '$1 == "net" && / on mux u_mux, site taken by placed cell dome_test_plant$/ { print $2 }' "$dir/released.txt" | sort -u | paste -sd' ' -)
    [[ $seen == "$expected" ]] || note "nets released on u_mux '$seen', expected '$expected'"
    grep -q '^sink .* below mux u_mux, site taken by placed cell dome_test_plant$' "$dir/released.txt" ||
        note "no sink is released below u_mux"
    grep -qx 'query place 115020 64800 R0 PLACED' "$dir/query.log" ||
        note "u_mux is at '$(sed -n 's/^query place //p' "$dir/query.log")', expected 115020 64800 R0 PLACED"
    [[ -z $why ]]
}
