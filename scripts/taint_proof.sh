#!/bin/sh
# ==============================================================================
# taint_proof.sh
# Non-interference proof of some inputs at a design's ports, by a
# gate-level taint model and a model checker
# ==============================================================================

# Words: folder, mode (prove or refute), top, tainted inputs (names joined
# by commas), reset input, time budget in seconds, then the sources, which
# the folder holds under mutant/. Prints one verdict line:
#   taint proof: PROVEN      the taint reaches no port in any trace (exit 0)
#   taint proof: REFUTED     a trace takes it to a port (exit 1), and the
#                            trace is replayed with the tainted ports named
#   taint proof: UNDECIDED   neither within the budget (exit 2)
# A missing tool or a failed step exits 5. In mode prove the checker runs
# property-directed reachability; in mode refute a bounded search of 40
# cycles, and a search that ends with no trace is UNDECIDED. TAINT_CUT, if
# set, names register prefixes (joined by commas) whose values the model
# leaves free in every cycle (scripts/taint_model.py --cut).
set -u
root=$(pwd)
dir=$1
mode=$2
top=$3
taint=$4
reset=$5
budget=$6
shift 6
case $mode in
    prove|refute) ;;
    *) echo "taint_proof.sh: unknown mode $mode"; exit 5 ;;
esac
for tool in yosys yosys-abc python3; do
    command -v $tool > /dev/null || { echo "taint_proof.sh: $tool is not installed"; exit 5; }
done

taint_args=$(printf '%s' "$taint" | tr ',' '\n' | sed 's/^/--taint /' | tr '\n' ' ')
cut_args=$(printf '%s' "${TAINT_CUT:-}" | tr ',' '\n' | sed '/^$/d; s/^/--cut /' | tr '\n' ' ')
out=$dir/taint
rm -rf "$out" && mkdir -p "$out" || exit 5
yosys -q -l "$out/netlist.log" -p "read_slang $(printf "$dir/mutant/%s " "$@") --top $top; \
    script $root/scripts/taint_netlist.ys; write_aiger -ascii -zinit -map $out/netlist.map $out/netlist.aag" \
    > /dev/null 2>&1 || { tail -20 "$out/netlist.log"; exit 5; }
python3 "$root/scripts/taint_model.py" "$out/netlist.aag" "$out/netlist.map" "$out/model.aig" \
    $taint_args $cut_args --reset "$reset" || exit 5

if [ $mode = prove ]; then
    search="&get; &scorr; &put; print_stats; pdr -T $budget; write_cex -n $out/trace.txt"
else
    search="bmc3 -F 40 -T $budget; write_cex -n $out/trace.txt"
fi
start=$(date +%s)
yosys-abc -c "read $out/model.aig; print_stats; strash; dc2; $search; print_status" > "$out/check.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "i/o =|Property|invariant|asserted|Status =" "$out/check.log" | sed 's/\x1b\[[0-9;]*m//g'
if [ $status -ne 0 ]; then
    echo "taint proof: the model checker stopped with exit $status after $seconds s"
    exit 5
fi
if grep -q "^Property proved" "$out/check.log" && \
        grep -q "^Verification of invariant with [0-9]* clauses was successful" "$out/check.log" && \
        grep -q "^Status = 1 " "$out/check.log"; then
    echo "taint proof: PROVEN ($taint reaches no port of $top, $seconds s)"
    exit 0
fi
if grep -q "was asserted in frame" "$out/check.log" && grep -q "^Status = 0 " "$out/check.log"; then
    python3 "$root/scripts/taint_replay.py" "$out/netlist.aag" "$out/netlist.map" "$out/trace.txt" \
        $taint_args $cut_args --reset "$reset" || exit 5
    echo "taint proof: REFUTED ($taint reaches a port of $top, $seconds s)"
    exit 1
fi
echo "taint proof: UNDECIDED (no verdict within $budget s, $seconds s)"
exit 2
