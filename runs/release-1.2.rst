release-1.2: the release run of commit 3289440
==============================================

Release 1.2 is commit 3289440: spare cells in both levels, the flow-label
ECO re-applied on the pipe with spares, and the metal-only ECO (0x9100 taken
as a VLAN tag) on the flow-label ECO'd pipe, with their records. The release
run took a fresh clone of it with a new, empty build folder, in a folder
where the specification's locked limits are found, and ran::

   make signoff SIGNOFF_OPTIONS=--release

which built every level from the committed files to GDS (the frozen pipe and
top, the flow-label ECO on the frozen routed pipe, the metal-only ECO on the
ECO'd routed pipe, and the top's GDS with each pipe), ran the sign-off
command (1.6d) with ``--release`` on ``mfc_pipe``, ``mfc_top``,
``mfc_pipe_eco``, ``mfc_top_eco``, ``mfc_pipe_metal`` and ``mfc_top_metal``,
one whole run at a time, and the project's own checks after each design's
runs. With ``--release`` nothing may be open: a pending row still counts as a
failure. ``make handoff`` then wrote the hand-off views of all six levels from
the same checkout.

The run took 2 hours 6 minutes (7,533 s; 8 threads for the flow, 8 jobs for
the command) and ended with exit status 2, the make target ``signoff``
listing the steps that failed: ``signoff-mfc_top_eco``,
``signoff-mfc_top_metal`` and ``metal_checks`` (below).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mfc_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing: every run finished without negative slack
   pipe budgets: every port group of every copy meets timing
   scan shift mfc_pipe: 8 chains pass
   scan shift mfc_top: 40 chains pass
   reset states mfc_pipe: 4 control outputs pass
   reset states mfc_top: 11 control outputs pass
   TARGETS PASS: 14 targets met
   SIGNOFF PASS mfc_pipe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL mfc_top_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults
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
   SIGNOFF PASS mfc_pipe_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL mfc_top_metal (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults
   eco top kept: the top's own layout and netlist in build/mfc_top_metal are the frozen ones
   eco top kept self-test: a moved cell fails
   changed masks: M2, V1, V2, M3, V3, M4                      (pipe, and the top with the pipe's GDS)
   CHANGED MASKS PASS: every change lies on M1 V1 M2 V2 M3 V3 M4
   on the metal-ECO'd pipe in its four places:
   flat timing: every run finished without negative slack
   pipe budgets: every port group of every copy meets timing
   scan shift mfc_pipe: 8 chains pass
   scan shift mfc_top: 40 chains pass
   reset states mfc_pipe: 4 control outputs pass
   reset states mfc_top: 11 control outputs pass
   TARGETS FAIL: 1 of 14 targets not met
   sign-off steps failed: signoff-mfc_top_eco signoff-mfc_top_metal metal_checks

Every level ran its lock check inside the run, since the clone lay where the
locked limits are found: 3 of 3 items at the frozen levels, 2 of 2 at the
four ECO levels ("0 of 14 locked files are missing or changed", "0 pending
rows are not on the locked list"). The record check of every level passed
against ``runs/signoff.csv``. Every self-test of the own checks saw its bad
input fail: flat timing and the budget table, the scan shift and the reset
states, the target check, the top's byte comparison (a cell moved by one
database unit) and the changed masks check (a square added on M6).

What is open
------------

- ``mfc_top_eco`` and ``mfc_top_metal``: in each, the frozen check stops
  ("frozen.start is the final layout itself") and the three goals that read
  their figures from it (cells added, cells removed, nets rerouted) stop with
  it. Both ECOs leave the top's own layout and netlist byte for byte as they
  were, and the command reads no database that the router wrote, so the
  frozen DEF is the only start there is. The eight rows stand in
  ``signoff/pending`` with reasons that start with 'tool:'; ``make
  eco_top_kept`` passes on both and stands in for them. Every other check of
  both levels passed. The command is 1.6d, the version of the earlier tries.
- The power of the top with the metal-ECO'd pipes: 96.0001 mW at TT on the
  workload (``mfc_top_metal``'s run), against the target of at most 96.0 mW,
  0.1 uW over; the target check (``build/targets_metal``) fails on it, 13 of
  14 targets met. The frozen top with its pipes reads 95.39 mW and the top
  with the flow-label ECO'd pipes 95.99 mW. Three changes to the fix's build
  were made (runs/spares, "Power of the top with the metal-ECO'd pipes");
  the rest is the wire from the field flops to the nearest spare groups and
  the activity of the patched function. It rests on the SRAM's typical-only
  view and is an estimate.

Figures
-------

From the six sign-off runs' reports (``build/signoff/*/report.json``).

.. list-table::
   :header-rows: 1

   * - figure
     - pipe
     - flow-label ECO'd pipe
     - metal-ECO'd pipe
     - top
     - top with the ECO'd pipes
     - top with the metal-ECO'd pipes
   * - setup slack, func at SS
     - +42.2 ps
     - +41.6 ps
     - +38.1 ps
     - +31.6 ps
     - +31.6 ps
     - +31.6 ps
   * - hold slack, func at FF
     - +6.7 ps
     - +7.7 ps
     - +7.7 ps
     - +8.3 ps
     - +8.3 ps
     - +8.3 ps
   * - setup slack, shift at SS
     - +1,368.2 ps
     - +1,367.6 ps
     - +1,366.4 ps
     - +1,673.7 ps
     - +1,672.4 ps
     - +1,672.4 ps
   * - die area
     - 19,765.6 um2
     - 19,765.6 um2
     - 19,765.6 um2
     - 116,867.7 um2
     - 116,867.7 um2
     - 116,867.7 um2
   * - utilization
     - 53.80%
     - 54.07%
     - 54.07%
     -
     -
     -
   * - cycles between headers, latency
     - 4.0, 10
     - 4.0, 10
     - 4.0, 10
     - 3.999, 16
     - 3.999, 16
     - 3.999, 16
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - power at TT on the workload run
     - 19.66 mW
     - 19.81 mW
     - 19.81 mW
     - 95.39 mW
     - 95.99 mW
     - 96.0001 mW
   * - static IR drop
     - 0.437%
     - 0.462%
     - 0.462%
     - 1.679%
     - 1.683%
     - 1.683%
   * - clock skew, clock slew at the sinks
     - 31.1 ps, 26.8 ps
     - 42.7 ps, 42.1 ps
     - 42.7 ps, 42.1 ps
     - 20.2 ps, 29.5 ps
     - 20.2 ps, 29.5 ps
     - 20.2 ps, 29.5 ps
   * - DRC beyond the stock rules, LVS
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
   * - logic and placed cells
     - 23,914 and 27,993
     - 24,525 and 28,419
     - 24,486 and 28,419
     - 18,908 and 27,570
     - 18,908 and 27,570
     - 18,908 and 27,570
   * - ECO goals
     -
     - 3,297 cells added, 2,871 removed, 0 moved, 0 resized, 7,976 nets rerouted
     - 0 cells added, 0 removed, 0 moved, 0 resized, 15 nets rerouted; base layers, pins, pin order, outline, clock tree, M5, M6, V4 and V5 unchanged
     -
     - not measured (pending, tool)
     - not measured (pending, tool)

Logic cells are counted on each level's synthesized netlist (24,520
synthesized cells for the doubly patched pipe, 24,559 for the flow-label
ECO'd one); the placed cells of the two ECO'd pipes are the same, since the
metal-only ECO adds and removes none. Power and every SRAM figure rest
on the SRAM's typical-only view and are estimates.

Own checks
----------

.. code-block:: text

   flat timing                          func SS     func FF    shift SS    shift FF
   frozen pipes (build/flat)
   setup WNS (ps)                          21.0       237.8      1660.9      2300.5
   hold WNS (ps)                           18.8         8.5        18.8         8.5
   flow-label ECO'd pipes (build/flat_eco)
   setup WNS (ps)                          20.1       236.1      1658.7      2290.4
   hold WNS (ps)                           18.8         8.2        18.8         8.2
   metal-ECO'd pipes (build/flat_metal)
   setup WNS (ps)                           9.9       236.3      1658.3      2290.6
   hold WNS (ps)                           18.8         8.2        18.8         8.2

   target                                 limit                 frozen            flow-label ECO'd   metal-ECO'd
   pipe utilization                       54% +- 1              53.80%            54.07%             54.07%
   SLVT share, subsystem                  <= 35% of cells       8.54%             8.37%              8.37%
   IR drop, both levels                   <= 3% per rail        2.116%            2.145%             2.145%
   setup into key and hash registers, SS  >= 70 ps              key +136.1 ps, hash +94.6 ps (frozen pipe)
   hold buffers, pipe and top             <= 1,500 and 2,000    349 and 1,882     364 and 1,882      364 and 1,882
   placed cells, four pipes and top       <= 145,000            139,542           141,246            141,246
   power, top with its pipes              <= 96 mW              95.39 mW          95.99 mW           96.00 mW (FAIL)

   changed masks, mfc_pipe (build/metal/changed_masks_mfc_pipe.txt)
   M2  241 shapes differ    V1  40     V2  98     M3  297    V3  98     M4  149
   every base layer, M1, V4 to V8 and M5 to M9 the same

The top's mask comparison, with the pipe's GDS in its four places, shows the
same layers with four times the pipe's shapes.

The hand-off
------------

``make handoff`` ran after the release run in the same checkout and wrote
the views of all six levels in 11 minutes (exit status 0). Its manifest
names commit 3289440, a clean work tree and the levels ``mfc_pipe mfc_top
mfc_pipe_eco mfc_top_eco mfc_pipe_metal mfc_top_metal``, with the hash of
every routed layout that it read.

Left out
--------

- ``make cell_count leakage`` ran after the hand-off in the same checkout,
  on the frozen levels as at 1.1: ``CELL COUNT PASS`` (placed and logic
  cells match sign-off at both levels; 360 spare and 36 spare tie cells a
  pipe, 260 and 26 at the top, 1,700 and 170 over the four pipes and the top;
  hold buffers pipe 349, top 1,882; repair buffers 13,320 over all), and
  leakage at SS: pipe 0.8141 mW, top own 0.2217 mW, top with its four pipes
  3.4781 mW (release 1.1: 3.0738 mW).
- The release run did not compare its layouts with a second clone's. The
  development build of the same flow gave the same cell and net figures
  (runs/spares).
- The DRC deck ran on the windows that the command draws by default.
- The frozen levels' and the flow-label ECO'd pipe's final stages reran
  during the ECO's checks, the make quirk noted at 1.1; the sign-off runs
  and the checks after them read the files that those reruns wrote.
