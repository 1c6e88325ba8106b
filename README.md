# ipred

ipred is the intra prediction and reconstruction block of a VVC Main 10 video decoder for a TV SoC.
It predicts intra blocks (angular, planar and DC with PDPC, reference lines 0, 1 and 3, ISP, CCLM)
from their reconstructed neighbours, takes inter, block-copy and MIP predictions from outside,
adds the residual with LMCS, and sends 10-bit samples to the deblocking filter. It is written in
SystemVerilog and implemented in ASAP7 with OpenROAD and Yosys for a 943 ps core clock, with 13
`fakeram7_64x256` macros of the new memory release.

**Status: not signed off.** Every unit is at full size, and the twelve bench runs match the
reference model. **RTL freeze: commit eec2afa.** The RTL is frozen after three rounds of work on
the placed timing, which took the worst setup slack from -1,432 ps to -208 ps (run r17, the frozen
netlist) against the -47 ps that placement must reach. The design is 189,247 cells after synthesis, far above the plan.
The first full pass from a clean checkout (r15, on the RTL before the third round) built the clock
tree and ended its global route at 190 overflow, and was stopped in the repairs after the route, so
no detailed route, GDS or sign-off verdict exists yet. A full pass of the frozen RTL has been
started (r17) and has passed placement. The level is flat, so its timing, once measured, is already flat timing.

![placement of the full netlist](runs/layout.png)

Detailed placement of the frozen netlist, commit eec2afa (run r17): the residual buffers at the west
end, the eight line-buffer macros in two rows along the south edge around their two channels, and
the neighbour-store and CCLM stack at the east end.

## Targets and results

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Function | every output beat equal to the reference model | 12 of 12 bench runs pass | `make test`, commit eec2afa |
| Sustained rate, workload | at least 2.82 samples per cycle | 3.613 | bench, commit eec2afa |
| Dependent 4x4 loop | at most 8 cycles | 7.00 for intra blocks; 7.88 for MIP blocks with the MIP unit at its 2-cycle limit | bench, commit eec2afa |
| All-4x4 intra segment | (plan: 3.2 samples per cycle) | 1.594 | bench, commit eec2afa |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 17 of 20 | `make test`, commit eec2afa |
| Coverage | 90% of lines and of branches | 99.90% and 99.03% | `make test`, commit eec2afa |
| Planned size | about 50,000 placed cells (150,000 in the size check) | 189,247 cells synthesized, 31,304 flops; 201,516 placed (missed) | r17, commit eec2afa |
| `LANES` | 8 or 16, nearest 50,000 cells | 8 | r01 |
| Picture width | 8,192 luma columns | 6,144 (requirement conflict) | doc/plan.rst, Memories |
| Core clock, SS 0.63 V 100 C | 943 ps; placed slack no worse than -47 ps | -208 ps after placement and bounded repair, TNS -421 ns (missed after three rounds); -508 ps in r15, -1,432 ps in r09 | r17, commit eec2afa |
| Clock tree | macros at least 35 ps early at FF | 49 to 76 ps early; register latency 493 ps at SS, skew 139 ps; hold -88.6 ps after repair | r15, commit 8b56f11 |
| Routing | global route without overflow | 190 overflow after 30 iterations, no detailed route yet | r15 |
| Utilization | 52% of a 1.5:1 core | 51.97% at the floorplan, core 366.8 x 244.6 um; 56% after repair | r17, commit eec2afa |
| Static IR drop | at most 2% per rail | VDD 1.21%, VSS 0.96%, the flow's estimate at placement; not yet measured by the sign-off | r17 |
| Withdrawn 256x256 macro | none instanced | none | `make check-withdrawn` |
| Reserved M7 tracks | no block routing on every third track | 1,917 tracks blocked at the floorplan; no detailed routing yet | r15 |
| SLVT share | at most 32% of cells | 2.3% (4,672 of 201,516 placed cells) | r17 |
| Scan shift | a pattern through every chain | 9 chains pass on the clock-tree database of r10; not yet on a final netlist | r10 |
| Four-state reset | no control output unknown after reset | passes on RTL and on the synthesized netlist | CI |

