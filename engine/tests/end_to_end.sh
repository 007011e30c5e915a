#!/usr/bin/env bash
# Runs dome-engine on a generated problem and checks its exit code and files.
set -euo pipefail

name=$1
nldm=${FLOW_HOME:?FLOW_HOME must point at the ORFS flow folder}/platforms/asap7/lib/NLDM
[[ -d $nldm ]] || { echo "missing $nldm"; exit 1; }
rm -rf "$WORK" && mkdir -p "$WORK" && cd "$WORK"

fail() { echo "FAIL: $*"; exit 1; }

# solve ARGS...: runs the engine and leaves its exit status in $status. A
# missed target (exit 4) lets the test go on, but only with the solution and
# its miss records written.
solve() {
    local out="" i
    for ((i = 1; i < $#; i++)); do
        [[ ${!i} == --out ]] && { i=$((i + 1)); out=${!i}; }
    done
    rm -f "$out"
    set +e
    $DOME_ENGINE solve "$@"
    status=$?
    set -e
    [[ $status -eq 0 || $status -eq 4 ]] || fail "solve exited $status"
    [[ -s $out ]] || fail "solve exited $status without writing $out"
    if [[ $status -eq 4 ]]; then
        grep -q '^miss ' "$out" || fail "exit 4 without a miss record in $out"
    else
        ! grep -q '^miss ' "$out" || fail "exit 0 with miss records in $out"
    fi
}

spread() {  # worst predicted spread per clock, mode and corner from the log
    awk '/^spread/ { if ($NF > worst) worst = $NF } END { print worst + 0 }' "$1"
}

spread_ok() {  # every clock within 4 ps in every mode and corner, from the predict records
    awk 'FNR == NR && $1 == "reach" { clock[$2" "$3] = $4; next }
         $1 == "predict" { key = clock[$2" "$3]" "$3" "$4
                           if (!(key in low) || $5 < low[key]) low[key] = $5
                           if (!(key in high) || $5 > high[key]) high[key] = $5 }
         END { for (key in low) if (high[key] - low[key] > 4.0) { print key, high[key] - low[key]; bad = 1 }
               exit bad }' problem.txt "$1" || fail "predicted spread over 4 ps in $1"
}

case $name in
small)
    $TCLSH "$DATA/make_problem.tcl" problem.txt "$DATA" "$nldm" 1
    solve --problem problem.txt --out solution.txt --spef trunk.spef --log run.log
    first=$status
    grep -q '^dome-solution 1$' solution.txt || fail "no header"
    [[ $(grep -c '^predict ' solution.txt) -eq 16 ]] || fail "expected 16 predict records"
    grep -q '^\*D_NET clk_a ' trunk.spef || fail "no D_NET for clk_a"
    grep -q '^cell dome_buf_0 ' solution.txt || fail "no buffer"
    # every wire sits on the manufacturing grid
    awk '$1 == "wire" { for (i = 4; i <= 7; i++) { d = $i * 1000 - int($i * 1000 + 0.5); if (d > 1e-6 || d < -1e-6) exit 1 } }' \
        solution.txt || fail "wire off grid"
    # no record beyond those of a round-0 solution in the user guide
    awk '$1 !~ /^(dome-solution|units|round|cell|net|load|wire|via|inslew|predict|trunk|miss|summary|rule|built|latest|place|knob|knobcell)$/ { exit 1 }' solution.txt ||
        fail "unexpected record in a round-0 solution"
    cp solution.txt first.txt
    solve --problem problem.txt --out again.txt --log again.log
    [[ $status -eq $first ]] || fail "second run exited $status, the first $first"
    cmp -s first.txt again.txt || fail "two runs differ"
    ;;
grid12)
    $TCLSH "$DATA/make_problem.tcl" problem.txt "$DATA" "$nldm" 3
    start=$(date +%s.%N)
    solve --problem problem.txt --out solution.txt --spef trunk.spef --log run.log
    echo "run time $(echo "$(date +%s.%N) - $start" | bc) s"
    cat run.log
    [[ $(grep -c '^predict ' solution.txt) -eq 48 ]] || fail "expected 48 predict records"
    ;;
