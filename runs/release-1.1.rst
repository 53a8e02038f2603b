release-1.1: the release run of commit 16ae913
==============================================

Release 1.1 is commit 16ae913, the recovered flow of runs/recovery with its
records. The release run took a fresh clone of it with a new, empty build
folder and ran::

   make signoff SIGNOFF_OPTIONS=--release

which built every level from the committed files to GDS (the frozen pipe and
top, then the flow-label ECO on the frozen routed pipe and the top's GDS with
the ECO'd pipe), held the committed feed points and the ECO's list of removed
cells to the layouts, ran the sign-off command (1.6d) with ``--release`` on
``mfc_pipe``, ``mfc_top``, ``mfc_pipe_eco`` and ``mfc_top_eco``, one whole run
at a time, and the project's own checks after each design's runs. ``make
handoff`` wrote the hand-off views of all four levels from the same checkout,
beside the pipe's sign-off run, and ``make cell_count leakage`` ran after the
release run. With ``--release`` nothing may be open: a pending row still
counts as a failure.

The run took 2 hours 52 minutes (8 threads for the flow, 8 jobs for the
command). The layouts of all four levels took 14 minutes; the sign-off runs
took 26 (pipe, beside the hand-off), 54 (top), 20 (ECO'd pipe) and 50 minutes
(top with the ECO'd pipes), and the own checks a few minutes each. ``make
handoff`` took 19 minutes.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mfc_pipe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mfc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   flat timing: every run finished without negative slack
   pipe budgets: every port group of every copy meets timing
   scan shift mfc_pipe: 8 chains pass
   scan shift mfc_top: 40 chains pass
   reset states mfc_pipe: 4 control outputs pass
   reset states mfc_top: 11 control outputs pass
   TARGETS PASS: 14 targets met
   SIGNOFF PASS mfc_pipe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mfc_top_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: lock, antenna, rebuilt, faults
   eco top kept: the top's own layout and netlist in build/mfc_top_eco are the frozen ones
   eco top kept self-test: a moved cell fails
   on the ECO'd pipe in its four places:
   flat timing: every run finished without negative slack
   pipe budgets: every port group of every copy meets timing
   scan shift mfc_pipe: 8 chains pass
   scan shift mfc_top: 40 chains pass
   reset states mfc_pipe: 4 control outputs pass
   reset states mfc_top: 11 control outputs pass
   TARGETS PASS: 14 targets met
   sign-off steps failed: signoff-mfc_top_eco

The record check of every level passed (16 of 16 figures within 2% of
``runs/signoff.csv``). Every self-test of the own checks saw its bad inputs
fail: flat timing and the budget table (a run that fails setup, a pipe SPEF
that does not fit), the scan shift (a chain with a flop left out), the reset
states (an output register that holds its own value), the target check and
the top's byte comparison (a cell moved by one database unit).

The lock check
--------------

In the release clone the command's lock check had nothing to compare (not
applicable: the specification's locked limits were not beside that folder).
It was run on its own, ``signoff run signoff/NAME.toml --only lock`` for each
of the four configurations and ``signoff lock``, from a second clean clone of
commit 16ae913 where the locked limits are found:

.. code-block:: text

   mfc_pipe      PASS  lock  3 of 3 items passed
   mfc_top       PASS  lock  3 of 3 items passed
   mfc_pipe_eco  PASS  lock  2 of 2 items passed
   mfc_top_eco   PASS  lock  2 of 2 items passed
   pass files: 0 of 14 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

The top with the ECO'd pipes
----------------------------

``mfc_top_eco`` is not signed off, as at 1.0. Its frozen check stops, tried
again with the command at 1.6d in this run:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 17 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   ERROR goals        4 of 7 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ...
           error cells_removed: this run measured no figure cells_removed; ...
           error nets_rerouted: this run measured no figure nets_rerouted; ...

The ECO leaves the top's own layout and netlist byte for byte as they were,
which is what its [frozen] table keeps, and the check refuses a start equal
to the final layout; the command reads no database that the router wrote, so
the frozen DEF is the only start there is. The three goals of the change read
their figures from that check alone. The four rows stand in
``signoff/pending`` with reasons that start with 'tool:'; ``make
eco_top_kept`` and its self-test, in the same run, stand in for them. Every
other check of that level passed.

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
     - +29.4 ps
     - +27.7 ps
     - +21.6 ps
     - +21.6 ps
   * - hold slack, func at FF
     - +7.6 ps
     - +6.8 ps
     - +6.3 ps
     - +6.3 ps
   * - setup slack, shift at SS (``scan_en`` timed)
     - +1,238.6 ps
     - +1,233.5 ps
     - +1,658.2 ps
     - +1,654.2 ps
   * - die area
     - 19,765.6 um2
     - 19,765.6 um2
     - 116,867.7 um2
     - 116,867.7 um2
   * - utilization
     - 53.43%
     - 53.71%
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
     - 19.67 mW
     - 19.83 mW
     - 95.34 mW
     - 95.96 mW
   * - static IR drop
     - 0.421%
     - 0.432%
     - 1.576%
     - 1.580%
   * - clock skew, clock slew at the sinks
     - 36.0 ps, 26.1 ps
     - 34.7 ps, 45.2 ps
     - 26.0 ps, 26.8 ps
     - 26.0 ps, 26.8 ps
   * - DRC beyond the stock rules, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - logic and placed cells
     - 23,914 and 27,355
     - 24,525 and 27,784
     - 18,956 and 27,249
     - 18,956 and 27,249
   * - ECO goals
     - 
     - 3,294 cells added, 2,865 removed, 0 moved, 0 resized, 8,086 nets rerouted
     - 
     - not measured (pending, tool)

Every figure equals the development sign-off of the same layouts
(runs/recovery-signoff). Power and every SRAM figure rest on the SRAM's
typical-only view and are estimates.

Own checks
----------

.. code-block:: text

   flat timing                          func SS     func FF    shift SS    shift FF
   setup WNS (ps)                          13.9       232.8      1648.9      2283.9
   hold WNS (ps)                           28.6         6.2        28.6         6.2

   with the ECO'd pipe in its four places (build/flat_eco)
   setup WNS (ps)                          14.8       232.4      1645.8      2281.6

   target                                 limit                 measured
   pipe utilization                       54% +- 1              53.43%
   SLVT share, subsystem                  <= 35% of cells       4.70% (6,418 of 136,669)
   IR drop, both levels                   <= 3% per rail        1.997% (pipe 0.421, top 1.576)
   setup into key and hash registers, SS  >= 70 ps              key +119.4 ps, hash +80.6 ps
   hold buffers, pipe and top             <= 1,500 and 2,000    pipe 387, top 1,348
   placed cells, four pipes and top       <= 145,000            136,669 (4 x 27,355 + 27,249)
   power, top with its pipes              <= 96 mW              95.34 mW
   with the ECO'd pipe (build/targets_eco)
   pipe utilization                       54% +- 1              53.71%
   IR drop, both levels                   <= 3% per rail        2.012% (pipe 0.432, top 1.580)
   hold buffers, pipe and top             <= 1,500 and 2,000    pipe 400, top 1,348
   placed cells, four pipes and top       <= 145,000            138,385 (4 x 27,784 + 27,249)
   power, top with its pipes              <= 96 mW              95.96 mW

   make cell_count (frozen levels)
   hold buffers     pipe 387 (261 from input ports, 6 into SRAMs, 106 on scan chains, 14 register to register)
                    top 1,348 (1,248 from input ports, 95 on scan chains, 5 register to register)
   repair buffers   12,958 over the four pipes and the top
   CELL COUNT PASS: placed and logic cells match sign-off at both levels

   make leakage
   leakage at SS: pipe 0.7251 mW, top own 0.1734 mW, top with its four pipes 3.0738 mW

The same layouts
----------------

The rebuilt DEF, netlist and SPEF of all four levels are byte for byte the
files of the development runs (runs/recovery-signoff), and so are the
hand-off views but the GDS files and the manifest that lists their hashes.
The GDS files differ only in the date fields of their library and structure
records: compared with those fields blanked, all four are equal. The
hand-off manifest names commit 16ae913 and a clean work tree.

Left out
--------

- ``make cell_count`` counts cells by kind only on the frozen levels, as at
  1.0; the ECO'd figures come from the sign-off reports and the target check.
- The DRC deck ran on the windows that the command draws by default; other
  draws are in runs/drc-draws.
- The frozen pipe's final stage reran twice after its sign-off run (during
  the ECO's own checks, and under ``make cell_count leakage``), the make quirk
  noted before; each time it wrote the same files (compared above after the
  last rerun).

Targets as the README listed them
---------------------------------

Release 1.1's column of the README's target table, moved here when the layout
after release 1.2 took a column there. In each cell the frozen design comes
first and the flow-label ECO'd after the slash.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.1
     - run
   * - core clock at SS, setup
     - 1.0 ns
     - pipe +29.4 / +27.7 ps, top +21.6 / +21.6 ps, flat +13.9 / +14.8 ps
     - the whole sign-off runs; ``make flat_timing``, ``make eco_checks``
   * - hold at FF
     - 0 ps with 8 ps uncertainty
     - pipe +7.6 / +6.8 ps, top +6.3 / +6.3 ps, flat +6.2 / +6.2 ps
     - the same runs
   * - ``scan_en`` in the mode where it switches
     - timed at the 5 ns shift clock
     - timed in shift from its port with the shift budget: worst shift setup at SS +1,238.6 ps in the pipe (``scan_en`` to ``u_sram_gate3``), +1,658.2 ps at the top (``scan_en`` to ``u_pipe0``)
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
     - pipe 19,765.6 um2 (100.008 x 197.64 um), top 116,867.7 um2 (276.048 x 423.36 um)
     - the whole runs
   * - pipe cells
     - about 26,000
     - 23,948 synthesized, 27,355 placed / 24,559 and 27,784
     - the pipe's whole runs
   * - top's own cells
     - about 19,000 (first estimate 16,000)
     - 18,956 logic cells synthesized, 27,249 placed
     - the top's whole runs
   * - placed cells, four pipes and the top (taps and fill aside)
     - about 120,000 in the plan; at most 145,000 for 1.1
     - 136,669 / 138,385 (114,777 and 117,056 synthesized)
     - ``make cell_count``, ``make targets``
   * - hold buffers
     - pipe at most 1,500, top at most 2,000 for 1.1
     - pipe 387 (261 on input ports, 6 into SRAMs, 106 on scan inputs, 14 between registers), top 1,348 (1,248 on input ports, 95 on scan inputs, 5 between registers); ECO'd pipe 400
     - ``make cell_count``, ``make targets``
   * - repair buffers, four pipes and the top
     - none
     - 12,958
     - ``make cell_count``
   * - pipe utilization
     - 54% +- 1
     - 53.43% / 53.71%
     - the pipe's whole runs; ``make targets``
   * - top channels
     - at most 12 um
     - 11.832 um between the pipes, 7.992 um and more to the die edge
     - ``make targets``
   * - SLVT share of cells
     - at most 35%
     - 5.41% pipe, 1.84% top's own, 4.70% over all levels / 5.40% and 4.70%
     - ``make targets``
   * - key and hash registers, setup slack at SS
     - 70 ps in the frozen pipe
     - +119.4 and +80.6 ps / +81.7 and +19.7 ps
     - ``make margins-mfc_pipe``, ``make margins-mfc_pipe_eco``, ``make targets``
   * - static IR drop, SRAMs at 2 mW
     - 0.5% pipe, 2.5% top, 3% together
     - 0.421% pipe, 1.576% top, 1.997% together / 0.432%, 1.580%, 2.012%
     - the whole runs; ``make targets``
   * - power at TT on the workload run
     - top with its four pipes at most 96.0 mW for 1.1
     - pipe 19.67 mW, top 95.34 mW / 19.83 and 95.96 mW
     - the whole runs (estimates: the SRAM's power is the 2 mW of the plan); ``make targets``
   * - leakage at SS
     - none
     - pipe 0.725 mW, top's own 0.173 mW, 3.074 mW with its four pipes (0.516 mW a pipe is the SRAMs' typical view)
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
     - every chain shifts at its length (the same lengths, now ordered by clock leaf; ECO'd pipe 684 to 708)
     - ``make gatesim``, ``make eco_checks``
   * - the ECO's own goals, pipe
     - cells added at most 4,000, removed at most 4,000, moved 0, resized 0, nets rerouted at most 9,000
     - 3,294 added, 2,865 removed, 0 moved, 0 resized, 8,086 nets rerouted
     - the ECO'd pipe's whole run
   * - the ECO's own goals, top
     - no cell added or removed, no net rerouted
     - not measured by the command (pending, tool; tried again at 1.6d); the top's DEF and netlist equal the frozen ones byte for byte
     - ``make eco_top_kept``
