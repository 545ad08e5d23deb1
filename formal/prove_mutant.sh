#!/bin/sh
# ------------------------------------------------------------------------------
# prove_mutant.sh : sequential equivalence of a module and its mutant
# ------------------------------------------------------------------------------

# usage: prove_mutant.sh FOLDER TOP MODULE_FILE MUTANT_SED ENVIRONMENT_SED SECONDS [OTHER_FILES...]
# ENVIRONMENT_SED is applied to both copies, or "none". The last line is
# "mutant proof FOLDER: PROVED", "COUNTEREXAMPLE" or "UNDECIDED", and the
# exit status is 0, 1 or 2.

set -u

name=$1
folder=$(realpath -m "$1")
top=$2
module=$(realpath "$3")
mutant=$(realpath "$4")
environment=$5
seconds=$6
shift 6
formal=$(dirname "$(realpath "$0")")

others=""
for file in "$@"; do
    others="$others $(realpath "$file")"
done

rm -rf "$folder"
mkdir -p "$folder"

# gold and gate copies
if [ "$environment" = none ]; then
    cp "$module" "$folder/gold.v"
else
    sed -f "$(realpath "$environment")" "$module" > "$folder/gold.v"
fi
sed -f "$mutant" "$folder/gold.v" > "$folder/gate.v"
if cmp -s "$folder/gold.v" "$folder/gate.v"; then
    echo "mutant proof $name: ERROR, $mutant changes nothing in $module"
    exit 2
fi
diff "$folder/gold.v" "$folder/gate.v" > "$folder/mutation.diff"

# miter, each half flat with its clock gates as register enables and the
# test enable low
cd "$folder"
tie=""
if grep -q "input  *wire  *test_enable" "$folder/gold.v"; then
    tie="delete -input $top/test_enable; cd $top; connect -set test_enable 1'b0; cd ..;"
fi
half() {
    echo "read_verilog -formal $formal/clock_gate_box.v $others $1.v; hierarchy -check -top $top; proc; flatten;" \
        "gate_enables; $tie rename $top $1; setattr -mod -unset top $1; design -stash $1"
}
if ! yosys -q -l miter.log \
        -p "plugin -i $formal/shared_init.py" \
        -p "plugin -i $formal/gate_enables.py" \
        -p "$(half gold)" \
        -p "$(half gate)" \
        -p "design -copy-from gold -as gold gold; design -copy-from gate -as gate gate" \
        -p "script $formal/miter.ys" > /dev/null 2>&1; then
    tail -5 miter.log
    echo "mutant proof $name: UNDECIDED, no miter"
    exit 2
fi

# Signal correspondence by 8-step induction merges the registers that the
# mutation leaves equal, and dprove then works on what is left, with property
# directed reachability given all but a minute of the budget.
search=$((seconds > 120 ? seconds - 60 : 60))
timeout "$seconds" yosys-abc -c "read_aiger miter.aig; fold; strash; print_stats; scorr -F 8; print_stats;
    dprove -T $search; print_status" > proof.log 2>&1
status=$?
sed 's/\x1b\[[0-9;]*m//g' proof.log | grep -E "i/o =|asserted in frame|Networks are|UNSATISFIABLE|Reached timeout|^Status"

if [ $status -eq 124 ]; then
    echo "mutant proof $name: UNDECIDED, no answer in $seconds s"
    exit 2
elif grep -q "^Status = 1 " proof.log; then
    echo "mutant proof $name: PROVED"
    exit 0
elif grep -q "^Status = 0 " proof.log; then
    echo "mutant proof $name: COUNTEREXAMPLE"
    exit 1
fi
echo "mutant proof $name: UNDECIDED"
exit 2
