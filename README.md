# gcv: geometric-correction verifier

`gcv` is the safety monitor of the dewarp engine in a four-camera
surround-view ISP. It captures every 16x16 luma tile that the engine emits,
evaluates the camera's fisheye model at the tile corners, fetches the source
window over a credit-based read link, resamples it bilinearly, and
correlates the result with the captured tile. A tile that misses its
correlation or mean-difference threshold sets a sticky fault and raises
`irq`. The block is one flat level in sky130hd, in two speed grades on one
die (80 MHz and 100 MHz), with about 47,000 cells, four resampling lanes and
seven SRAM macros.

<img src="runs/final_03.png" width="360" alt="routed gcv with its placement density, run 50">

The picture, drawn by `flow/picture.tcl` with `PICTURE_DENSITY_UM=20`, shows
the routed block of run 50, whose layout releases 2.0 and 2.1 (runs 52 and
56) equal DEF for DEF, with its standard cells as a map of placement density: the four window
banks in a 2x2 cluster near the north-east corner, 60 um from the east edge,
the tile buffer in the west, the corner memories in the south, the logic in
the west and centre between them, and the 222 spare groups as dots spread
over the core.

## Status

**Release 2.1 is commit 4b842d6. Both revisions are signed off at both
grades.** Release 2.1 keeps the layouts of release 2.0 (commit f73142b)
and corrects and extends the testbench: the AHB reset run now expects CTRL
from the cut write's own response and timing, and the SRAM port gate rule,
a slot freed below a grant in the grant's cycle, control mutant 92 and the
slow-corner power are checked (`runs/bench_03.rst`, `runs/mutants_03.rst`).
No check found a design fault, so the RTL freeze of release 2.0 stands and
A0 and B0 are release 2.0's, DEF for DEF. Each revision is judged at 80 MHz
(grade 80: `gcv`, `gcv_b0`, with the locked limits
`signoff/gcv.limits.toml`) and at 100 MHz (grade 100: `gcv_100`,
`gcv_b0_100`, with `signoff/gcv_100.limits.toml`). Earlier releases were
2.0 (f73142b), 1.2 (e83d3bb), 1.1 (64d17a9) and 1.0 (62c9e86).

Run 56, `make signoff SIGNOFF_RECORD=--record` from a fresh clone of commit
9ad727b with an empty build folder, passed all 39 of its steps, and its
sign-off runs ended:

    SIGNOFF PASS gcv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gcv_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gcv_b0: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gcv_b0_100: 30 passed; not applicable: rebuilt, levels, faults, record

Run 58, `signoff run --release` on all four configurations of run 56's
build at the release commit 4b842d6, ended:

    SIGNOFF PASS gcv: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gcv_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gcv_b0: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gcv_b0_100: 31 passed; not applicable: rebuilt, levels, faults

Later commits change documents and records only. The layout of run 56
equals those of runs 50 and 52 (A0 DEF 9976c0c9..., B0 DEF aa1ba2eb...).

The item that kept grade 100 open in release 2.0 was the testbench's: in
sweep 4 of the AHB reset run both resets cut a CTRL write, the master issues
it after them, and at 10 ns the core is ready by then and applies it, while
the sweep expected the reset value whatever the response. The interface
document (section 4) now gives both outcomes of such a transfer and the
signal that decides it, and the sweep checks CTRL against the response. Each
grade shows one outcome for the two such transfers of sweep 4: ERROR at
80 MHz and OKAY at 100 MHz (run 55).

The RTL of A0 for release 2.0 was **frozen** at commit a17f6d3. Its reason
is the 10 ns record of runs 43 to 49 (`runs/grade100_01.rst`): release 1.2's
layouts miss 10 ns by up to 1.87 ns, every unit by logic depth, but the same
RTL synthesized for 10 ns meets it with 5,540 um2 more cells, so no unit
gets a register stage and the verdict latency stays 94 cycles. The RTL
changed only where stepping B0 needs its reserves at 10 ns: the allocator's
pick and flags are registered a cycle ahead, with the lowest and the second
lowest free slot so that two grants in a row never share a tag (design
review R16), and the register read data starts from select registers
loaded with the address, since B0's change script failed at 10 ns on bit 4
of the read data (-1.006 ns) until they were registers (R15). The records
are `runs/grade100_02.rst` (runs 50 and 51), `runs/release_04.rst` (runs
52 and 53) and `runs/release_05.rst` (runs 56 and 58).

The table below compares the targets of the requirements with the measured
results of both revisions at both grades, from run 56 unless another run is
named. Run 56 gave the same layouts and figures as run 52. Grade 80 and
grade 100 judge the same layouts, so the layout figures are common.

