Runs
====

One row for each run that decided something. Slack is setup at SS and hold at
FF unless a cell says otherwise. Figures before routing come from estimated
wires and, before the clock tree, ideal clocks, so they are estimates. Every
SRAM figure rests on the macro's typical-only view.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - pipe-trial-place
     - pipe
     - global placement
     - +15.1
     - 0
     - not timed
     - 0
     - not run
     - 4,136 in synthesis
   * - pipe-trial-place, after the hash fixes
     - pipe
     - global placement
     - +10.6
     - 0
     - not timed
     - 0
     - not run
     - 4,387.1
   * - pipe-trial-place, after the select change
     - pipe
     - global placement
     - +6.3
     - 0
     - not timed
     - 0
     - not run
     - 4,348.9
   * - pipe-sizing
     - pipe
     - synthesis at W = 96, 128, 160
     - 
     - 
     - 
     - 
     - 
     - 
   * - pipe-routed, M1 rails
     - pipe
     - GDS
     - +36.4 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 0
     - 0 (router)
     - 4,886.3
   * - pipe-routed, M1 and M2 rails
     - pipe
     - GDS
     - +31.9 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0 (router)
     - 4,886 (54.7% utilization)
   * - top-trial-place
     - top
     - global placement
     - -56.0
     - -110.5
     - not timed
     - 0
     - not run
     - 
   * - top-trial-place, reset registered
     - top
     - global placement
     - -57.2
     - -709.5
     - not timed
     - 0
     - not run
     - 4,995.6
   * - top-trial-place, merge split
     - top
     - global placement
     - +42.9
     - 0
     - not timed
     - 0
     - not run
     - 5,059.0
   * - top-routed
     - top
     - GDS
     - +40.2 (sign-off)
     - 0
     - +3.3 (sign-off)
     - 0
     - 0 (router)
     - 73.9% utilization with the pipes
   * - pipe-signoff, whole run on the frozen outline
     - pipe
     - GDS and SIGNOFF PASS
     - +29.7 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 0
     - 0 beyond the stock rules (a fifth of the windows)
     - 4,885 (53.77% utilization)
   * - top-signoff, first whole run
     - top
     - GDS; SIGNOFF FAIL (gatesim, ir, drc, levels)
     - +52.6 (sign-off)
     - 0
     - +2.9 (sign-off)
     - 0
     - 186 of V1.S.3 (a fifth of the windows)
     - 5,590
   * - top-signoff, M2 rails and twice the M8 and M9 straps
     - top
     - GDS and SIGNOFF PASS
     - +40.4 (sign-off)
     - 0
     - +3.0 (sign-off)
     - 0
     - 0 beyond the stock rules (a fifth of the windows)
     - 5,590 (73.9% utilization with the pipes)
   * - handoff, constraints resolved by OpenSTA
     - both
     - hand-off views
     - pipe +26.7, top +36.9 (OpenSTA, handed-off files)
     - 0
     - pipe +7.1, top +3.8 (OpenSTA, handed-off files)
     - 
     - 
     - 
   * - pipe-eco, new cells at their neighbours' mean place
     - pipe ECO
     - detailed route, stopped
     - not timed
     - 
     - not timed
     - 27,907 (incremental)
     - about 5,000, not falling
     - 
   * - pipe-eco, spread at a density of 0.5 with padding, nets near new cells routed again
     - pipe ECO
     - GDS
     - +22.9 (flow; -86.1 without the repair stage)
     - 0
     - +6.9
     - 376
     - 0
     - 
   * - pipe-eco, only changed nets routed, 40 ps repair margin, reuse only of well-mixed nets
     - pipe ECO
     - GDS
     - +23.6 (flow)
     - 0
     - +7.0
     - 123
     - 0
     - 4,884.97 frozen + the ECO's change
   * - closure-signoff, make signoff on the frozen design
     - both
     - GDS and SIGNOFF PASS at both levels
     - pipe +29.7, top +40.4, flat +29.7 (sign-off)
     - 0
     - pipe +6.4, top +3.0, flat +3.6 (sign-off)
     - 0
     - 0 beyond the stock rules
     - pipe 4,885, top 5,590
   * - drc-draws, seeds 2 to 4 (pipe) and 2 to 3 (top)
     - both
     - DRC only
     - 
     - 
     - 
     - 
     - 0 beyond the stock rules in every draw
     - 
   * - eco-signoff, the ECO'd pipe
     - pipe ECO
     - GDS and SIGNOFF PASS
     - +28.9 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 
     - 0 beyond the stock rules
     - 4,941
   * - eco-signoff, the top with the ECO'd pipes
     - top ECO
     - GDS; SIGNOFF FAIL on the goals that read the frozen check, which stops (pending, tool)
     - +40.4 (sign-off)
     - 0
     - +3.0 (sign-off)
     - 
     - 0 beyond the stock rules
     - 5,590
   * - release-1.0, make signoff --release on commit 5b63cb6 from a clean clone
     - all four levels
     - GDS; SIGNOFF PASS mfc_pipe, mfc_top, mfc_pipe_eco; SIGNOFF FAIL mfc_top_eco on its frozen check and the goals that read it (pending, tool)
     - pipe +29.7, top +40.4, ECO'd pipe +28.9, flat +29.7 and +27.0 with the ECO'd pipes (sign-off)
     - 0
     - pipe +6.4, top +3.0, ECO'd pipe +6.8, flat +3.6 (sign-off)
     - 0
     - 0 beyond the stock rules at every level
     - pipe 4,885, ECO'd pipe 4,941, top 5,590
   * - recovery, runs 0 to 7 (pipe)
     - pipe
     - global route, then GDS in run 7
     - run 0 +20.7, run 3 +23.4, run 7 +14.2 (global route); run 7 routed +22.1
     - 0
     - run 0 +7.9, run 7 +12.0 (global route); run 7 routed +8.7
     - 0 (run 6 first overflowed by one track at 14 um of SRAM channel)
     - not run
     - run 0 4,885; run 7 4,510.4 (27,355 cells, 387 hold buffers)
   * - recovery, runs 0 to 7 (top)
     - top
     - global route, then GDS in run 7
     - run 0 +22.4, run 7 +7.5 (global route); run 7 routed +18.2
     - 0
     - run 0 +8.1, run 7 +10.0 (global route); run 7 routed +2.7
     - 0
     - not run
     - run 0 5,590; run 7 5,408.2 (27,253 cells, 1,348 hold buffers)
   * - recovery-signoff, make signoff --record on commit 0844a58's layouts
     - all four levels
     - GDS; SIGNOFF PASS mfc_pipe, mfc_top, mfc_pipe_eco; SIGNOFF OPEN mfc_top_eco on its frozen check and the goals that read it (pending, tool)
     - pipe +29.4, top +21.6, ECO'd pipe +27.7, flat +13.9 and +14.8 with the ECO'd pipes (sign-off)
     - 0
     - pipe +7.6, top +6.3, ECO'd pipe +6.8, flat +6.2 (sign-off)
     - 0
     - 0 beyond the stock rules at every level
     - pipe 4,510.4, ECO'd pipe 4,563.9, top 5,408.2
   * - release-1.1, make signoff --release on commit 16ae913 from a clean clone
     - all four levels
     - GDS; SIGNOFF PASS mfc_pipe, mfc_top, mfc_pipe_eco; SIGNOFF FAIL mfc_top_eco on its frozen check and the goals that read it (pending, tool)
     - pipe +29.4, top +21.6, ECO'd pipe +27.7, flat +13.9 and +14.8 with the ECO'd pipes (sign-off)
     - 0
     - pipe +7.6, top +6.3, ECO'd pipe +6.8, flat +6.2 (sign-off)
     - 0
     - 0 beyond the stock rules at every level
     - pipe 4,510.4, ECO'd pipe 4,563.9, top 5,408.2
   * - spares, make signoff-mfc_pipe and signoff-mfc_top on commit 600da9d's layouts (development build)
     - pipe and top with spare groups
     - GDS; SIGNOFF PASS mfc_pipe (29 passed) and mfc_top (30 passed)
     - pipe +42.2, top +31.6, flat +21.0 (sign-off)
     - 0
     - pipe +6.7, top +8.3, flat +8.5 (sign-off)
     - 0
     - 0 beyond the stock rules at both levels
     - pipe 4,579.4 (27,993 cells, 360 spares, 349 hold buffers), top 5,448.7 (27,570 cells, 260 spares, 1,882 hold buffers)
   * - spares, make signoff-mfc_pipe_eco and signoff-mfc_pipe_metal --record on commit 2ed02a0's layouts (development build)
     - ECO'd and metal-ECO'd pipes
     - GDS; SIGNOFF PASS mfc_pipe_eco (30 passed) and mfc_pipe_metal (29 passed; goals 0 cells added, removed, moved or resized, 17 nets rerouted)
     - ECO'd pipe +41.6, metal-ECO'd +38.5, flat +20.1 and +9.8 with them (sign-off, flat in the project's session)
     - 0
     - ECO'd pipe +7.7, metal-ECO'd +7.3, flat +8.2 with either (sign-off)
     - 0
     - 0 beyond the stock rules
     - ECO'd pipe 4,632.9, metal-ECO'd 4,631.6 (28,419 cells)
   * - release-1.2, make signoff --release on commit 3289440 from a clean clone
     - all six levels
     - GDS; SIGNOFF PASS mfc_pipe, mfc_top, mfc_pipe_eco, mfc_pipe_metal (0 cells added, removed, moved or resized, 15 nets rerouted); SIGNOFF FAIL mfc_top_eco and mfc_top_metal on their frozen check and the goals that read it (pending, tool); target check of the metal-ECO'd top fails on power, 96.0001 mW
     - pipe +42.2, top +31.6, ECO'd pipe +41.6, metal-ECO'd pipe +38.1, flat +21.0, +20.1 and +9.9 (sign-off)
     - 0
     - pipe +6.7, top +8.3, ECO'd and metal-ECO'd pipe +7.7, flat +8.5, +8.2 and +8.2 (sign-off)
     - 0
     - 0 beyond the stock rules at every level
     - pipe 4,579.4, ECO'd and metal-ECO'd pipe 4,631.6, top 5,448.7
   * - merge-order, the top laid out again with the merge repair and ten-start FIFOs, make signoff --record (development build)
     - all six levels, the pipe and its ECOs kept
     - GDS; SIGNOFF PASS mfc_pipe, mfc_top, mfc_pipe_eco, mfc_pipe_metal; SIGNOFF OPEN mfc_top_eco and mfc_top_metal on their 'tool:' rows; target checks pass at all three designs
     - pipe +42.2, top +33.3, ECO'd pipe +41.6, metal-ECO'd pipe +38.1, flat +23.2, +23.6 and +9.9 (sign-off)
     - 0
     - pipe +6.7, top +7.4, ECO'd and metal-ECO'd pipe +7.7, flat +7.5 with each (sign-off)
     - 0
     - 0 beyond the stock rules at every level
     - pipe 4,579.4, ECO'd and metal-ECO'd pipe 4,631.6, top 5,969.8 (29,626 cells, 1,483 hold buffers)
   * - aging-rule, every level laid out again with the AGING rule 3T + P(H) < 4096, make signoff --record on commit 95fecd0 (development build)
     - all six levels
     - GDS; SIGNOFF PASS mfc_pipe, mfc_top, mfc_pipe_eco, mfc_pipe_metal; SIGNOFF OPEN mfc_top_eco and mfc_top_metal on their 'tool:' rows; targets 14 of 14 frozen, power over target with the ECO'd pipes (96.30 and 96.31 mW)
     - pipe +49.7, top +12.8, ECO'd pipe +39.8, metal-ECO'd pipe +39.8, flat +6.4, +6.2 and +4.7 (sign-off)
     - 0
     - pipe +6.6, top +5.0, ECO'd pipe +6.9, metal-ECO'd pipe +7.1, flat +5.3 with each (sign-off)
     - 0
     - 0 beyond the stock rules at every level
     - pipe 4,583.4 (28,187 placed cells, 444 hold buffers), top 29,938 placed cells, 1,727 hold buffers
   * - page-gates, every level laid out again with the pipe page's clock gates, make signoff --record on commits 81a6312 (frozen levels) and 749dc75 (ECO levels; development build)
     - all six levels
     - GDS; SIGNOFF PASS mfc_pipe, mfc_top, mfc_pipe_eco, mfc_pipe_metal; SIGNOFF OPEN mfc_top_eco on its 'tool:' rows; SIGNOFF FAIL mfc_top_metal on slack (the metal-ECO'd pipe's view, minimum period 1,024.6 ps) besides its 'tool:' rows; targets 14 of 14 at all three designs (power 94.22, 94.84 and 94.85 mW)
     - pipe +47.5, top +22.6, ECO'd pipe +42.1, metal-ECO'd pipe +3.1, flat +14.6, +13.8 and -24.6 (sign-off; flat in the flow's timing)
     - 0 (flat with the metal-ECO'd pipes: 1 run fails)
     - pipe +9.8, top +4.5, ECO'd and metal-ECO'd pipe +9.9, flat +6.5 with each (sign-off)
     - 0
     - 0 beyond the stock rules at every level
     - pipe 4,584.6 (28,058 placed cells, 380 hold buffers), top 30,118 placed cells, 1,677 hold buffers
   * - metal-slack, a third form of the metal-only ECO's AND fix (spare buffers on its input path; commit eb2beb3, taken back), then make signoff --record from a clean clone of commit 977d3d0 (development build)
     - metal-ECO'd pipe (the form); all six levels (the sign-off run)
     - the form: routed and timed by the router, -44.6 ps, worse than the AO22 alone; the run: GDS, SIGNOFF PASS mfc_pipe, mfc_top, mfc_pipe_eco, mfc_pipe_metal, SIGNOFF OPEN mfc_top_eco on its 'tool:' rows and mfc_top_metal on them and on its listed min_period miss (-24.6 ps), exit status 0; targets 14 of 14 at all three designs
     - the form -44.6 (flow); the run: pipe +47.5, top +22.6, ECO'd pipe +42.1, metal-ECO'd pipe +3.1, flat +14.6, +13.8 and -24.6 (listed miss)
     - the run: 0 (flat with the metal-ECO'd pipes: -98.4 at 4 endpoints, listed)
     - the run: pipe +9.8, top +4.5, ECO'd and metal-ECO'd pipe +9.9, flat +6.5 with each (sign-off)
     - 0
     - 0 beyond the stock rules at every level
     - as page-gates
