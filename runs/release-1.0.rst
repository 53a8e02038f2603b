release-1.0: the release run of commit 5b63cb6
==============================================

Release 1.0 is commit 5b63cb6. The release run took a fresh clone of it with
a new, empty build folder and ran::

   make signoff SIGNOFF_OPTIONS=--release

which built every level from the committed files to GDS (the frozen pipe and
top, then the flow-label ECO on the frozen routed pipe and the top's GDS with
the ECO'd pipe), held the committed feed points and the ECO's list of removed
cells to the layouts, ran the sign-off command with ``--release`` on
``mfc_pipe``, ``mfc_top``, ``mfc_pipe_eco`` and ``mfc_top_eco``, one whole run
at a time, and the project's own checks after each design's runs. ``make
handoff`` then wrote the hand-off views of all four levels from the same
checkout, beside the sign-off runs. With ``--release`` nothing may be open: a
pending row still counts as a failure.

The run took 2 hours 54 minutes (8 threads for the flow, 8 jobs for the
command). The layouts of all four levels took 16 minutes; the sign-off runs
took 23 (pipe), 57 (top), 21 (ECO'd pipe) and 47 minutes (top with the ECO'd
pipes), and the own checks a few minutes each.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mfc_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mfc_pipe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL mfc_top_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults
   flat timing: every run finished without negative slack
   pipe budgets: every port group of every copy meets timing
   scan shift mfc_pipe: 8 chains pass
   scan shift mfc_top: 40 chains pass
   reset states mfc_pipe: 4 control outputs pass
   reset states mfc_top: 11 control outputs pass
   TARGETS PASS: 10 targets met
   eco top kept: the top's own layout and netlist in build/mfc_top_eco are the frozen ones
   eco top kept self-test: a moved cell fails
   on the ECO'd pipe in its four places:
   flat timing: every run finished without negative slack
   pipe budgets: every port group of every copy meets timing
   scan shift mfc_pipe: 8 chains pass
   scan shift mfc_top: 40 chains pass
   reset states mfc_pipe: 4 control outputs pass
   reset states mfc_top: 11 control outputs pass
   TARGETS PASS: 10 targets met
   sign-off steps failed: signoff-mfc_top_eco

The record check of every level passed (16 of 16 figures within 2% of
``runs/signoff.csv``), and the lock check compared the locked limits (2 of 2
at the frozen levels, 1 of 1 at the ECO's). Every self-test of the own checks
saw its bad inputs fail: flat timing and the budget table, the scan shift (a
chain with a flop left out), the reset states (an output register that holds
its own value), the target check (18 bad inputs) and the top's byte
comparison (a cell moved by one database unit).

``mfc_top_eco`` is not signed off. Its frozen check stops, as in every run
before:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 15 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   ERROR goals        3 of 6 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ...
           error cells_removed: this run measured no figure cells_removed; ...
           error nets_rerouted: this run measured no figure nets_rerouted; ...

The ECO leaves the top's own layout and netlist byte for byte as they were,
which is what its [frozen] table keeps, and the check refuses a start equal
to the final layout; the command reads no database that the router wrote, so
the frozen DEF is the only start there is. The three goals of the change
(cells added, cells removed, nets rerouted, each at most 0) read their figures
from that check alone. The four rows stand in ``signoff/pending`` with
reasons that start with 'tool:'. ``make eco_top_kept`` and its self-test, in
the same run, stand in for them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - pipe
     - ECO'd pipe
     - top
     - top with the ECO'd pipes
   * - setup slack, func at SS
     - +29.7 ps
     - +28.9 ps
     - +40.4 ps
     - +40.4 ps
   * - hold slack, func at FF
     - +6.4 ps
     - +6.8 ps
     - +3.0 ps
     - +3.0 ps
   * - die area
     - 20,371.6 um2
     - 20,371.6 um2
     - 119,863.5 um2
     - 119,863.5 um2
   * - utilization
     - 53.77%
     - 54.06%
     - 
     - 
   * - cycles between headers, latency
     - 4.0, 10 cycles
     - 4.0, 10 cycles
     - 3.999, 16 cycles
     - 3.999, 16 cycles
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - power at TT on the workload run
     - 20.46 mW
     - 20.63 mW
     - 98.82 mW
     - 99.49 mW
   * - static IR drop
     - 0.239%
     - 0.243%
     - 1.435%
     - 1.438%
   * - clock skew, clock slew at the sinks
     - 20.0 ps, 26.4 ps
     - 33.2 ps, 51.2 ps
     - 16.1 ps, 31.7 ps
     - 16.1 ps, 31.7 ps
   * - DRC beyond the stock rules, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - logic and placed cells
     - 23,957 and 31,930
     - 24,354 and 32,421
     - 18,859 and 29,988
     - 18,859 and 29,988
   * - ECO goals
     - 
     - 3,355 cells added, 2,864 removed, 0 moved, 0 resized, 7,944 nets rerouted
     - 
     - not measured (pending, tool)

Every figure equals the earlier runs (runs/closure-signoff,
runs/eco-signoff). The ECO'd pipe's clock skew and slew rose with the 42 new
flops hooked to the nearest gate leaves, within the limits. Power and every
SRAM figure rest on the SRAM's typical-only view and are estimates.

The top's mutant survivors at seed 1 are 17, 20 and 29, rows of
runs/mutant-survivors; the two event-path survivors of the later draws
(seed 2 no. 23, seed 3 no. 92) are killed by the new rounds of the
merge_order run and were not drawn at seed 1. The top's draws at seeds 2 and 3,
run again on this bench beside the release, catch both (29 of 30 and 19 of
20; 29 of 30 and 17 of 20; runs/mutant-survivors). The pipe's bench did not
change, and its draws at seeds 2 and 3 were not run again.

The ECO'd pipe's routed layout, the flow's picture of this run (the same
file as the ECO run's):

.. image:: ../doc/images/mfc_pipe_eco_routed.png
   :width: 200
   :alt: mfc_pipe_eco routed: the four SRAMs on the west, the ECO's new cells among the frozen ones

Own checks
----------

.. code-block:: text

   flat timing                          func SS     func FF    shift SS    shift FF
   setup WNS (ps)                          29.7       240.9      2324.5      2618.9
   hold WNS (ps)                           15.5         3.6        15.5         3.6
   hold inside minus alone (ps)             0.0         0.0         0.0         0.0

   with the ECO'd pipe in its four places (build/flat_eco)
   setup WNS (ps)                          27.0       240.3      2324.5      2618.9
   hold WNS (ps)                           15.0         3.6        15.0         3.6
   hold inside minus alone (ps)             0.0         0.0         0.0         0.0

   target                      limit                 measured
   pipe utilization            54% +- 1              53.77%
   SLVT share, subsystem       <= 35% of cells       8.70% (13,723 of 157,708)
   IR drop, both levels        <= 3% per rail        1.674% (pipe 0.239, top 1.435)
   with the ECO'd pipe (build/targets_eco)
   pipe utilization            54% +- 1              54.06%
   SLVT share, subsystem       <= 35% of cells       8.76% (13,987 of 159,672)
   IR drop, both levels        <= 3% per rail        1.680% (pipe 0.243, top 1.438)

The same layouts
----------------

The rebuilt DEF, netlist and SPEF of all four levels and the ECO'd pipe's LEF
and Liberty views are byte for byte the files of the earlier runs, and so are
the hand-off views but the GDS files. Those differ only in the date fields of
their library and structure records: compared with those fields blanked, all
four GDS files are equal. The hand-off manifest names commit 5b63cb6 and a
clean work tree.

Left out
--------

- ``make cell_count`` counts cells by kind only on the frozen levels: on the
  ECO'd pipe it stops on a cell that the ECO brought in under a name of no
  known kind. The ECO'd figures of the targets table come from the sign-off
  reports' cell counts (24,388 synthesized and 32,421 placed a pipe).
- The DRC deck ran on the windows that the command draws by default (47 of
  231 for a pipe, 241 of 1,204 for the top); other draws are in
  runs/drc-draws.
- The make rule for the ECO's cones ran the cone script again before the
  ECO's runs, and the frozen pipe's final stage reran once; both wrote the
  same files (the hashes above).

Targets as the README listed them
---------------------------------

Release 1.0's column of the README's target table, moved here when release
1.2 took its place there. In each cell the frozen design comes first and the
ECO'd after the slash.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
     - run
   * - core clock at SS, setup
     - 1.0 ns
     - pipe +29.7 / +28.9 ps, top +40.4 ps, flat +29.7 / +27.0 ps
     - the whole sign-off runs; ``make flat_timing``, ``make eco_checks``
   * - hold at FF
     - 0 ps with 8 ps uncertainty
     - pipe +6.4 / +6.8 ps, top +3.0 ps, flat +3.6 ps
     - the same runs
   * - ``scan_en`` in the mode where it switches
     - timed at the 5 ns shift clock
     - untimed (held at 1 in shift, 0 in func)
     - the whole runs' shift mode
   * - latency, pipe port to pipe port
     - 13 cycles
     - 10
     - the pipe's bench in its whole runs
   * - latency, boundary to boundary
     - 19 cycles
     - 16
     - the top's bench in its whole runs
   * - cycles between headers at full load
     - 4.0 with the 128-byte window
     - 4.0 (pipe), 3.999 (top)
     - the same bench runs
   * - die area
     - locked ceilings pipe 20,372 um2, top 119,864 um2; the configurations' goals at the outlines in use
     - pipe 20,371.6 um2 (101.412 x 200.88 um), top 119,863.5 um2 (278.856 x 429.84 um)
     - the whole runs
   * - pipe cells
     - about 26,000
     - 23,991 synthesized, 31,930 placed / 24,388 and 32,421
     - the pipe's whole runs
   * - top's own cells
     - about 19,000 (first estimate 16,000)
     - 18,859 logic cells synthesized, 29,988 placed
     - the top's whole runs
   * - placed cells, four pipes and the top (taps and fill aside)
     - about 120,000 in the plan; at most 145,000 for 1.1
     - 157,708 / 159,672 (114,852 and 116,440 synthesized)
     - ``make cell_count``, ``make targets``
   * - hold buffers
     - pipe at most 1,500, top at most 2,000 for 1.1
     - pipe 3,764, top 4,387
     - ``make cell_count``, ``make targets``
   * - repair buffers, four pipes and the top
     - none
     - 16,889
     - ``make cell_count``
   * - pipe utilization
     - 54% +- 1
     - 53.77% / 54.06%
     - the pipe's whole runs; ``make targets``
   * - top channels
     - at most 12 um
     - 11.856 um between the pipes, 7.968 um and more to the die edge
     - ``make targets``
   * - SLVT share of cells
     - at most 35%
     - 9.13% pipe, 6.89% top's own, 8.70% over all levels / 9.19%, 8.76%
     - ``make targets``
   * - key and hash registers, setup slack at SS
     - 70 ps in the frozen pipe
     - +137.8 and +100.3 ps / +137.4 and +49.9 ps
     - ``make margins-mfc_pipe``, ``make margins-mfc_pipe_eco``, ``make targets``
   * - static IR drop, SRAMs at 2 mW
     - 0.5% pipe, 2.5% top, 3% together
     - 0.239% pipe, 1.435% top, 1.674% together / 0.243%, 1.438%, 1.680%
     - the whole runs; ``make targets``
   * - power at TT on the workload run
     - top with its four pipes at most 96.0 mW for 1.1
     - pipe 20.46 mW, top 98.82 mW / 20.63 and 99.49 mW
     - the whole runs (estimates: the SRAM's power is the 2 mW of the plan); ``make targets``
   * - leakage at SS
     - none
     - pipe 0.823 mW, top's own 0.277 mW, 3.570 mW with its four pipes (release 1.0's layouts rebuilt, runs/recovery run 0)
     - ``make leakage``
   * - layers
     - pipe M1 to M6, top M1 to M7, M8 and M9 for power
     - as the limit
     - the routing checks of the whole runs
   * - coverage of lines and branches
     - 90% each
     - 100% and 100% at both levels
     - the whole runs
   * - mutants
     - 26 of 30 and 14 of 20 in control logic
     - pipe 28 and 20, top 27 and 20
     - the whole runs
   * - scan
     - 8 chains a pipe, 8 at the top, ``clk_reg`` alone in chain 39; top ``clk`` chains about 1,260 flops
     - every chain shifts at its length (pipe 684 to 686 flops, top 1,260 to 1,262 and 183; ECO'd pipe 684 to 708)
     - ``make gatesim``, ``make eco_checks``
   * - the ECO's own goals, pipe
     - cells added at most 4,000, removed at most 4,000, moved 0, resized 0, nets rerouted at most 9,000
     - 3,355 added, 2,864 removed, 0 moved, 0 resized, 7,944 nets rerouted
     - the ECO'd pipe's whole run
   * - the ECO's own goals, top
     - no cell added or removed, no net rerouted
     - not measured by the command (pending, tool); the top's DEF and netlist equal the frozen ones byte for byte
     - ``make eco_top_kept``
