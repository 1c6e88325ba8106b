# ipred

ipred is the intra prediction and reconstruction block of a VVC Main 10 video decoder for a TV SoC.
It predicts intra blocks (angular, planar and DC with PDPC, reference lines 0, 1 and 3, ISP, CCLM)
from their reconstructed neighbours, takes inter, block-copy and MIP predictions from outside,
adds the residual with LMCS, and sends 10-bit samples to the deblocking filter. It is written in
SystemVerilog and implemented in ASAP7 with OpenROAD and Yosys for a 943 ps core clock, with 13
`fakeram7_64x256` macros of the new memory release.

**Status: not signed off.** Every unit is at full size, and the twelve bench runs match the
reference model. The design is 186,613 cells after synthesis, far above the plan, and its placed
timing misses the 943 ps clock by 568 ps (run r14), so routing, GDS and the whole sign-off run have
not been made. RTL freeze has not been declared. The level is flat, so its timing, once measured,
is already flat timing.

![placement of the full netlist](runs/layout.png)

Detailed placement of the netlist of commit 79d93be (run r14, before the line-buffer regrouping of
r12): the residual buffers at the west end, the eight line-buffer macros along the south edge, and
the CCLM and neighbour-store stack at the east end.

## Targets and results

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Function | every output beat equal to the reference model | 12 of 12 bench runs pass | `make test` in CI, commit 982a175 |
| Sustained rate, workload | at least 2.82 samples per cycle | 3.61 | bench, commit 982a175 |
| Dependent 4x4 loop | at most 8 cycles | 7.00 for intra blocks; 8.01 for MIP blocks with the MIP unit at its 2-cycle limit (missed by 0.01; 10.61 before the MIP loop work) | bench, commit 982a175 |
| All-4x4 intra segment | (plan: 3.2 samples per cycle) | 1.58 | bench, commit 982a175 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 19 of 20 | `make test` in CI, commit 982a175 |
| Coverage | 90% of lines and of branches | 99.93% and 99.26% | `make test` in CI, commit 982a175 |
| Planned size | about 50,000 placed cells (150,000 in the size check) | 186,613 cells synthesized, 29,715 flops; 196,812 placed (missed) | r14, commit 79d93be |
| `LANES` | 8 or 16, nearest 50,000 cells | 8 | r01 |
| Picture width | 8,192 luma columns | 6,144 (requirement conflict) | doc/plan.rst, Memories |
| Core clock, SS 0.63 V 100 C | 943 ps; placed slack no worse than -47 ps | -568 ps after placement and bounded repair (missed); -1,432 ps before the timing work | r14, commit 79d93be; r09 |
| Clock tree | macros at least 35 ps early at FF | 49.7 to 86.1 ps early; register latency 516 ps at SS; hold -104 ps after repair | r10, netlist of 0ac125e |
| Routing | global route without overflow | not converged (r13); a trial on the regrouped line buffers ends at 946 overflow | r13, r12 |
| Utilization | 52% of a 1.5:1 core | 52.00% at the floorplan, core 362.9 x 241.9 um; 56% after repair | r14 |
| Static IR drop | at most 2% per rail | VDD 1.41%, VSS 1.50%, the flow's estimate at placement; not yet measured by the sign-off | r14 |
| Withdrawn 256x256 macro | none instanced | none | `make check-withdrawn` |
| Reserved M7 tracks | no block routing on every third track | 1,913 tracks blocked at the floorplan; no routing yet | r14 |
| SLVT share | at most 32% of cells | 1.9% (3,710 of 196,812 placed cells) | r14 |
| Scan shift | a pattern through every chain | 9 chains pass on the clock-tree database of r10; not yet on a final netlist | r10 |
| Four-state reset | no control output unknown after reset | passes on RTL and on the synthesized netlist | CI |

Each figure names the run or commit that made it; the records are in `runs/`. The placement of
r14 has the RTL of the timing work (merge 64f0dbb). Commit 982a175 adds the MIP loop work in the
reference builder, which has not been placed yet, and the later commits change only documents.

## What is open

`signoff/pending` lists every sign-off item that is not met, with its figure. The largest are the
timing, the size and the routing. The RTL timing work of r14 took placed timing from -1,432 ps to
-568 ps: decoded selects and enables are now computed a cycle early, high-fanout registers are
copied per group of loads, and readies no longer gate wide enables. About 11,800 endpoints still
fail. The worst are in the reference builder's build array, whose run bypass and idle flags reach
all 264 entry enables, in the neighbour stores' write queues, and in the P0 stage of the angular
unit. Synthesis gives 186,613 cells against the 150,000 that the size check allows and the 50,000
that the requirements plan. The reference builder with its stores, the angular unit and CCLM
would each need another architecture step.

The first pass beyond placement (r13) built the clock tree and stopped in global routing, which
did not converge over the line buffers. The clock gates are now split by location before the tree
(r10), which took the register latency at SS from 780 to 516 ps and the hold buffers from 16,413
to 13,141, and the line-buffer banks are grouped by channel with a wire-only gap between the rows
(r12), which brought a trial global route from 9,457 to 946 overflow. Neither has run through the
stages after them, so routing, timing at both corners, power, DRC, LVS, the GDS and the hand-off
views are still to come. The timing with a wire on every reserved M7 track (`make coupling`, also
run by `make signoff` and used by `make views`) is built but has not run on a routed block yet.

Also open: the dependent loop of MIP blocks (8.01 cycles against 8 with the bench's MIP unit at the
latest edge that the integration notes allow; the boundary now loads from the array's next state,
which took the loop from 10 cycles to X + 5), the all-4x4 segment at 1.58 samples per cycle
against the plan's 3.2 (R16 in the design review), and the line buffer, which holds 6,144 columns
instead of 8,192, a conflict in the requirement that stays open. The locked limits plan 100,000
cells while the requirement plans about 50,000.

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
`.ci/run` passed on a fresh clone of commit 982a175 with an empty HOME in 2,200 s; the floorplan
check there saw the regrouped line buffers at 52.05%.