Each figure names the run or commit that made it; the records are in `runs/`. Commit 79bde1f
(r16) differs from the freeze in one index expression, which Yosys read differently from
Verilator (`runs/r16_third_timing_round.rst`).

## What is open

`signoff/pending` lists every sign-off item that is not met, with its figure. The largest are the
timing, the size and the routing. The third round of RTL work registered decoded selects and
enables a cycle early in the build array, the stores' write queues, the angular window and CCLM,
and took placed timing from -508 to -208 ps (r17). The worst paths left are register fanouts that cross
the block, such as the region walk's beat register, whose loads sit 400 ps of repeaters away, the
build array, the angular unit and the reconstruction stage. The -47 ps target for placement is
missed after three rounds and stays listed with that figure. Synthesis gives 189,247 cells against
the 150,000 that the size check allows and the 50,000 that the requirements plan.

The first full pass (r15) shows the back end's state. The clock tree met the macro offset of R10
(49 to 76 ps at FF) with 13,470 hold buffers and left -88.6 ps of hold on scan inputs. Global
routing ended at 190 overflow, against 14,539 on the old floorplan, mostly on M6 where wires cross
the east macro stack and the line-buffer channels. The repair that follows the global route ran
for more than an hour on about one core without progress, and the pass was stopped there, so
detailed routing, timing at both corners, power, DRC, LVS, the GDS, the hand-off views and the
timing with a wire on every reserved M7 track (`make coupling`) are still to come. The routing
stages now go on past overflow and router violations and leave the judgement to the sign-off, so
that a pass reaches a verdict however dirty it is.

Also open: the all-4x4 segment at 1.594 samples per cycle against the plan's 3.2 (R16 in the design
review), and the line buffer, which holds 6,144 columns instead of 8,192, a conflict in the
requirement that stays open. The locked limits plan 100,000 cells while the requirement plans
about 50,000.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, the line buffer map, verification plan, design review |
| `rtl/` | the RTL, one module per file |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | cases written by the generator, and inputs that the project's own checks must refuse |
| `tb/` | the top-level testbench and the four-state reset check |
| `sim/` | simulation models of the SRAM macro and the clock-gate cell |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow: synthesis, floorplan, power grid, placement, clock tree, routing, ECO, finishing |
| `scripts/` | memory release, stage stamps and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog,
KLayout, Python 3, GNU make, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the installed
sign-off command `signoff`. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

## Test

    make test

runs `signoff run signoff/ipred.toml --only lock,design,bench,coverage,mutants`: the locked
limits, design.json, the twelve bench runs, coverage and the mutant draw. `.ci/run` runs it, then
the flow through global placement (`make ci-flow`), the early sign-off on the placed database, the
project's floorplan, scan and memory-release checks, the reserved-track extraction and SPEF
transform, and the four-state reset check on RTL and on the synthesized netlist with the inputs
that each check must refuse. The flow alone:
`make synth floorplan pdn gpl place`; later stages are in `flow/back.mk`. `make signoff` builds the
block to GDS and the views, then runs `signoff run signoff/ipred.toml` and the project's own checks
(reserved tracks, floorplan and SLVT share, withdrawn macro, scan chains and shift, four-state
reset, clock reports, timing with the reserved tracks filled); it takes hours and has not run to
its end yet. The scan shift through every chain (`make check-scan-shift`, about 11 minutes) runs
outside CI. For RTL timing work, `scripts/unit_timing.sh MODULE` places one unit alone and reports
its paths after buffering; it only ranks versions of a unit, and paths between units are not seen.
`.ci/run` passed on a fresh clone of commit 87f6793 (the RTL freeze with its documents) with an
empty HOME in 2,616 s; the floorplan check there saw the frozen netlist at 51.97%. The later
commits change documents only.
