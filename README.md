# gcv: geometric-correction verifier

`gcv` is the safety monitor of the dewarp engine in a four-camera
surround-view ISP. It captures every 16x16 luma tile that the engine emits,
evaluates the camera's fisheye model at the tile corners, fetches the source
window over a credit-based read link, resamples it bilinearly, and
correlates the result with the captured tile. A tile that misses its
correlation or mean-difference threshold sets a sticky fault and raises
`irq`. The block is one flat level in sky130hd at 80 MHz, with about 44,000
cells, four resampling lanes and seven SRAM macros.

<img src="runs/final_02.png" width="360" alt="routed gcv with its placement density, run 41">

The picture, drawn by `flow/picture.tcl` with `PICTURE_DENSITY_UM=20`, shows
the routed block of run 41 (release 1.2) with its standard cells as a map
of placement density: the four window banks in a 2x2 cluster near the
north-east corner, 60 um from the east edge, the tile buffer in the west,
the corner memories in the south, the logic in the channel between them,
and the 222 spare groups as dots spread over the core.

## Status

**Release 2.0, the 100 MHz speed grade, is in progress on main.** Each
revision keeps one die and is to pass sign-off at 80 MHz (`gcv`,
`gcv_b0`) and at 100 MHz (`gcv_100`, `gcv_b0_100`, with the locked limits
`signoff/gcv_100.limits.toml`). Release 1.2's layouts miss 10 ns by up to
1.87 ns, every unit by logic depth, but the same RTL synthesized for 10 ns
meets it with 5,540 um2 more cells, so no unit gets a register stage and the
verdict latency stays 94 cycles (`runs/grade100_01.rst`, runs 43 and 44).
The RTL changes only where stepping B0 needs its reserves at 10 ns: the
allocator's pick and flags are registered a cycle ahead, with the lowest and
the second lowest free slot so that two grants in a row never share a tag,
and the register read data starts from select registers loaded with the
address. The main branch's build is the release 2.0 candidate and is not
yet signed off. The targets table further below still gives release 1.2's
figures.

The RTL of A0 for release 2.0 is **frozen** at commit a17f6d3. Its reason is
the 10 ns record of runs 43 to 49: B0's change script failed at 10 ns on bit
4 of the read data (-1.006 ns) until the read selects were registers, and
the design review's findings R15 and R16 on the allocator.

Run 50, `make signoff` from a fresh clone of commit c9eee04, ended
`SIGNOFF PASS gcv` (A0 at 80 MHz), `SIGNOFF PASS gcv_b0` (B0 at 80 MHz)
and `SIGNOFF FAIL gcv_100` (A0 at 100 MHz), whose only failing item is the locked bench's AHB reset run: at
10 ns an ordinary CTRL write that follows both resets is applied, where the
bench expects the reset value (4 errors; release 1.2's RTL does the same at
10 ns). Coverage and mutants wait on that run. The item stands in
`signoff/pending`. Run 51, the whole sign-off of the same B0 at 100 MHz,
ended with the same bench item open and no other failure but the missing
record row. Run 50 was stopped before B0's run at 100 MHz and the hand-off,
and the release runs were not started (`runs/grade100_02.rst`). The table
below gives the candidate's figures by grade, A0 from run 50 and B0 at
100 MHz from run 51.

