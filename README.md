# ipred

ipred is the intra prediction and reconstruction block of a VVC Main 10 video decoder for a TV SoC.
It predicts intra blocks (angular, planar and DC with PDPC, reference lines 0, 1 and 3, ISP, CCLM)
from their reconstructed neighbours, takes inter, block-copy and MIP predictions from outside,
adds the residual with LMCS, and sends 10-bit samples to the deblocking filter. It is written in
SystemVerilog and implemented in ASAP7 with OpenROAD and Yosys for a 943 ps core clock, with 13
`fakeram7_64x256` macros of the new memory release.

**Status: not signed off.** Every unit is at full size, and the twelve bench runs match the
reference model. **RTL freeze: commit 00253d3.** Each repair made since the first freeze has a
bench case or a four-state part that fails on the RTL before it (records r19 and r20).

The design is 190,566 cells after synthesis, far above the plan. Its placement reaches -287.6 ps of
setup slack against the -47 ps bar, with -703 ns of total negative slack, and -274.8 ps after the
clock tree (r20). No pass has yet got past global routing to a GDS or a sign-off verdict. The
global route of r20 left 319 overflow after 30 iterations, 168 of it on M6, and with its parasitics
setup falls to -1,829 ps and hold to -334 ps. The first pass of its detailed route left 104,672 violations. In the pass of the
freeze before last (r18) the global route made the wires that cross the line-buffer group four to
six times longer than their pins' span, among them a macro clock branch and the bank select between
the two channels, and timing collapsed with global-route parasitics (-1,437 ps, hold -348 ps). The
level is flat, so its timing, once measured, is already flat timing.

![placement of the full netlist](runs/layout.png)

Detailed placement of the frozen netlist, commit 00253d3 (run r20): the residual buffers at the
west end, the eight line-buffer macros in two rows along the south edge around their two channels,
and the neighbour-store and CCLM stack at the east end.

## Targets and results

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Function | every output beat equal to the reference model | 12 of 12 bench runs pass | `make test`, commit 00253d3 |
| Sustained rate, workload | at least 2.82 samples per cycle | 3.750 | bench, commit 00253d3 |
| Dependent 4x4 loop | at most 8 cycles a block | worst block 8 cycles over four chains (intra in decoding order over a 64x64 area, MIP at the 2-cycle limit in single and dual tree) | bench `dependent` run, commit 00253d3 |
| All-4x4 intra segment | (plan: 3.2 samples per cycle) | 1.903 | bench, commit 00253d3 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 17 of 20 | `make test`, commit 00253d3 |
| Coverage | 90% of lines and of branches | 99.90% and 99.10% | `make test`, commit 00253d3 |
| Planned size | about 50,000 placed cells (150,000 in the size check) | 190,566 cells synthesized, 31,570 flops; 192,824 placed (missed) | r20, commit 00253d3 |
| `LANES` | 8 or 16, nearest 50,000 cells | 8 | r01 |
| Picture width | 8,192 luma columns | 6,144 (requirement conflict) | plan, Memories |
| Core clock, SS 0.63 V 100 C | 943 ps; placed slack no worse than -47 ps | -287.6 ps after placement and bounded repair, TNS -703 ns (missed after three rounds); -208 ps and -421 ns for the RTL of eec2afa (r18), which this freeze has not regained (see below) | r20, commit 00253d3 |
| Clock tree | macros at least 35 ps early at FF | 44.5 to 92.8 ps early; register latency 550 ps at SS, skew 176 ps; setup -274.8 ps (TNS -920 ns) and hold -89.5 ps after repair (placement parasitics) | r20, commit 00253d3 |
| Routing | global route without overflow | 319 overflow after 30 iterations, 168 on M6; setup -1,829 ps and hold -334 ps on global-route parasitics; the detailed route's first pass left 104,672 violations; for the RTL of eec2afa 349 overflow and 105,154 (r18) | r20, commit 00253d3 |
| Utilization | 52% of a 1.5:1 core | 51.94% at the floorplan, core 367.6 x 245.2 um; 55.5% after repair | r20, commit 00253d3 |
| Static IR drop | at most 2% per rail | VDD 1.29%, VSS 1.29%, the flow's estimate at placement; not yet measured by the sign-off | r20 |
| Withdrawn 256x256 macro | none instanced | none | `make check-withdrawn` |
| Reserved M7 tracks | no block routing on every third track | 1,938 tracks blocked at the floorplan; no finished detailed route yet | r20 |
| SLVT share | at most 32% of cells | 2.1% (4,120 of 192,824 placed cells) | r20 |
| Scan shift | a pattern through every chain | 9 chains, 31,556 scan flops, pass on the global placement of r20 | r20, commit 00253d3 |
| Four-state reset | no control output unknown after reset, and a fabric reset on the answering edge splits no configuration copy | passes on RTL and on the synthesized netlist of r20 (six parts) | `scripts/run_xcheck.sh`, commit 00253d3 |

