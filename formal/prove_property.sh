#!/bin/sh
# ------------------------------------------------------------------------------
# prove_property.sh : assertions added to a module, proved by PDR
# ------------------------------------------------------------------------------

# usage: prove_property.sh FOLDER TOP MODULE_FILE PROPERTY_SED FAULT_SED SECONDS [OTHER_FILES...]
# PROPERTY_SED adds the assertions, FAULT_SED (or "none") plants a fault
# after it. The last line is "property proof FOLDER: PROVED",
# "COUNTEREXAMPLE" or "UNDECIDED", and the exit status is 0, 1 or 2.

set -u

name=$1
folder=$(realpath -m "$1")
top=$2
module=$(realpath "$3")
property=$(realpath "$4")
fault=$5
seconds=$6
shift 6

others=""
for file in "$@"; do
    others="$others $(realpath "$file")"
done

rm -rf "$folder"
mkdir -p "$folder"

sed -f "$property" "$module" > "$folder/design.v"
if cmp -s "$module" "$folder/design.v"; then
    echo "property proof $name: ERROR, $property adds nothing to $module"
    exit 2
fi
if [ "$fault" != none ]; then
    sed -f "$(realpath "$fault")" "$folder/design.v" > "$folder/fault.v"
    if cmp -s "$folder/design.v" "$folder/fault.v"; then
        echo "property proof $name: ERROR, $fault changes nothing in $module"
        exit 2
    fi
    mv "$folder/fault.v" "$folder/design.v"
fi

# Registers start at zero, which is the reset state of every register that
# has a reset, and the reset stays free, so it may come at any cycle.
cd "$folder"
if ! yosys -q -l design.log \
        -p "read_verilog -formal $others design.v" \
        -p "hierarchy -check -top $top; proc; flatten; async2sync" \
        -p "chtype -map \$shiftx \$shift; setundef -anyseq; setundef -zero -init; opt -full; techmap; opt -fast; setundef -anyseq" \
        -p "delete -output; chformal -assume -early; formalff -clk2ff; simplemap; dffunmap; aigmap; opt_clean" \
        -p "write_aiger -I -B -zinit design.aig" > /dev/null 2>&1; then
    tail -5 design.log
    echo "property proof $name: UNDECIDED, no model"
    exit 2
fi

timeout "$seconds" yosys-abc -c "read_aiger design.aig; fold; strash; print_stats; pdr -T $seconds; print_status" \
    > proof.log 2>&1
status=$?
sed 's/\x1b\[[0-9;]*m//g' proof.log | grep -E "i/o =|asserted in frame|Property proved|^Status"

if [ $status -eq 124 ]; then
    echo "property proof $name: UNDECIDED, no answer in $seconds s"
    exit 2
elif grep -q "^Status = 1 " proof.log; then
    echo "property proof $name: PROVED"
    exit 0
elif grep -q "^Status = 0 " proof.log; then
    echo "property proof $name: COUNTEREXAMPLE"
    exit 1
fi
echo "property proof $name: UNDECIDED"
exit 2
