#!/usr/bin/env bash
# Stand-in for an engine with the incremental options: it checks that the
# base options come together, builds the changed problem from scratch with
# the real engine (DOME_REAL_ENGINE, the checkout's build by default) and adds
# the base, delta and incremental records that such a rebuild gives. It
# never moves a target and reads no released records.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
engine=${DOME_REAL_ENGINE:-$here/../../build/engine/dome-engine}
args=()
problem="" out="" base_problem="" base="" released=""
command=${1:-}
[[ $# -gt 0 ]] && shift
while [[ $# -gt 0 ]]; do
    case $1 in
        --base-problem) base_problem=$2; shift 2 ;;
        --base) base=$2; shift 2 ;;
        --released) released=$2; shift 2 ;;
        --problem) problem=$2; args+=("$1" "$2"); shift 2 ;;
        --out) out=$2; args+=("$1" "$2"); shift 2 ;;
        *) args+=("$1"); shift ;;
    esac
done
if [[ -n $base_problem$base$released && ( -z $base_problem || -z $base ) ]]; then
    echo "dome-engine: error: --base-problem and --base go together" >&2
    exit 2
fi
"$engine" "$command" "${args[@]}"
status=$?
[[ -n $base && ( $status -eq 0 || $status -eq 4 ) && -n $out ]] || exit $status
tclsh "$here/incremental.tcl" stand-in "$base_problem" "$base" "$problem" "$out" >"$out.records" || exit 1
cat "$out.records" >>"$out"
rm -f "$out.records"
exit $status
