#!/usr/bin/env bash
# Stand-in engine for the runner's self test and the front end's loop tests.
# It answers every solve with the solution and SPEF named by
# DOME_FAKE_SOLUTION and DOME_FAKE_SPEF, a later round with its own round
# record and "retune 0", or a rebuild record in the rounds listed in
# DOME_FAKE_REBUILD. With DOME_FAKE_ROUNDS set it answers instead with the file
# DOME_FAKE_ROUNDS<round>.solution of the round that the correction names (0
# without one) and an empty SPEF. Given --base and no DOME_FAKE_SOLUTION, it
# hands back the base solution with the records of an incremental run, every
# object kept but the sinks of the released file. Every command line is added
# to DOME_FAKE_CALLS if set.
set -euo pipefail

out="" spef="" previous="" correction="" base="" base_problem="" released=""
command=$1
shift
[[ -z ${DOME_FAKE_CALLS:-} ]] || echo "$command $*" >>"$DOME_FAKE_CALLS"
while [[ $# -gt 0 ]]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --spef) spef=$2; shift 2 ;;
        --previous) previous=$2; shift 2 ;;
        --correction) correction=$2; shift 2 ;;
        --base) base=$2; shift 2 ;;
        --base-problem) base_problem=$2; shift 2 ;;
        --released) released=$2; shift 2 ;;
        *) shift ;;
    esac
done
[[ $command == solve ]] || exit 0

# One committed trunk per round
if [[ -n ${DOME_FAKE_ROUNDS:-} ]]; then
    round=0
    [[ -z $correction ]] || round=$(awk '$1 == "round" { print $2; exit }' "$correction")
    cp "$DOME_FAKE_ROUNDS$round.solution" "$out"
    if [[ " ${DOME_FAKE_REBUILD:-} " == *" $round "* ]]; then
        echo "rebuild 55.312 18.036 stand-in tree stalled at both corners" >>"$out"
    elif [[ $round -gt 0 ]]; then
        echo "retune 1" >>"$out"
    fi
    [[ -z $spef ]] || : >"$spef"
    exit 0
fi

# The base trunk, its wire length summed from the wire records
if [[ -n $base && -z ${DOME_FAKE_SOLUTION:-} ]]; then
    [[ -f $base_problem && ( -z $released || -f $released ) ]] || { echo "fake_engine: missing base problem or released file" >&2; exit 2; }
    round=0
    [[ -z $previous ]] || round=$(($(awk '$1 == "round" { print $2 }' "$previous") + 1))
    awk -v round="$round" -v released="${released:-/dev/null}" -v problem="$base_problem" '
        BEGIN {
            while ((getline line < released) > 0) { split(line, field, " "); if (field[1] == "sink") gone[field[2]] = 1 }
            while ((getline line < problem) > 0) { split(line, field, " "); if (field[1] == "sink") sink[field[2]] = 1 }
        }
        $1 == "round" { base_round = $2; print "round " round; if (round > 0) print "retune 0"; next }
        $1 == "rule" { rule = substr($0, 6) }
        $1 == "cell" { cells[++ncells] = $2 }
        $1 == "net" { nets[++nnets] = $2 }
        $1 == "load" { loads[++nloads] = $3 }
        $1 == "wire" { wire += ($6 > $4 ? $6 - $4 : $4 - $6) + ($7 > $5 ? $7 - $5 : $5 - $7) }
        { print }
        END {
            print "base " base_round " " rule
            for (i = 1; i <= ncells; i++) print "delta cell kept " cells[i] " " cells[i]
            for (i = 1; i <= nnets; i++) print "delta net kept " nets[i] " " nets[i]
            for (i = 1; i <= nloads; i++) {
                pin = loads[i]
                if (!(pin in sink)) continue
                sinks++
                if (pin in gone) print "delta sink released " pin " " pin " stand-in: released by the replay"
                else { print "delta sink kept " pin " " pin; untouched++ }
            }
            printf "incremental cells %d %d wire %.3f %.3f sinks %d %d\n", ncells, ncells, wire, wire, untouched, sinks
        }' "$base" >"$out"
    if [[ -n $spef ]]; then
        cp "$(dirname "$base")/trunk.$(awk '$1 == "round" { print $2 }' "$base").spef" "$spef" 2>/dev/null || : >"$spef"
    fi
    exit 0
fi

# The same trunk every round
if [[ -z $previous ]]; then
    cp "$DOME_FAKE_SOLUTION" "$out"
else
    round=$(($(awk '$1 == "round" { print $2 }' "$previous") + 1))
    change="retune 0"
    [[ " ${DOME_FAKE_REBUILD:-} " == *" $round "* ]] && change="rebuild 10.000 20.000 stand-in rebuild"
    awk -v round="$round" -v change="$change" '$1 == "round" { print "round " round; print change; next } { print }' \
        "$DOME_FAKE_SOLUTION" >"$out"
fi
[[ -z $spef ]] || cp "$DOME_FAKE_SPEF" "$spef"