| Target | Limit or goal | A0, 80 MHz | A0, 100 MHz | B0, 100 MHz |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | pass (B0 at 80 MHz passes too, +2.721 ns, 106.1 mW) | bench item open | bench item open |
| Setup, ss, functional | 12.5 or 10 ns | +2.720 ns | +0.220 ns | +0.221 ns |
| Hold, ff | 0.05 ns uncertainty | +0.076 ns | +0.076 ns | +0.076 ns |
| Scan shift setup, ss | 25 MHz | +15.452 ns | +15.452 ns | +15.452 ns |
| Workload power | at most 115 or 135 mW | 106.1 mW | 123.3 mW | 123.3 mW |
| Clock network power | at most 28 or 35 mW | 24.7 mW | 30.8 mW | 30.8 mW |
| Static IR drop | 3% per rail | 0.235% | 0.281% | 0.281% |
| Insertion, skew | 2.6 to 3.2 ns, 0.6 ns | 2.682 to 3.136 ns, 0.454 ns | the same | the same |
| Clock slew, typical | 150 ps | 137.5 ps | 137.5 ps | 138.7 ps |
| Utilization, die | 46%, 5.61 mm2 | 45.9%, 5.603 mm2 | the same | the same |
| Logic cells | ceiling 76,000 | 46,583 | 46,583 | 46,263 |
| Verdict latency, tile interval | 100, 128 cycles | 94, 127.16 | 94, 127.44 | 94, 127.44 |
| B0 reserves (`check-b0`) | 1.5, 1.5, 2.5, 2.5 ns | grant 2.449, count bit 4.255, STATUS select 2.835, bit 4 2.828 | the same layout | change script +0.831 ns at 10 ns |
| Respin | 30 spare gates a change, XOR through licon | | | 4 and 16 gates, 29 layers equal, 3 equivalence jobs exit 0 |

**Release 1.2 is commit e83d3bb.** It brings the workload's power at the
typical corner from 129.5 mW to 104.7 mW and the clock network's from
31.2 mW to 23.6 mW on both revisions, within the goals of 115 mW and
28 mW. Each SRAM port's clock now passes a clock gate in its wrapper,
enabled by its select or the select of the cycle before, and the clock tree
is sized to its loads and balanced from the first branch level down
(`runs/power_01.rst`, `runs/power_02.rst`). Release 1.2 changes every layer
of A0, so its A0 and B0 replace release 1.1's as a pair (release 1.1 was
commit 64d17a9, release 1.0 commit 62c9e86).

Both revisions pass sign-off. Run 41, `make signoff SIGNOFF_RECORD=--record`
from a fresh clone of commit 0b634e4 with an empty build folder, passed all
28 of its steps in 71 minutes, and its layouts of both revisions equal
those of run 40 DEF for DEF. Later commits change documents and records
only. Run 41 ended `SIGNOFF PASS gcv: 29 passed` for A0 and
`SIGNOFF PASS gcv_b0: 30 passed` for B0. Every one of the project's own
checks passed on both, each with its bad case failing as it should, and the
three equivalence jobs proved B0's routed netlist equal to the patched RTL.
Run 42, `signoff run --release` on both configurations of that build at
commit e83d3bb, ended `SIGNOFF PASS gcv: 30 passed` and
`SIGNOFF PASS gcv_b0: 31 passed` (`runs/release_03.rst`).
`runs/signoff.csv` held run 41's figures at that release and now holds run 50's for `gcv`, `gcv_100` and `gcv_b0`.
At release 1.2 nothing stood in `signoff/pending`.

Survivors 92, 103 and 104 of the control mutants remain on both revisions
and are a known weakness. A port gate that opens more often than it must
changes no output, so the mutant that holds the tile buffer's port 0 gate
open is set aside by the sign-off command, and only the power shows such a
fault. The 5,619 registers under plain leaf buffers that take a new value in
under 5% of cycles still take 19.0 mW in their own cells, nearly all of it
at their clock pins (run 37); the goals were met without gating them.

In release 1.2 the RTL of A0 was frozen at commit c5e94df, which added the SRAM port
gates. The power record of release 1.1 (run 37) is its reason: the macros'
views charge every clock edge of each port, and the ports were clocked in
every cycle while selected in 2% to 54% of them. The RTL changed nowhere
else. Stepping B0 is the same RTL with the patch `eco/gcv_b0_rtl.patch`,
made from A0's routed database by the metal-only change `flow/eco_b0.tcl`
with spare cells only. On the new placement that script now takes the read
data path's gates before the select repeaters (run 39).

