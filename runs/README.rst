Runs
====

One row a run that decided something; the record of each is in the file named. Slack is at the
SS corner in the ``func`` mode, with 5% OCV and the clock uncertainty, from the flow's own timer.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - r01 first synthesis (``r01_first_synthesis.rst``)
     - d097ae4
     - floorplan and power grid
     - 
     - 
     - 
     - 
     - 
     - 259,570 cells, 51,935 um2 with macros; core 397.4 x 265.1 um at 51.96%
   * - r02 first whole-block bench (``r02_first_bench.rst``)
     - 1c63dc5
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
   * - r03 placement (``r03_placement.rst``)
     - b17cd71 flow, d097ae4 netlist
     - global placement
     - -1,660 before repair
     - -9,727 before repair
     - not run
     - not run
     - not run
     - 51.97%, core 400.9 x 267.3 um
   * - r04 mutants and coverage (``r04_mutants_coverage.rst``)
     - 1537d53, df562bc
     - RTL simulation
     -
     -
     -
     -
     -
     -
   * - r05 scan shift and four-state reset (``r05_scan_shift_reset_x.rst``)
     - 1537d53 netlist
     - global placement (netlist simulation)
     -
     -
     -
     -
     -
     -
   * - r06 placement of the full netlist (``r06_repaired_placement.rst``)
     - b7c282a flow, 1537d53 netlist
     - placement
     - -845
     - -8,120
     - -13.3 (placement, SS)
     - not run
     - not run
     - 257,201 cells, 57%, core 384.9 x 256.5 um
   * - r07 clock tree, stopped in repair (``r07_clock_tree.rst``)
     - 8299115 flow, 1537d53 netlist
     - clock tree (no database saved)
     -
     -
     -
     - not run
     - not run
     -
   * - r08 area work (``r08_area_work.rst``)
     - 1537d53 to 52b1705
     - synthesis
     -
     -
     -
     -
     -
     - 186,772 cells, 28,084 flops (243,999 before)
   * - r09 placement after the area work (``r09_placement_after_area_work.rst``)
     - 0ac125e
     - placement
     - -1,432
     - -10,949
     - -13.7 (placement, SS)
     - not run
     - not run
     - 197,458 cells, 56%, core 361.6 x 240.8 um
   * - r10 clock tree structure (``r10_clock_tree_structure.rst``)
     - 5bd40e5 flow, 0ac125e netlist
     - clock tree
     - -1,347
     - -10,005
     - -103.9 (both corners)
     - not run
     - not run
     - 708 clock gate copies, 13,141 hold buffers
   * - r11 reserved-track coupling, mechanics (``r11_reserved_track_coupling.rst``)
     - 16ae446 flow, 0ac125e netlist
     - placement (no routed block)
     -
     -
     -
     - not run
     - not run
     -
   * - r12 routing congestion at the line buffers (``r12_line_buffer_congestion.rst``)
     - 6e20ec7 flow, 0ac125e netlist
     - global placement and a global route trial
     -
     -
     -
     - 946 in a trial of three iterations (9,457 before)
     - not run
     - 52.02%, core 361.6 x 240.8 um
   * - r13 clock tree and first global route (``r13_first_global_route.rst``)
     - 6697446 flow, 0ac125e netlist
     - global route, stopped after 113 minutes
     - -1,252
     - -9,896
     - -147.9 (FF)
     - 14,539 in a trial without the trunk rule
     - not run
     - 16,413 hold buffers, 58% after the tree
   * - r14 placement after the RTL timing work (``r14_timing_work_placement.rst``)
     - 79d93be (netlist of the 64f0dbb RTL)
     - placement
     - -568
     - -2,456
     - -13.7 (placement, SS)
     - not run
     - not run
     - 196,812 cells, 56%, core 362.9 x 241.9 um
   * - r15 first full pass from a clean checkout (``r15_first_full_pass.rst``)
     - 8b56f11 (RTL of 982a175)
     - global route (30 iterations), stopped in its repairs; no verdict
     - -508 placed, -471 after the tree
     - -1,961 placed, -2,465 after the tree
     - -88.6 after the tree (13,470 hold buffers)
     - 190 after 30 iterations
     - not run
     - 199,156 cells placed, 56%, 59% after the tree, core 363.7 x 242.5 um
   * - r16 placement after the third timing round (``r16_third_timing_round.rst``)
     - 79bde1f
     - placement
     - -207
     - -482
     - -9.5 (placement, SS)
     - not run
     - not run
     - 200,077 cells, 56%, core 366.3 x 244.1 um
   * - r17 full pass of the frozen RTL (``r17_frozen_pass.rst``)
     - eec2afa
     - placement; the pass ended with its session in the clock tree stage
     - -208
     - -421
     - -9.1 (placement, SS)
     - not run yet
     - not run yet
     - 201,516 cells, 56%, core 366.8 x 244.6 um
   * - r18 frozen RTL through the clock tree and global route (``r18_frozen_clock_tree_route.rst``)
     - 19b3406 (RTL of eec2afa)
     - global route; the detailed route stopped at once on DRT-0509, and the resumed route's first pass left 105,154 violations after 112 minutes (peak 47.7 GB)
     - -208 placed, -273 after the tree, -1,437 on global-route parasitics
     - -421 placed, -675 after the tree, -1,754 on global-route parasitics
     - -96.2 after the tree (15,322 hold buffers), -347.9 on global-route parasitics
     - 349 after 30 iterations
     - not run
     - 201,516 cells placed, 56%, 59% after the tree
   * - r19 full pass of the repaired RTL (``r19_repaired_rtl_pass.rst``)
     - 1347e9e
     - clock tree; stopped at the start of the global route
     - -219 placed, -372 after the tree
     - -518 placed, -1,011 after the tree
     - -83.8 after the tree (14,051 hold buffers)
     - not run yet
     - not run yet
     - 203,004 cells placed, 56%, 59% after the tree, core 367.6 x 245.2 um
   * - r20 corner reads across a restart, the build's finish, full pass (``r20_corner_restart_finish_pass.rst``)
     - 00253d3
     - global route; the detailed route's first pass left 104,672 violations after 88 minutes (peak 47.8 GB)
     - -287.6 placed, -274.8 after the tree, -1,829 on global-route parasitics
     - -703 placed, -920 after the tree, -2,000 on global-route parasitics
     - -89.5 after the tree (15,556 hold buffers), -333.8 on global-route parasitics
     - 319 after 30 iterations
     - not run
     - 192,824 cells placed, 55.5%, 59% after the tree, core 367.6 x 245.2 um
   * - r21 finish flag decoded for a running build, withdrawn (``r21_finish_decode_trial.rst``)
     - 9534791
     - clock tree; stopped at the start of the global route
     - -237.6 placed, -314.5 after the tree
     - -871 placed, -1,257 after the tree
     - -96.1 after the tree (15,093 hold buffers)
     - not run
     - not run
     - 59% after the tree, core 367.6 x 245.2 um