closed_loop)
    $TCLSH "$DATA/make_problem.tcl" problem.txt "$DATA" "$nldm" 1
    $DOME_ENGINE solve --problem problem.txt --out round0.txt --log round0.log
    # A timer that reads every slow latency 5 ps late
    { echo "dome-correction 1"; echo "units um ps fF kohm"; echo "round 0"
      awk '$1 == "predict" { late = ($4 == "slow") ? 5 : 0; print "measured", $2, $3, $4, $5 + late, $6 }' round0.txt
    } > correction0.txt
    $DOME_ENGINE solve --problem problem.txt --correction correction0.txt --previous round0.txt \
        --out round1.txt --log round1.log
    grep -q '^round 1$' round1.txt || fail "round not advanced"
    # anchor: sink mode corner model measured gain
    awk '$1 == "predict" && $4 == "slow" { p[$2" "$3] = $5 }
         $1 == "anchor" && $4 == "slow" { n++; if (($6 - $5) < 4.99 || ($6 - $5) > 5.01 || $7 != 1) bad = 1 }
         END { exit (n == 0 || bad) }' round0.txt round1.txt || fail "anchors do not carry the 5 ps"
    spread_ok round1.txt
    ;;
sibling)
    # R5: the timer sees one sink 6.6/2.4 ps late, as when a neighbour's
    # branch loads their shared driver more. The next round must bring the
    # clock back within the spread, and move that sink's branch.
    $TCLSH "$DATA/make_problem.tcl" problem.txt "$DATA" "$nldm" 1
    $DOME_ENGINE solve --problem problem.txt --out round0.txt --log round0.log
    late=$(awk '$1 == "predict" && $2 ~ /clk_net$/ { print $2; exit }' round0.txt)
    { echo "dome-correction 1"; echo "units um ps fF kohm"; echo "round 0"
      awk -v late="$late" '$1 == "predict" { d = ($2 == late) ? (($4 == "slow") ? 6.6 : 2.4) : 0
                                              print "measured", $2, $3, $4, $5 + d, $6 }' round0.txt
    } > correction0.txt
    $DOME_ENGINE solve --problem problem.txt --correction correction0.txt --previous round0.txt \
        --out round1.txt --log round1.log
    spread_ok round1.txt
    cmp -s <(grep -E '^(cell|wire)' round0.txt) <(grep -E '^(cell|wire)' round1.txt) && fail "trunk unchanged"
    ;;
mux_modes)
    # R4: the mux output drives one repeater, and both clocks are balanced
    # in both modes, the mux-fed pins included.
    $TCLSH "$DATA/make_problem.tcl" problem.txt "$DATA" "$nldm" 1
    $DOME_ENGINE solve --problem problem.txt --out solution.txt --log run.log
    net=$(awk '$1 == "net" && $3 ~ /^u_mux\// { print $2 }' solution.txt)
    [[ -n $net ]] || fail "no net driven by the mux"
    loads=$(awk -v n="$net" '$1 == "load" && $2 == n { print $3 }' solution.txt)
    [[ $(echo "$loads" | wc -l) -eq 1 && $loads == dome_buf_* ]] || fail "mux output drives $loads"
    for mode in func sync; do
        grep -q "^spread [a-z_]* $mode " run.log || fail "no spread for mode $mode"
    done
    spread_ok solution.txt
    ;;
