# gcv: geometric-correction verifier

`gcv` is the safety monitor of the dewarp engine in a four-camera
surround-view ISP. It captures every 16x16 luma tile that the engine emits,
evaluates the camera's fisheye model at the tile corners, fetches the source
window over a credit-based read link, resamples it bilinearly, and
correlates the result with the captured tile. A tile that misses its
correlation or mean-difference threshold sets a sticky fault and raises
`irq`. The block is one flat level in sky130hd, in two speed grades on one
die (80 MHz and 100 MHz), with about 43,000 cells, four resampling lanes and
seven SRAM macros.

<img src="runs/final_05.png" width="360" alt="routed gcv with its placement density, run 66">

The picture, drawn by `flow/picture.tcl` with `PICTURE_DENSITY_UM=20`, shows
the routed block of release 2.3 (run 66) with its standard cells as a map of
placement density: the four window banks in a 2x2 cluster near the
north-east corner, 60 um from the east edge, the tile buffer in the west,
the corner memories in the south, the logic in the west and centre between
them, and the 222 spare groups as dots spread over the core.

## Status

**Release 2.3 is commit 7fd575d. Both revisions are signed off at both
grades.** The A0 RTL freeze is commit 855bb5c. A0 is laid out by the
unchanged flow, and B0 is made from it by the change script. No A0 ECO
script exists, so none is set aside.

Each revision is judged at 80 MHz (grade 80: `gcv`, `gcv_b0`, with the
locked limits `signoff/gcv.limits.toml`) and at 100 MHz (grade 100:
`gcv_100`, `gcv_b0_100`, with `signoff/gcv_100.limits.toml`). Earlier
releases were 2.2 (aa66963), 2.1 (4b842d6), 2.0 (f73142b), 1.2 (e83d3bb),
1.1 (64d17a9) and 1.0 (62c9e86).

Run 66, `make signoff SIGNOFF_RECORD=--record` from a fresh clone of commit
129db2e with an empty build folder, ended its sign-off runs:

    SIGNOFF PASS gcv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gcv_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gcv_b0: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gcv_b0_100: 30 passed; not applicable: rebuilt, levels, faults, record

It counted 51 of its 51 steps passed, every own check and bad case among
them, and ended with the hand-off views of both revisions, whose Liberty
views agree between the grades at every corner (largest difference
0.00001 ns). It took 4 h 30 min, with the working copy's release runs and a
CI run beside it.

Run 67 (`runs/reset_01.rst`), `signoff run --release` on all four
configurations of the working copy's build, which holds the same layouts
DEF for DEF, ended:

    SIGNOFF PASS gcv: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gcv_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gcv_b0: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gcv_b0_100: 31 passed; not applicable: rebuilt, levels, faults

Each release run was made once its configuration's rows of
`runs/signoff.csv` from run 66 were committed; later commits change only
the other configurations' rows and documents.

Run 69 (`runs/bench_04.rst`), `make signoff` from a fresh clone of commit
8ac8a8d with an empty build folder, rebuilt both layouts identical to
release 2.3's, DEF for DEF, and ended `signoff: 52 passed, 0 failed`, with
SIGNOFF PASS for `gcv`, `gcv_100`, `gcv_b0` and `gcv_b0_100`.

The table below compares the targets of the requirements with the measured
results of both revisions at both grades, from run 66 unless another run is
named. Grade 80 and grade 100 judge the same layouts, so the layout figures
are common. Release 2.2's figure is given in parentheses where it moved.