| Target | Requirement | Grade 80, A0 and B0 | Grade 100, A0 and B0 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, PASS; release runs PASS, PASS (run 58) | PASS, PASS; release runs PASS, PASS (run 58) |
| Core clock | 12.5 or 10 ns at ss, 1.60 V, 100 C, 0.38 ns uncertainty, 5% OCV | setup +2.720, +2.721 ns (ff +4.595) | setup +0.220, +0.221 ns (ff +2.521); worst path in the verdict multiplier |
| Hold | at ff, 0.05 ns uncertainty | +0.076 ns (ss +0.377) | +0.076 ns (ss +0.377) |
| Scan shift | 25 MHz | setup and recovery +15.452 ns, hold +0.076 ns; 8 chains, 11,539 flops shift | the same mode and figures |
| Size | about 44,000 cells (specification 8.4), ceiling 76,000 | 46,583 and 46,263 logic cells | the same |
| Outline | near 4:3 at 46%; die at most 5.61 mm2 | 2708 x 2032 um core, 45.9% routed, die 5.603 mm2 | the same |
| Insertion delay | 2.6 to 3.2 ns at every flop and macro pin | 2.682 to 3.136 ns | the same tree |
| Skew | at most 0.6 ns | 0.454 ns (own check), 0.433 ns (sign-off) | the same |
| Clock slew | sign-off bar: 150 ps at the typical corner | 137.5 ps, 138.7 ps | 137.5 ps, 138.7 ps |
| Input and output delays | tap 4.4, read link 6.3, AHB 9, irq 5.6 ns | met | met |
| Layers | met1 to met4 signals, met5 power | met | met |
| Workload power | goal: at most 115 or 135 mW at the typical corner, 5 mW per SRAM included | 106.1 mW both (ss 94.4, fast corners 114.9 and 118.4 mW) | 123.3 mW both (ss 108.6, fast corners 134.3 and 138.5 mW) |
| Clock network power | goal: at most 28 or 35 mW | 24.7 mW both | 30.8 mW both |
| Static IR drop | 3% per rail at 5 mW per SRAM, fed at the met5 strap ends | VDD 0.235%, VSS 0.233% | VDD 0.281%, VSS 0.279% |
| Grid current density | own target: 80% of the LEF's average limit, every segment and cut of both rails | judged at grade 100, which draws more | worst via4 cut 0.359 (VSS), 0.290 (VDD) of the limit |
| SRAM pin slew | 1.5 ns | 1.021 ns worst at ss | the same |
| SRAM read at the half cycle | own margin script, derate 1.10 and 2.0 | | +1.701 and +1.312 ns (run 50) |
| B0 reserves at 10 ns | own bars (R15): grant and count bit 1.5 ns, STATUS select and read bit 4 2.5 ns | | A0: 2.449, 4.255, 2.835, 2.828 ns; B0's change script +0.831 ns on the allocator |
| Spare cells | groups at most 150 um apart, at least 2% | 222 groups, 3.15%, every point within 75 um | the same |
| Respin | at most 30 spare gates a change, no cell added or moved | B0: 4 and 16 gates (15 and a flop); 0 cells added, removed, moved or resized | the same B0 |
| Base layers | B0 equal to A0 through licon | 29 layers equal by XOR | the same |
| Equivalence | netlist equal to the RTL | sign-off equiv and rtl pass; placed A0 netlist proved in CI; routed B0 netlist proved by the three own jobs | the same |
| Verdict latency | at most 100 cycles | 94 cycles | 94 cycles |
| Tile interval | at most 128 cycles | 127.16 cycles | 127.44 cycles |
| DRC, LVS | clean | pass | pass |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 99.5%, 99.6%; 30 of 30, 17 of 20, on both revisions (survivors 92, 103, 104) | 99.5%, 99.6%; 30 of 30, 17 of 20, on both revisions (the same survivors; 92 proved equivalent by `make mutant-proofs`) |

Release 1.2 (runs 41 and 42, `runs/release_03.rst`) met grade 80 with
setup +0.762 ns (B0 +0.632 ns), 104.7 mW and 23.6 mW in the clock network.
Release 2.0 adds 2,616 logic cells and 0.3 points of utilization, from
synthesis and repair at 10 ns (run 44), and 1.4 mW at grade 80.

Survivors 92, 103 and 104 of the control mutants remain on both revisions
at both grades. Mutant 92 is proved equivalent to the design on the corner
unit (`make mutant-proofs`, run 57); 104 ended undecided and 103 was not
attempted, so both stay a known weakness. A port gate that opens more often
than it must changes no output, so the sign-off command sets aside the
mutant that holds the tile buffer's port 0 gate open, and the port gate
check (`make port-gates`) now finds it. The registers under plain leaf buffers that seldom take a new value
are not clock gated (19.0 mW in their own cells in release 1.1, run 37);
the goals are met at both grades without gating them. B0's allocator
margin at 10 ns depends on the layout (+0.053 to +0.831 ns over the
layouts of runs 46 to 49, `runs/grade100_01.rst`). The allocator testbench
cannot make two first-tile grants back to back without spending the
credits, because the credit protocol grants each request in the cycle after
its push and the first pushes are at least twelve cycles apart (verification
plan, section 4).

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
slaves (`ahb-resets`, `test-ahb-resets`), the SRAM port gate check in 23
testbench runs with its three bad cases (`port-gates`, `test-port-gates`),
and `signoff run --early` on the placed DEF at both grades. The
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
(`alloc-gate`), and the AHB reset run and the port gate check on the RTL. It then makes B0 from A0's routed database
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
case). It took 2 h 31 min in run 56, 18 minutes of it held while two release
runs ran beside it, and most of the rest in the four sign-off runs, one
after the other. Two sign-off runs at once fit the machine's
47 GB; three ran it out of memory in run 52.
`make signoff SIGNOFF_RECORD=--record` also renews `runs/signoff.csv` after
a change that moves the main figures.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make gds`, `make equiv`, `make early`, `make handoff`, `make b0-sources`,
`make eco-b0`, `make function-b0`, `make power-sources`,
`make power-corners` (the workload's power at the typical, slow and fast corners),
`make power-record` (power by group, SRAM port, clock tree level and unit, from a sign-off run),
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
| `tools/` | tool-specific make include, synthesis script and equivalence job |
| `runs/` | run table and records |