bad_input)
    $TCLSH "$DATA/make_problem.tcl" problem.txt "$DATA" "$nldm" 1
    check() {  # expected code, message pattern, problem file
        set +e
        $DOME_ENGINE solve --problem "$3" --out out.txt 2> err.txt
        code=$?
        set -e
        [[ $code -eq $1 ]] || fail "$3: exit $code, expected $1"
        grep -q "^dome-engine: error: .*$2" err.txt || fail "$3: message: $(cat err.txt)"
        [[ ! -e out.txt ]] || fail "$3: output written"
    }
    sed '5a bogus 1 2' problem.txt > unknown.txt
    check 2 "unknown.txt:6: unknown record 'bogus'" unknown.txt
    sed 's/^limit slew 60$/limit slew sixty/' problem.txt > number.txt
    check 2 "bad number 'sixty'" number.txt
    sed '1s/.*/dome-problem 2/' problem.txt > version.txt
    check 2 "unsupported problem version 2" version.txt
    sed 's/^units .*/units um ns fF kohm/' problem.txt > units.txt
    check 2 "units must be" units.txt
    sed '/^model tile_b fast/d' problem.txt > corner.txt
    check 2 "has no model at corner fast" corner.txt
    sed 's/^\(sink u_a_0_1\/clk tile_a clk\) N /\1 R90 /' problem.txt > rotated.txt
    check 2 "orientation R90" rotated.txt
    # A pin bar that no reserved track crosses
    sed 's/^\(sink u_a_0_1\/clk tile_a clk N M6\) .*/\1 22.100 115.000 22.500 115.072/' problem.txt > unreached.txt
    check 2 "reaches sink u_a_0_1/clk" unreached.txt
    ;;
unequal_arcs)
    $TCLSH "$DATA/make_problem.tcl" problem.txt "$DATA" "$nldm" 1
    # The max arc of one pin is 15 ps later than its min arc.
    awk '/max_clock_tree_path/ { late = 1 } late && /cell_rise/ { sub(/"158.0/, "\"173.0"); late = 0 } { print }' \
        "$DATA/tile_a_slow.lib" > tile_a_slow.lib
    sed "s#^model tile_a slow .*#model tile_a slow $PWD/tile_a_slow.lib#" problem.txt > arcs.txt
    set +e
    $DOME_ENGINE check --problem arcs.txt 2> err.txt
    code=$?
    set -e
    [[ $code -eq 2 ]] || fail "exit $code"
    grep -q "min_clock_tree_path and max_clock_tree_path arcs differ" err.txt || fail "message: $(cat err.txt)"
    ;;
incremental_same)
    # An incremental run on the problem its base was drawn on writes the base
    # trunk, and so does its next round on a timer that agrees with it.
    $TCLSH "$DATA/make_problem.tcl" problem.txt "$DATA" "$nldm" 1
    solve --problem problem.txt --out base.txt --log base.log
    solve --problem problem.txt --out round0.txt --log round0.log --base-problem problem.txt --base base.txt
    trunk() { grep -E '^(cell|net|load|wire|via|place|predict|knob|knobcell) ' "$1"; }
    cmp -s <(trunk base.txt) <(trunk round0.txt) || fail "round 0 changed the base trunk"
    grep -q '^base 0 ' round0.txt || fail "no base record"
    cells=$(grep -c '^cell ' base.txt)
    grep -q "^incremental cells $cells $cells wire " round0.txt || fail "not every cell kept: $(grep '^incremental' round0.txt)"
    ! grep -q '^delta [a-z]* \(added\|changed\|released\|removed\) ' round0.txt || fail "delta records of a change"
    ! grep -q '^shift ' round0.txt || fail "a shift record"
    { echo "dome-correction 1"; echo "units um ps fF kohm"; echo "round 1"
      awk '$1 == "predict" { print "measured", $2, $3, $4, $5, $6 }' round0.txt
    } > correction1.txt
    solve --problem problem.txt --out round1.txt --log round1.log --base-problem problem.txt --base base.txt \
        --correction correction1.txt --previous round0.txt --rounds-left 4
    cmp -s <(trunk base.txt) <(trunk round1.txt) || fail "round 1 changed the base trunk"
    ;;
*)
    fail "unknown test $name"
    ;;
esac
echo "PASS $name"