| Target | Requirement | Grade 80, A0 and B0 | Grade 100, A0 and B0 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, PASS (runs 66 and 69); release runs PASS, PASS (run 67) | PASS, PASS (runs 66 and 69); release runs PASS, PASS (run 67) |
| Core clock | 12.5 or 10 ns at ss, 1.60 V, 100 C, 0.38 ns uncertainty, 5% OCV | setup +3.035, +3.036 ns (+2.961); ff +4.678 | setup +0.535, +0.536 ns (+0.461); ff +2.522 |
| Hold | at ff, 0.05 ns uncertainty | +0.090 ns (+0.073); ss +0.377 | +0.090 ns (+0.073); ss +0.377 |
| AHB reset | `hresetn` as a bus input, 9 ns | recovery +9.14 ns, removal +0.207 ns (run 65, at 10 ns) | the same |
| Scan shift | 25 MHz | setup +15.251 ns (+16.450), hold +0.090 ns; 8 chains, 11,535 flops shift | the same mode and figures |
| Size | about 44,000 cells (specification 8.4), ceiling 76,000 | 42,576 and 42,469 logic cells (42,598 and 42,675) | the same |
| Outline | near 4:3 at 46%; die at most 5.61 mm2 | 2708 x 2032 um core, 45.8% routed, die 5.603 mm2 | the same |
| Insertion delay | 2.6 to 3.2 ns at every flop and macro pin | 2.653 to 3.072 ns (2.649 to 3.144) | the same tree |
| Skew | at most 0.6 ns | 0.419 ns own check (0.495), 0.399 ns sign-off (0.472) | the same |
| Clock slew | sign-off bar: 150 ps at the typical corner | 129.1 ps (124.9) | 129.1 ps |
| Input and output delays | tap 4.4, read link 6.3, AHB 9, irq 5.6 ns | met | met |
| Layers | met1 to met4 signals, met5 power | met | met |
| Workload power | goal: at most 97 or 112 mW at the typical corner, 5 mW per SRAM included | 91.24 mW (91.13); ss 82.7, fast corners 97.7 and 100.8 mW (run 66, `make power-corners`) | 104.71 mW (104.56); ss 94.0, fast corners 112.8 and 116.4 mW |
| Clock network power | goal: at most 24 or 30 mW | 21.52 mW (21.32) | 26.81 mW (26.54) |
| Register power | own record | 15.20 mW (15.21) | 18.81 mW (18.83) |
| Static IR drop | 3% per rail at 5 mW per SRAM, fed at the met5 strap ends | 0.216% worst rail (0.206%) | 0.238% (0.226%) |
| Grid current density | own target: 80% of the LEF's average limit, every segment and cut of both rails | judged at grade 100, which draws more | worst via4 cut 0.328 (VSS), 0.269 (VDD) of the limit |
| Clock gate enables | own bounds (specification 2.4) | 198 gates within their bounds (`make power-record`) | the same |
| B0 reserves at 10 ns | own bars (R15): grant and count bit 1.5 ns, STATUS select and read bit 4 2.5 ns | | A0: 1.936, 2.893, 2.971, 3.270 ns (2.308, 3.491, 3.728, 3.664); B0's change script +0.999 ns (+1.733) |
| Spare cells | groups at most 150 um apart, at least 2% | 222 groups, 3.18%, every point within 74 um | the same |
| Respin | at most 30 spare gates a change, no cell added or moved | B0: 3 and 12 spare cells; 0 cells added, removed, moved or resized | the same B0 |
| Base layers | B0 equal to A0 through licon | 29 layers equal by XOR | the same |
| Equivalence | netlist equal to the RTL | sign-off equiv and rtl pass; placed A0 netlist proved in CI; routed B0 netlist proved by the three own jobs | the same |
| Verdict latency | at most 100 cycles | 94 cycles | 94 cycles |
| Tile interval | at most 128 cycles | 127.16 cycles | 127.44 cycles |
| DRC, LVS | clean | pass | pass |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | A0 99.5%, 99.5%; 28 of 30, 17 of 20 (survivors 5, 29, 92, 100, 101). B0: 29 of 30, 17 of 20 (survivors 29, 92, 100, 101) | the same |

The mutant draw follows the netlist, so it changed with the slave. Mutant
29 takes the reset off the second stage of the slave's `core_ready`
synchronizer. It changes no output, because the stage reloads its reset
value at an HCLK edge of the synchronized reset before the transfer state
first reads it (verification plan, section 4), but that is argued and not
proved by a tool. Mutant 92 is proved equivalent on the gated corner unit in
three steps (`make mutant-proofs`). Release 2.2's mutant 32, which the new
draw does not hold, stays the bad case of the scheduler's dispatch proof
(`make dispatch-proof`). Control mutants 100 and 101 are release 2.1's 103
and 104 and stay unproved. Mutant 5 delays a lens start by a few cycles and
would let a fifth corner into the result queue only under back-pressure
that the testbench never makes; no check finds it. Each gated unit is
proved sequentially equivalent to its release 2.1 RTL with the gates as
latches (`make gating-proofs`, `make gating-proof-corner-unit`), and two bad
copies end in counterexamples, but no bad copy of the corner unit has been
seen to fail its proof, which ended undecided on the two that were tried. A
port gate that opens more often than it must changes no output, so the
sign-off command sets aside the mutant that holds the tile buffer's port 0
gate open, and the port gate check (`make port-gates`) finds it. B0's
allocator margin at 10 ns depends on where placement puts the outstanding
count: it read -0.562 ns on the first trial layout of run 60, +1.733 ns in
release 2.2 and +0.999 ns in release 2.3, each with the count placed at
the grant's loads. The B0 change's bad case refuses at the spare gate limit
and no longer exercises its slack and slew checks, which were last seen to
fail in run 60. The allocator testbench cannot make two first-tile grants
back to back without spending the credits, because the credit protocol
grants each request in the cycle after its push and the first pushes are at
least twelve cycles apart (verification plan, section 4). Its master, which
the lock holds, still waits two HCLK edges after `hresetn`, which its
accesses do not depend on.

