# ipred

ipred is the intra prediction and reconstruction block of a VVC Main 10 video decoder for a TV SoC.
It predicts intra blocks (angular, planar and DC with PDPC, reference lines 0, 1 and 3, ISP, CCLM)
from their reconstructed neighbours, takes inter, block-copy and MIP predictions from outside,
adds the residual with LMCS, and sends 10-bit samples to the deblocking filter. It is written in
SystemVerilog and implemented in ASAP7 with OpenROAD and Yosys for a 943 ps core clock, with 13
`fakeram7_64x256` macros of the new memory release.

**Status: not signed off.** Every unit is at full size, and the twelve bench runs match the
reference model. **RTL freeze: commit 1347e9e.** It holds the RTL of the earlier freeze (eec2afa)
with six repairs: a restarted reference build no longer waits for a flight entry that was freed or
taken again, no neighbour-store word written before a core reset can pass for a corner capture,
a top line that starts at a lead unit reads the line buffer at that unit's columns, the picture
count of `STATUS` follows the last beat at the `recon` port, the fabric reset reaches the
configuration answer, its shadow and the registers through one synchronizer, and dependent 4x4
builds no longer wait behind the stores' write queue, so that no dependent 4x4 block of the bench
takes more than 8 cycles. Each repair has a bench case or a four-state part that fails on the
earlier RTL.

The design is 190,646 cells after synthesis, far above the plan, and its placement reaches
-219 ps of setup slack against the -47 ps bar (r19), -372 ps after its clock tree. No pass has yet got past global routing to a
GDS or a sign-off verdict. The pass of the earlier frozen RTL (r18) built the clock tree and ended
its global route at 349 overflow. Its detailed route's first pass left 105,154 violations after
112 minutes at a peak of 47.7 GB, and its repair passes were running when this README was written. Its global route showed why timing collapses after routing (-1,437 ps, hold -348 ps):
wires that cross the line-buffer group take detours of four to six times their length over the
macros, among them a macro clock branch and the bank select between the two channels
(`runs/r18_frozen_clock_tree_route.rst`). The level is flat, so its timing, once measured, is
already flat timing.

![placement of the full netlist](runs/layout.png)

Detailed placement of the frozen netlist, commit 1347e9e (run r19): the residual buffers at the west
end, the eight line-buffer macros in two rows along the south edge around their two channels, and
the neighbour-store and CCLM stack at the east end.

## Targets and results

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Function | every output beat equal to the reference model | 12 of 12 bench runs pass | `make test`, commit 1347e9e |
| Sustained rate, workload | at least 2.82 samples per cycle | 3.750 | bench, commit 1347e9e |
| Dependent 4x4 loop | at most 8 cycles a block | worst block 8 cycles over four chains (intra in decoding order over a 64x64 area, MIP at the 2-cycle limit in single and dual tree) | bench `dependent` run, commit 1347e9e |
| All-4x4 intra segment | (plan: 3.2 samples per cycle) | 1.903 | bench, commit 1347e9e |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 17 of 20 | `make test`, commit 1347e9e |
| Coverage | 90% of lines and of branches | 99.90% and 99.05% | `make test`, commit 1347e9e |
| Planned size | about 50,000 placed cells (150,000 in the size check) | 190,646 cells synthesized, 31,576 flops; 203,004 placed (missed) | r19, commit 1347e9e |
| `LANES` | 8 or 16, nearest 50,000 cells | 8 | r01 |
| Picture width | 8,192 luma columns | 6,144 (requirement conflict) | plan, Memories |
| Core clock, SS 0.63 V 100 C | 943 ps; placed slack no worse than -47 ps | -219 ps after placement and bounded repair, TNS -518 ns (missed after three rounds); -208 ps for the RTL of eec2afa (r17, r18) | r19, commit 1347e9e |
| Clock tree | macros at least 35 ps early at FF | 50.9 to 80.1 ps early; register latency 514 ps at SS, skew 124 ps; setup -372 ps and hold -83.8 ps after repair (placement parasitics) | r19, commit 1347e9e |
| Routing | global route without overflow | 349 overflow after 30 iterations, with detours over the line buffer; the detailed route's first pass left 105,154 violations | r18, RTL of eec2afa |
| Utilization | 52% of a 1.5:1 core | 51.94% at the floorplan, core 367.6 x 245.2 um; 56% after repair | r19, commit 1347e9e |
| Static IR drop | at most 2% per rail | VDD 1.07%, VSS 1.17%, the flow's estimate at placement; not yet measured by the sign-off | r19 |
| Withdrawn 256x256 macro | none instanced | none | `make check-withdrawn` |
| Reserved M7 tracks | no block routing on every third track | 1,917 tracks blocked at the floorplan; no finished detailed route yet | r15 |
| SLVT share | at most 32% of cells | 2.0% (4,074 of 203,004 placed cells) | r19 |
| Scan shift | a pattern through every chain | 9 chains, 31,562 scan flops, pass on the placed netlist of r19 | r19, commit 1347e9e |
| Four-state reset | no control output unknown after reset, and a fabric reset on the answering edge splits no configuration copy | passes on RTL and on the synthesized netlist of r19 (six parts) | `scripts/run_xcheck.sh`, commit 1347e9e |

Each figure names the run or commit that made it; the records are in `runs/`. Commit 79bde1f
(r16) differs from the earlier freeze in one index expression, which Yosys read differently from
Verilator (`runs/r16_third_timing_round.rst`).

## What is open

`signoff/pending` lists every sign-off item that is not met, with its figure. The largest are the
timing, the size and the routing. Three rounds of RTL work took placed timing from -1,432 ps (r09)
to -208 ps (r17), and the repairs of the new freeze leave it at -219 ps (r19), where the build's
finish flag, which now rises a cycle earlier, leads the worst paths. The -47 ps target for
placement is missed after three rounds and stays listed with that figure. Synthesis gives 190,646
cells against the 150,000 that the size check allows and the 50,000 that the requirements plan.

The back end's next work follows from r18 and r19. After the clock tree of r19, setup is -372 ps,
led by the enables of the reference array's clock gate copies, which get their clock about 100 ps
before the registers they feed, and hold is -83.8 ps with 3,298 endpoints failing on short paths
behind split clock gates, where the capture clock is late (165 ps in r18). The global route then left 349 overflow and made the nets
that cross the line-buffer group four to six times longer than their pins' span, which breaks the
macro clock branches hung across the group and the bank select that joins the two channels. The
macro branches need tree nodes on their own side of the group, the bank select's last stage needs
one place, and the routing over the macros needs to be checked against the buses that cross it.
The raw `core_rst_n` net to the reset synchronizer is left with a 1 ns slew, most likely because
case analysis holds the port in the mode that the repair times (not yet checked). Detailed routing, timing at both corners on extracted
parasitics, power, DRC, LVS, the GDS, the hand-off views and the timing with a wire on every
reserved M7 track (`make coupling`) are still to come.

Also open: the all-4x4 segment at 1.903 samples per cycle against the plan's 3.2 (R16 in the design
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
`.ci/run` passed on a fresh clone of commit 87f6793 (the earlier freeze with its documents) with an
empty HOME in 2,616 s. It has not been run here on a fresh clone of the repaired RTL; its test
command, `make test`, passed on commit 1347e9e.