Each figure names the run or commit that made it; the records are in `runs/`. Commit 79bde1f
(r16) differs from the earlier freeze in one index expression, which Yosys read differently from
Verilator (`runs/r16_third_timing_round.rst`).

## What is open

`signoff/pending` lists every sign-off item that is not met, with its figure. The largest are the
timing, the size and the routing. Three rounds of RTL work took placed timing from -1,432 ps (r09)
to -208 ps (r17). The -47 ps target for placement is missed after those three rounds and stays
listed. Synthesis gives 190,566 cells against the 150,000 that the size check allows and the
50,000 that the requirements plan.

The repair of the dependent 4x4 loop in 1347e9e cost setup slack, and this freeze has not won it
back. In r19 that repair put the builder's finish flag at the end of the worst placed path (-219 ps
against -208 ps for eec2afa) and the enables of the reference array's clock gate copies at the end
of the worst paths after the tree (-372.4 ps against -272.7 ps). Three changes in this freeze take
the build's done from registers with light loads, without moving a cycle, and in r20 those paths
are no longer the worst: -198 ps to the finish flag after legalisation and -237.8 ps at the gate
enables after the tree. The block's figures stay below those of eec2afa all the same: -287.6 ps and
-703 ns after legalisation against -208 ps and -421 ns, and -274.8 ps and -920 ns after the tree
against -272.7 ps and -675 ns. The worst placed path is now the corner's layout select
(`corner_nh`) through its fanout into the top chain's smoothing register, and after the tree the
builder's candidate and flight clock gate enables lead (from `history_tag`). The loss appears in
units whose RTL did not change (the worst port path went from -189 ps in r19 to -248 ps), which
points at the placement's variation between nearly equal netlists rather than at the changed logic.
A fourth change, which decoded the finish flag for a build that is not done, was placed and clocked
once (r21, commit 9534791). It brought its own paths to -89.1 ps and -111.9 ps after the tree, but
the block came out worse there (-314.5 ps and -1,257 ns, -237.6 ps and -871 ns placed), and it was
withdrawn.

The back end's next work follows from r18 and r20. After the clock tree, hold is -89.5 ps with
3,118 endpoints failing on short paths behind split clock gates. The global route of r20 left 319
overflow, and that of r18, on the earlier RTL, made the wires that cross the line-buffer group four
to six times longer than their pins' span. Those wires need attention: the macro clock branches
need tree nodes on their own side of the group, the bank select's last stage needs one place, and
the routing over the macros needs to be checked against the buses that cross it. The raw
`core_rst_n` net to the reset synchronizer is left with a slew of over 1 ns, most likely because
case analysis holds the port in the mode that the repair times (not yet checked). Detailed routing,
timing at both corners on extracted parasitics, power, DRC, LVS, the GDS, the hand-off views and
the timing with a wire on every reserved M7 track (`make coupling`) are still to come.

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
The project's CI passed `.ci/run` on commit 71fadcc (RTL of 1347e9e) in 3,896 s. On this freeze
its test command, `make test`, passed, and so did these of its checks on the pass r20: the early
sign-off, the floorplan and scan-chain checks and the four-state reset check. `.ci/run` itself has
not been run on a fresh clone of this freeze.