# gcv: geometric-correction verifier

`gcv` is the safety monitor of the dewarp engine in a four-camera
surround-view ISP. It captures every 16x16 luma tile that the engine emits,
evaluates the camera's fisheye model at the tile corners, fetches the source
window over a credit-based read link, resamples it bilinearly, and
correlates the result with the captured tile. A tile that misses its
correlation or mean-difference threshold sets a sticky fault and raises
`irq`. The block is one flat level in sky130hd at 80 MHz, with about 44,000
cells, four resampling lanes and seven SRAM macros.

<img src="runs/route_01.png" width="360" alt="routed gcv, run 8">

The picture shows the routed block of run 8: the four
window banks in a 2x2 cluster against the north edge, the tile buffer in the
west and the corner memories in the south.

## Status

The block is **not signed off**. The RTL, the testbench and the flow from
synthesis to a first GDS exist at full size, and `signoff run --only
lock,design,bench,coverage,mutants` passes (runs 6 and 7). The placed netlist
is proved equal to the RTL (run 5). The first routed layout (run 8) meets
setup and hold in the flow's own analysis, has no router violations, and
passes the sign-off command's placement, routing and antenna checks, but its
clk insertion delay misses the window. The whole sign-off run (timing with
its own extraction, power, IR drop, DRC, LVS) has not been made, the RTL is
not frozen, and the B0 respin has not started. The targets that are missed or
not yet measured stand in `signoff/pending`.

The table below compares the targets of the requirements with the measured
results. Each figure names the run or check that made it, and each run has a
record in `runs/`.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock | 12.5 ns at ss, 1.60 V, 100 C, 0.38 ns uncertainty, 5% OCV | setup +0.497 ns after placement, ideal clocks | run 3 |
| Hold | at ff, 0.05 ns uncertainty | +0.052 ns after placement, ideal clocks | run 3 |
| Size | about 38,000 cells, ceiling 76,000 | 44,283 cells, 0.489 mm2 of standard cells | run 1 |
| Utilization | 46%, near 4:3 | 44.8% placed on a 2708 x 2031 um core | run 3 |
| Verdict latency | at most 100 cycles | 94 cycles | run 6, bench `+test=latency` |
| Tile interval | at most 128 cycles | 127.16 cycles | run 6, bench `+test=workload` |
| Spare cells | groups at most 150 um apart, at least 2% | 177 groups on a 143 x 145 um grid, 2.77% | run 3 |
| Routed timing | setup and hold met at both corners | setup +0.710 ns, hold +0.092 ns, flow's extraction | run 8 |
| Insertion delay | 2.6 to 3.2 ns at every flop and macro pin | **4.52 to 4.98 ns** at flops, 4.53 to 4.87 ns at SRAM pins (missed) | run 8 |
| Skew | at most 0.6 ns | 0.462 ns | run 8 |
| Routed utilization | 46% | 45.5% | run 8 |
| Routing, antennas | clean | 0 router violations; placement, routing and antenna checks pass | run 8 |
| Static IR drop | 3% per rail | not measured | |
| DRC, LVS | clean | not run | |
| Equivalence | placed netlist equal to the RTL | proved in 22 s | run 5 |
| Coverage | 90% of lines and branches | passes | run 7 |
| Mutants | 26 of 30, and 14 of 20 in control | pass | run 7 |
| Sign-off | SIGNOFF PASS | lock, design, bench, coverage and mutants pass; the rest not run | |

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

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make gds`, `make equiv`, `make early`,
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
