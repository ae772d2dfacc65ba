#!/bin/sh
# ==============================================================================
# mutant_equiv.sh
# Proofs of a mutant copy against the released sources
# ==============================================================================

# Words: platform file, folder, top, kind (function, unit or block), time
# budget in seconds, then the sources, which the folder holds under
# released/ and mutant/. The mutant's netlist is proved against its own
# sources first, so that the second proof speaks for the mutant and not for
# synthesis. The exit code is the second proof's, or 6 if the first did not
# pass.
set -u
root=$(pwd)
platform=$(realpath "$1")
dir=$(realpath "$2")
top=$3
kind=$4
budget=$5
shift 5
case $kind in
    function|unit|block) ;;
    *) echo "mutant_equiv.sh: unknown kind $kind"; exit 5 ;;
esac

libs=$(tclsh <<TCL
source $platform
puts [concat \$::tech(lib_slow) \$::tech(lib_macros)]
TCL
)
lib_flags=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')

cd "$dir" || exit 5
rm -rf net check proof ref_*

# References and the mutant's netlist
for side in released mutant; do
    gatesyn ref --top "$top" $lib_flags -I $side -o ref_$side.v $(printf "$side/%s " "$@") \
        > ref_$side.log 2>&1 || { tail -20 ref_$side.log; exit 5; }
done

gatesyn "$root/tools/mutant_synth.tcl" "$platform" net "$top" mutant $(printf 'mutant/%s ' "$@") \
    > synth.log 2>&1 || { tail -20 synth.log; exit 5; }

# Job files. The checker wants its inputs one folder below its own.
job() {
    mkdir -p $1/in
    cp $2 $1/in/ref.v
    cp $2.boxes $1/in/ref.v.boxes
    cp net/$top.v $1/in/net.v
    cp -r net/stages $1/in/stages
    cat > $1/job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
golden_x: free
coarse_cells: true
hints: ['in/stages']
threads: 4
budget_wall_s: $budget
JOB
}

# A function is compared register by register. A unit (one clock clk, reset
# rst high) or the block has registers that differ by design, so its second
# proof compares ports after the reset. At the block three clocks need the
# control rule off, and functional mode holds the scan controls low.
sequential() {
    echo "mode: $2" >> $1/job.yaml
    if [ "$kind" = unit ]; then
        echo "clock: ['clk']" >> $1/job.yaml
    else
        cat >> $1/job.yaml <<JOB
clock: ['clk_core', 'clk_fabric', 'clk_apb']
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
JOB
    fi
}

job check ref_mutant.v
job proof ref_released.v
case $kind in
    unit)
        sequential check replace
        sequential proof reset
        printf 'reset: {rst: 1}\nreset_cycles: 1\n' >> proof/job.yaml
        ;;
    block)
        sequential check replace
        sequential proof reset
        printf 'reset: {rst_core_n: 0, rst_apb_n: 0, rst_fabric_n: 0}\nreset_cycles: 4\n' >> proof/job.yaml
        ;;
esac

# Proofs
prove() {
    (cd $1 && eqcheck --config job.yaml > equiv.log 2>&1)
    status=$?
    verdict=$(grep -h "Verdict:" $1/equiv.log | tail -1 | sed 's/^.*Verdict: *//')
    echo "mutant $1: ${verdict:-no verdict} ($(basename "$(dirname "$dir")")/$(basename "$dir"))"
    [ -n "$verdict" ] || return 5
    return $status
}

prove check || exit 6
prove proof