The table below compares the targets of the requirements with the measured
results of both revisions. Each figure names the run that made it, and each
run has a record in `runs/`. A0 and B0 figures come from run 41 unless
another run is named.

| Target | Requirement | A0 | B0 |
|---|---|---|---|
| Core clock | 12.5 ns at ss, 1.60 V, 100 C, 0.38 ns uncertainty, 5% OCV | setup +0.762 ns | setup +0.632 ns |
| Hold | at ff, 0.05 ns uncertainty | +0.094 ns | +0.094 ns |
| Scan shift | 25 MHz | setup and recovery +14.413 ns, hold +0.094 ns; 8 chains shift | setup and recovery +14.412 ns, hold +0.094 ns; 8 chains shift |
| Size | about 44,000 cells (specification 8.4), ceiling 76,000 | 43,967 logic cells | 44,375 logic cells |
| Outline | near 4:3 at 46%; die at most 5.61 mm2 | 2708 x 2032 um core, 45.6% routed, die 5.603 mm2 | the same |
| Insertion delay | 2.6 to 3.2 ns at every flop and macro pin | 2.729 to 3.123 ns | 2.729 to 3.123 ns |
| Skew | at most 0.6 ns | 0.394 ns | 0.394 ns |
| Clock slew | sign-off bar: 150 ps at the typical corner | 126.7 ps | 126.9 ps |
| Input and output delays | tap 4.4, read link 6.3, AHB 9, irq 5.6 ns | met | met |
| Layers | met1 to met4 signals, met5 power | met | met |
| Workload power | goal: at most 115 mW at the typical corner, 5 mW per SRAM included | 104.7 mW (129.5 mW in release 1.1) | 104.7 mW |
| Clock network power | goal: at most 28 mW | 23.6 mW (31.2 mW in release 1.1) | 23.6 mW |
| Static IR drop | 3% per rail at 5 mW per SRAM, fed at the met5 strap ends | VDD 0.237%, VSS 0.234% | VDD 0.237%, VSS 0.234% |
| Grid current density | own target: 80% of the LEF's average limit, every segment and cut of both rails | worst via4 cut 0.321 (VSS), 0.254 (VDD) of the limit | the same |
| SRAM pin slew | 1.5 ns | 0.877 ns worst at ss | 0.877 ns |
| Spare cells | groups at most 150 um apart, at least 2% | 222 groups, 3.22%, every point within 75 um | 17 spare cells used, 1,537 left (ties aside) |
| Respin | at most 30 spare gates a change, no cell added or moved | 5 and 5 groups near the two sites | 4 and 12 gates and a flop; 0 cells added, removed, moved or resized |
| Base layers | B0 equal to A0 through licon | | 29 layers equal by XOR |
| Equivalence | netlist equal to the RTL | sign-off equiv and rtl pass; placed netlist proved in CI | sign-off equiv and rtl pass; routed netlist proved by the three own jobs |
| Verdict latency | at most 100 cycles | 94 cycles | 94 cycles |
| Tile interval | at most 128 cycles | 127.16 cycles | 127.16 cycles |
| DRC, LVS | clean | pass | pass |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 99.5%, 99.6%; 30 of 30, 17 of 20 | 99.5%, 99.6%; 30 of 30, 17 of 20 |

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
bad cases, and `signoff run --early` on the placed DEF at both grades. The
last line counts the steps that passed and failed.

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
slack (`sram-gates`) and the allocator testbench on the netlist
(`alloc-gate`). It then makes B0 from A0's routed database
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
case). It took 71 minutes in run 41.
`make signoff SIGNOFF_RECORD=--record` also renews `runs/signoff.csv` after
a change that moves the main figures.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make gds`, `make equiv`, `make early`, `make handoff`, `make b0-sources`,
`make eco-b0`, `make function-b0`, `make power-sources`,
`make power-corners` (the workload's power at the typical and fast corners),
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
