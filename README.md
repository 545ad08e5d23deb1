# gcv: geometric-correction verifier

`gcv` is the safety monitor of the dewarp engine in a four-camera
surround-view ISP. It captures every 16x16 luma tile that the engine emits,
evaluates the camera's fisheye model at the tile corners, fetches the source
window over a credit-based read link, resamples it bilinearly, and
correlates the result with the captured tile. A tile that misses its
correlation or mean-difference threshold sets a sticky fault and raises
`irq`. The block is one flat level in sky130hd at 80 MHz, with about 44,000
cells, four resampling lanes and seven SRAM macros.

<img src="runs/route_02.png" width="360" alt="routed gcv, run 13">

The picture shows the cells and macros of the routed block of run 13: the
four window banks in a 2x2 cluster against the north edge, the tile buffer
in the west and the corner memories in the south, with the spare groups as
small marks on their grid.

## Status

The block is **not signed off**. The last whole sign-off run (run 13, `make
signoff`) ended `SIGNOFF FAIL gcv: 28 passed; failed: electrical, record`: one
SRAM address pin had 1.602 ns of slew against 1.5 ns, and the recorded figures
had moved and were renewed. DRC, LVS, equivalence, crossings, gate simulation,
power, IR drop, slack in both modes at all three corners, clocks, coverage and
mutants passed. Its clk insertion was 0.032 ns over the window and its
utilization 0.1 point over 46%. The flow then aimed the tree 0.08 ns earlier,
and the layout of run 16 passes the sign-off command's parasitics, electrical,
clock and slack checks and the project's clock and utilization checks; its
DRC, LVS, gate simulation, power and the rest were not run again. The spare
groups' reach still misses by 6.5 um. The misses stand in `signoff/pending`
with their figures.

The RTL is **frozen** at commit 0ba96aa, whose RTL every layout since run 8
was built from. A later RTL change needs a reason from a report, a review or
a failing test, recorded in `runs/`. The B0 respin has not started.

The table below compares the targets of the requirements with the measured
results. Each figure names the run or check that made it, and each run has a
record in `runs/`.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock | 12.5 ns at ss, 1.60 V, 100 C, 0.38 ns uncertainty, 5% OCV | setup +0.722 ns (run 13), +0.501 ns (run 16) | sign-off |
| Hold | at ff, 0.05 ns uncertainty | +0.078 ns (run 13), +0.085 ns (run 16) | sign-off |
| Scan shift | 25 MHz | setup and hold met in shift mode; all 8 chains shift | run 13, sign-off and `make scan-shift` |
| Size | about 38,000 cells, ceiling 76,000 | 44,195 cells after synthesis | run 13, sign-off |
| Outline | near 4:3 at 46% | 2708 x 2032 um core, 46.0% routed (run 16; 46.1% in run 13) | `make check-layout` |
| Insertion delay | 2.6 to 3.2 ns at every flop and macro pin | 2.670 to 3.097 ns (run 16; 2.768 to 3.232 in run 13) | `make check-clock` |
| Skew | at most 0.6 ns | 0.427 ns (run 16) | `make check-clock` |
| Input and output delays | tap 4.4, read link 6.3, AHB 9, irq 5.6 ns | met | run 13, sign-off |
| Layers | met1 to met4 signals, met5 power | met | run 13, sign-off routing |
| Static IR drop | 3% per rail at 5 mW per SRAM | 0.05% (0.84 mV), fed over the 74 met5 pin shapes of each rail | run 13, sign-off |
| Spare cells | groups at most 150 um apart, at least 2% | 249 groups, 3.47%; **50 of 142,185 points up to 81.5 um from a group** (limit 75) | run 13, `make check-layout` |
| B0 sites | 1 ns of slack on the allocator, spares near it and the register file | 2.02 ns of slack; 6 and 5 groups within 150 um | run 13, `make check-b0` |
| Verdict latency | at most 100 cycles | 94 cycles | run 13, bench `+test=latency` |
| Tile interval | at most 128 cycles | 127.16 cycles | run 13, bench `+test=workload` |
| DRC, LVS | clean | DRC and LVS pass | run 13, sign-off |
| Equivalence | netlist equal to the RTL | placed netlist proved in CI; final netlist passes sign-off | run 13 |
| Coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | pass | run 13, sign-off |

## Test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-check, `signoff run` on the function
checks (lock, design, bench, coverage and mutants), synthesis and the layout flow
through global placement with its checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), the
floorplan check and its failing case, the equivalence of the placed netlist
with the RTL, and `signoff run --early` on the placed DEF. The last line
counts the steps that passed and failed.

`make signoff` runs outside CI. It builds the layout from synthesis to GDS,
runs the whole `signoff run` in both modes at every corner, then the
project's own checks for what the sign-off command does not measure, each
with its bad case: insertion delay and skew (`check-clock`), utilization,
outline and spare groups (`check-layout`), the respin sites (`check-b0`), the
scan shift through every chain (`scan-shift`) and the four-state simulation
after reset (`four-state`). It ends with the hand-off views in
`build/handoff/` (GDS, LEF, netlist, SDC of both modes, and SPEF and Liberty
for each corner). It takes about an hour and 30 GB.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make gds`, `make equiv`, `make early`, `make handoff`,
`make cases` (regenerates `tests/cases/`), `make model` (the Murphi models,
outside CI).

## Tools

The project needs the installed sign-off command `signoff`, whose
`SIGNOFF PASS` alone signs the block off, OpenROAD-flow-scripts with the
sky130hd platform and sky130A, OpenROAD, Verilator, Python 3.11, Tcl, and
rumur for the protocol models. Synthesis, layout, simulation and equivalence
run on the tools named in the notes in `tools/`, which also give their
versions and the step that each runs.

## Contents

| Path | Content |
|---|---|
| `doc/` | specification, interface description, microarchitecture, integration notes, design review |
| `rtl/` | the Verilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and the SRAM simulation models |
| `model/` | the bit-exact reference model, the case generator and the Murphi models |
| `tests/cases/` | generated test cases and the floorplan check's failing case |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | floorplan, pins, power grid, scan, spare cells and placement hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `tools/` | tool-specific make include, synthesis script and equivalence job |
| `runs/` | run table and records |
