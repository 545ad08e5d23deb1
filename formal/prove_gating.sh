#!/bin/sh
# ------------------------------------------------------------------------------
# prove_gating.sh : sequential equivalence of a gated unit and its release
# ------------------------------------------------------------------------------

# usage: prove_gating.sh FOLDER TOP RELEASE SOURCES SECONDS CHANGE_SED [CUT...]
# The gold side is rtl/TOP.v at git revision RELEASE, the gate side TOP.v in
# the folder SOURCES with CHANGE_SED applied, unless it is "none", and the
# environment variable RELEASE_SED may name a change of the gold side. Submodules
# are found by name in the same tree. Each CUT names a wire of TOP whose
# driving logic is replaced in both sides by gated_cut. The last line is
# "gating proof TOP: PROVED", "COUNTEREXAMPLE" or "UNDECIDED" with the time
# taken, and the exit status is 0, 1 or 2.

set -u

folder=$(realpath -m "$1")
top=$2
release=$3
sources=$(realpath "$4")
seconds=$5
change=$6
shift 6
cuts="$*"
formal=$(dirname "$(realpath "$0")")
began=$(date +%s)

verdict() {
    echo "gating proof $top: $1 in $(($(date +%s) - began)) s${2:+, $2}"
    exit "$3"
}

rm -rf "$folder"
mkdir -p "$folder/gold" "$folder/gate"

# release sources
if ! git -C "$formal/.." archive "$release" rtl | tar -x -C "$folder/gold" \
        || [ ! -f "$folder/gold/rtl/$top.v" ]; then
    verdict UNDECIDED "no rtl/$top.v at $release" 2
fi

# The same change on the release side, where RELEASE_SED names one, so
# that a change of both is compared.
release_change=${RELEASE_SED:-none}
if [ "$release_change" != none ]; then
    sed -f "$release_change" "$folder/gold/rtl/$top.v" > "$folder/gold/$top.v"
    if cmp -s "$folder/gold/rtl/$top.v" "$folder/gold/$top.v"; then
        verdict UNDECIDED "$release_change changes nothing in $top.v at $release" 2
    fi
    mv "$folder/gold/$top.v" "$folder/gold/rtl/$top.v"
fi

# current sources, with the latch and AND model of the clock gate
cp -R "$sources" "$folder/gate/rtl"
cp "$formal/clock_gate_model.v" "$folder/gate/rtl/gcv_clock_gate.v"
if [ "$change" != none ]; then
    sed -f "$change" "$sources/$top.v" > "$folder/gate/rtl/$top.v"
    if cmp -s "$sources/$top.v" "$folder/gate/rtl/$top.v"; then
        verdict UNDECIDED "$change changes nothing in $top.v" 2
    fi
    diff "$sources/$top.v" "$folder/gate/rtl/$top.v" > "$folder/change.diff"
fi

# A release unit that already had clock gates gets the same model, and its
# test enable is tied low as well.
gold_tie=""
if [ -f "$folder/gold/rtl/gcv_clock_gate.v" ]; then
    cp "$formal/clock_gate_model.v" "$folder/gold/rtl/gcv_clock_gate.v"
fi
if grep -q "input  *wire  *test_enable" "$folder/gold/rtl/$top.v"; then
    gold_tie="delete -input $top/test_enable; cd $top; connect -set test_enable 1'b0; cd .."
fi

# miter
cd "$folder"
if ! yosys -q -l miter.log \
        -p "plugin -i $formal/gated_init.py" \
        -p "read_verilog -formal gold/rtl/$top.v; hierarchy -top $top -libdir gold/rtl; proc" \
        ${gold_tie:+-p "$gold_tie"} \
        -p "flatten; check -assert; rename $top gold; hierarchy -top gold; design -stash gold" \
        -p "read_verilog -formal gate/rtl/$top.v; hierarchy -top $top -libdir gate/rtl; proc" \
        -p "delete -input $top/test_enable; cd $top; connect -set test_enable 1'b0; cd .." \
        -p "flatten; check -assert; rename $top gate; hierarchy -top gate" \
        -p "tee -q -o gates.txt select -count t:\$dlatch" \
        -p "design -copy-from gold -as gold gold" \
        -p "script $formal/gating_miter.ys miter:model" \
        ${cuts:+-p "gated_cut $cuts"} \
        -p "script $formal/gating_miter.ys model:" > /dev/null 2>&1; then
    tail -5 miter.log
    verdict UNDECIDED "no miter" 2
fi
gates="$(grep -o '[0-9]*' gates.txt | head -1) clock gates, wires cut: $(echo $cuts | wc -w)"

# Signal correspondence merges the registers that the two sides hold equal,
# and dprove works on what is left, given all but a minute of the budget.
# Every clock cycle is two steps of the miter. A register that is loaded in
# every cycle on one side and held on the other matches only where it is
# read, so the induction has to span the load chain, and a conflict limit
# far above the default keeps it from giving up on those pairs.
search=$((seconds > 120 ? seconds - 60 : 60))
timeout "$seconds" yosys-abc -c "read_aiger miter.aig; fold; strash; print_stats; scorr -F 8 -C 100000; print_stats;
    dprove -T $search; print_status" > proof.log 2>&1
status=$?
sed 's/\x1b\[[0-9;]*m//g' proof.log | grep -E "i/o =|asserted in frame|Networks are|UNSATISFIABLE|Reached timeout|^Status"

if [ $status -eq 124 ]; then
    verdict UNDECIDED "no answer within $seconds s" 2
elif grep -q "^Status = 1 " proof.log; then
    verdict PROVED "$gates" 0
elif grep -q "^Status = 0 " proof.log; then
    verdict COUNTEREXAMPLE "$gates" 1
fi
verdict UNDECIDED "$gates" 2