## Test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-check, `signoff run` on the function
checks (lock, design, bench, coverage and mutants) of A0 and of B0 side by
side, synthesis and the layout flow
through global placement with its checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), the
floorplan check and its failing case, the equivalence of the placed netlist
with the RTL, the allocator testbench on the RTL of both revisions with its
bad cases, the AHB reset run on the RTL at both periods with its three bad
slaves (`ahb-resets`, `test-ahb-resets`), the resets run on release 2.2's
late slave (`test-ahb-release`), the frame run on two corner units with a
wrong look-ahead at column 79 (`test-lookahead`), the SRAM port gate check in 24 testbench
runs with its three bad cases (`port-gates`, `test-port-gates`),
the gating proofs of the bank writer, scheduler, verdict unit and register
file against release 2.1 with their two bad cases (`gating-proofs`,
`test-gating-proofs`), the scheduler's dispatch proof with release 2.2's
mutant 32 as its bad case (`dispatch-proof`, `test-dispatch-proof`), the mutant proof's bad
case (`test-mutant-proofs`), and `signoff run --early` on the placed DEF at
both grades. The
last line counts the steps that passed and failed. `.ci/run` first checks
that the disk holds at least 10 GB free, and stops with the figure if not.

`make signoff` runs outside CI. It builds A0 from synthesis to GDS, closed
at 10 ns, and runs the whole `signoff run` on `gcv` and `gcv_100` in both
modes at every corner, then the
project's own checks for what the sign-off command does not measure, each
with its bad case: insertion delay and skew (`check-clock`), utilization,
outline and spare groups (`check-layout`), the respin sites (`check-b0`), the
scan shift through every chain (`scan-shift`), the four-state simulation
after reset (`four-state`) and the current density of the supply grid
against 80% of the technology LEF's average limits
(`check-current-density`, on the 100 MHz run's currents), the SRAM gate
slack (`sram-gates`), the allocator testbench on the netlist
(`alloc-gate`), the AHB reset runs, the look-ahead bad cases and the port gate check on the RTL, the
proofs (`mutant-proofs`, which also proves the corner unit's gates in about
12 minutes, `gating-proofs`, `dispatch-proof`) with their bad cases, and
the power record of both grades, which checks every clock gate's enable
duty against its bound in the specification (`power-record`, with
`test-power-record`, which ties one enable high). It then makes B0 from A0's routed database
(`eco-b0`, with its bad case), synthesizes the patched RTL and proves the
routed B0 netlist equal to it (`equiv-b0`), runs the whole `signoff run` on
`gcv_b0` and `gcv_b0_100`, and the own checks on B0, with the base-layer XOR against A0
(`gds-xor`) and the spare map (`spare-map`, which writes
`doc/spare_map.rst`). It ends with the hand-off views of both revisions in
`build/handoff/a0` and `build/handoff/b0` (GDS, LEF, netlist, SDC of both
modes at both grades, and SPEF and Liberty for each corner). Each corner's
Liberty view is written with the constraints of each grade and compared by
`scripts/compare_liberty.py`; a grade 100 view is kept only where the two
differ, and `grades.txt` says which (`test-compare-liberty` is its bad
case). It took 4 h 30 min in run 66 with other runs beside it (2 h 22 min alone
in run 62), most of it in the four sign-off runs, one after the other. Two sign-off runs at once fit the machine's
47 GB; three ran it out of memory in run 52.
`make signoff SIGNOFF_RECORD=--record` also renews `runs/signoff.csv` after
a change that moves the main figures.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make gds`, `make equiv`, `make early`, `make handoff`, `make b0-sources`,
`make eco-b0`, `make function-b0`, `make power-sources`,
`make power-corners` (the workload's power at the typical, slow and fast corners),
`make power-record POWER_RUN=DIR [POWER_PERIOD_NS=10]` (power by group, SRAM port, clock tree level, unit and register group, the leaf cells under each last-level branch inverter, and each clock gate's enable duty against its bound, from a sign-off run),
`make power-estimate` (the workload's power on the clock tree stage's database),
`make sram-gates` (setup slack at the SRAM port gates),
`make gds-xor-reference REFERENCE_GDS=FILE` (every layer of A0 against an
earlier release's GDS), `make cases` (regenerates `tests/cases/`), `make model` (the Murphi models,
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
| `doc/` | specification, interface description, microarchitecture, integration notes, design review, spare map |
| `rtl/` | the Verilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and the SRAM simulation models |
| `model/` | the bit-exact reference model, the case generator and the Murphi models |
| `tests/cases/` | generated test cases and the floorplan check's failing case |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | floorplan, pins, power grid, scan, spare cells, placement, clock tree, routing and B0 change scripts |
| `eco/` | the B0 patches of the RTL and the testbench, its design file and make includes |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `formal/` | the gating, mutant and dispatch proofs (Yosys and ABC) |
| `tools/` | tool-specific make include, synthesis script and equivalence job |
| `runs/` | run table and records |
