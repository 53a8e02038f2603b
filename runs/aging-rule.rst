aging-rule: the AGING rule 3T + P(H) < 4096, and every level laid out again
=========================================================================

A flow that expired could hit again with its old flow ID when a header had
waited at the input under one of the larger timeouts that ``AGING`` took.
The register took every timeout with 2T + P(H) < 4096, a bound that holds
only when each looked-up header goes in without waiting. A header keeps the
stamp of its start beat's first offer while it waits for ``hdr_ready``, so
the next looked-up header can be almost T ticks ahead only S cycles later,
before the sweeper has had a pass at the new stamps; the step rule (a step
of T or more empties the cache) never fires, since each step stays below T.

The test
--------

The top bench's new run ``aging_wait`` (also at the end of ``cache``, which
the sign-off command's bench runs) makes the case at the subsystem's ports:
pipe 0 alone, the largest timeout that ``AGING`` takes at H = 3 found by
writes and read-backs (it must be 1,023), flow X, flow Y T - 4 ticks later,
short headers under a stalled ``res_ready`` until the port stops, flow Z
stamped T - 1 ticks after Y and first offered 8(T - 1) cycles after the last
short header, held at the input until the results go again, and X once more
T - 1 ticks after Z, right after Z's last beat. X is then 3T - 6 ticks old and
must miss into its own entry at the next generation, with a miss event. The
bench sets these stamps itself and checks the timestamp rule on every port
from the run's start on.

On the design before the repair (commit 5514d6f, with only the new bench):

.. code-block:: text

   aging_wait  FAIL  aging_wait_timeout 1534 aging_wait_age_ticks 4596
   ERROR edge 709: AGING at shift 3 takes timeouts up to 1534, not 1023
   ERROR edge 37632: result 01100b6800000456789092c0, expected 0010136800000456789092c0 (pipe 0 header 17, flow 1)
   ERROR edge 38014: flow X hit 4596 ticks after it was written, with its old ID 00b68
   ERROR edge 38014: no miss event left for flow X's ID 00b68 (event 000...0)
   ERROR edge 46015: port 0 did not drain: 0 beats, 0 results, 1 events outstanding

Z was held there for 12,251 cycles; the sign-off bench's ``cache`` run fails
the same way. The pipe bench's ``registers`` and ``aging`` runs fail on that
design too, since the benches and the reference model now hold the new rule.
On main every pipe and top run passes; ``aging_wait`` reports a timeout of
1,023 ticks and X 3,063 ticks old, and X misses.

Whether X hits on the old design depends on the sweeper not reaching X's
word in the few cycles between the lookups of Z and X; the timeout search
fails there whatever the sweeper does.

The repair
----------

``rtl/pipe/mfc_regs.sv`` takes a timeout only with 3T + P(H) < 4096 (or
T = 0): the largest timeout is 681 ticks at H = 2, 1,023 at H = 3 and 1,193
at H = 4. The reference model's acceptance follows, and the bench cases that
relied on a timeout the rule now refuses moved to ones it takes (the model
self-test's boundary at H = 2, the pipe bench's wrapped return, rule sweep,
review case, hot flow and unvisited expiry, the top bench's wrap cases and
``quiet_port``), each keeping its case. The interface's pipe page gives the
rule, and the specification (Emptying the cache) the argument for it.

Layout
------

Every level was laid out again from synthesis: the pipe with the new RTL,
the flow-label ECO on it, the metal-only ECO on the ECO'd pipe, and the top
(RTL unchanged) on the new pipe's views. Four faults of the flow showed on
the way, each mended in the flow:

- The pipe's floorplan sized the core from the synthesized cells at every
  run, and the rule's adder took it from 724 rows of 1,812 sites to 725 of
  1,811: a die of 99.954 x 197.910 um instead of the frozen 100.008 x
  197.640 um, a top of 275.940 x 423.900 um, feed points 16 nm off
  (``make sources_check`` failed) and the die-area goals at risk. The
  floorplan now reports the derived core and keeps ``frozen_core``.
- On that 725-row pipe, global routing left 1 track of overflow after the
  repair's incremental route, at the mouth of the SRAM channel (29.6, 82.1
  um), where the stage's first, full route had none. The stage now routes the
  whole netlist again when the incremental route leaves overflow. On the
  frozen outline the incremental route left none, so it did not run.
  On the taller top the floorplan check's spare reach failed (45.04 um
  against 45 um at ``scan_out_buffer_39``); the spare columns were moved and
  moved back once the outline was frozen again, where the reach is 44.2 um.
- The flow-label ECO's repair stage ended its detailed route with 108
  violations after 31 rounds (more nets than tracks around the ECO's cells
  at 59 to 64, 107 to 110 um), and the final stage stopped on 19 shorts in
  extraction. The routing of touched nets now counts violations with the
  router's checker and routes on once from the same wires when any remain
  (the router's own advice); the second call ended with 0.
- The same stage moved frozen cell ``_40974_`` by one site, which the ECO's
  sign-off frozen check failed. The router's option against setup repair's
  cell moves was tried and did not stop it (commits c5d48cc and 9bfdaf1,
  backed out); a probe of the stage found the move in the repair's buffer
  insertion. Frozen cells now stand FIRM during that repair too; the repair
  made the same changes (288 buffers, 253 cells resized) and the cell stays.

.. code-block:: text

   figure (flow reports)                  release 1.2 pipe   this pipe
   clock buffers (tree stage)             410                454
   leaf buffers / leaves of 16 sinks      389 / 205          413 / 164
   tree latency (tree builder)            206.9 - 228.1 ps   213.0 - 233.1 ps
   latest register clock at SS, final     228.8 ps           269.7 ps
   setup at SS / hold at FF, final        +40.8 / +8.6 ps    +39.6 / +8.9 ps

The release 1.2 pipe's column comes from its commit rebuilt in a build of
its own to the final stage.

Sign-off
--------

``make signoff SIGNOFF_OPTIONS=--record`` on the working tree of commit
54130e4, in the build folder that held the layouts, with the sign-off command
1.6d. ``mfc_pipe`` and ``mfc_top`` were signed off in a first pass on the
same layouts, before the ECO's frozen-cell fix; the whole run was then made
again, and its figures are these.

.. code-block:: text

   SIGNOFF PASS mfc_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing: every run finished without negative slack
   pipe budgets: every port group of every copy meets timing
   scan shift mfc_pipe: 8 chains pass; mfc_top: 40 chains pass
   reset states mfc_pipe: 4 control outputs pass; mfc_top: 11 control outputs pass
   TARGETS FAIL: 1 of 14 targets not met (power, top with its pipes: 96.01 mW)
   SIGNOFF PASS mfc_pipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mfc_top_eco (not signed off): 28 passed; open: frozen, goals
   TARGETS FAIL (ECO'd pipes): 2 of 14 (placed cells 146,718; power 96.95 mW)
   eco top kept: the top's own layout and netlist in build/mfc_top_eco are the frozen ones
   SIGNOFF FAIL mfc_pipe_metal: 27 passed; failed: equiv, rtl
   SIGNOFF FAIL mfc_top_metal: 27 passed; failed: levels; open: frozen, goals
   changed masks: M2, V1, V2, M3, V3, M4
   TARGETS FAIL (metal-ECO'd pipes): 2 of 14 (placed cells 146,718; power 96.95 mW)

The targets self-test fails one case ("top power raised by 10 mW" did not
go from pass to fail), since the frozen design's power already fails.

.. code-block:: text

   figure (sign-off)                  pipe        top         ECO'd pipe   metal-ECO'd pipe
   setup at SS                        +43.9 ps    +21.0 ps    +42.0 ps     +38.3 ps
   hold at FF                         +6.1 ps     +9.0 ps     +6.6 ps      +6.8 ps
   power at TT                        19.82 mW    96.01 mW    20.06 mW     20.06 mW
   IR drop                            0.449%      1.559%      0.449%       0.449%
   placed cells                       28,221      30,926      28,948       28,948
   synthesized cells                  24,088      20,685      24,440       24,690
   mutants, all / control             28/30 20/20 27/30 20/20
   ECO goals                                                  3,596 added, 2,869 removed, 0 moved, 0 resized, 8,248 nets rerouted
                                                                           0 cells added, removed, moved or resized, 9 nets rerouted

Flat timing: +18.9 ps setup at SS and +8.9 ps hold at FF with the frozen
pipes, +17.3 / +7.5 ps with the ECO'd pipes, +11.1 / +7.5 ps with the
metal-ECO'd ones. The tops with ECO'd pipes read 96.95 mW.

Open after this run:

- ``mfc_pipe_metal``: the metal-only ECO's fix search found two fixes on the
  new ECO'd pipe (four spares, nine nets), which pass its simulation draws but
  not the equivalence proofs: 4 of 5,521 registers' next states differ
  (``u_front.u_outer.header_mpls`` and ``header_vlans[0..2]``). The search is
  built on simulation and structure rules and the proof is its judge; on this
  layout it did not find a correct fix. ``mfc_top_metal`` fails its levels
  item on it.
- Power of the top with its pipes: 96.01 mW frozen, 96.95 mW with either
  ECO'd pipe, against at most 96.0 mW (section Power).
- Placed cells with the ECO'd pipes: 146,718 against at most 145,000; the
  frozen design has 143,810 (4 x 28,221 + 30,926).
- ``mfc_top_eco`` and ``mfc_top_metal`` stay on their 'tool:' rows.

The mutant survivors are the same mutants as in runs/mutant-survivors (the
top's numbering moved by one with the new RTL).

Power
-----

The target of at most 96.0 mW for the top with its four pipes (the workload
at TT) is missed: 96.012 mW for the frozen top, and more with the ECO'd pipes
(below). The same top RTL read 95.13 mW on release 1.2's pipe
(runs/merge-order). The growth comes from the new pipe's clock tree and what
the top builds to meet it, from the sign-off runs' power tables:

.. code-block:: text

   figure                                     release 1.2 layouts   these layouts
   pipe power at TT                           19.66 mW              19.82 mW
   pipe clock buffers, their power            410, 1.18 mW          457, 1.35 mW
   pipe clock latency at SS (sign-off)        213.9 ps              250.1 ps
   top clock latency at SS (sign-off)         343.7 ps              365.3 ps
   top clock buffers / leaf buffers           777 / 677             1,034 / 889
   top repair buffers, their power            5,435, 4.77 mW        6,148, 5.00 mW
   top's own power at TT                      16.49 mW              16.72 mW

(The release 1.2 column's pipe clock tree is read from its metal-ECO'd
pipe's run, whose tree is the frozen pipe's.) The new pipe's tree builder
made 24 more leaf buffers (164 leaves of 16 sinks against 205), 20 more
BUFx12f cells and four clock gates moved up the tree besides the SRAM gates,
on a placement that differs only by the rule's adder in ``mfc_regs``. The top
balances its registers to the pipes' later clock, which takes 257 more clock
buffers, and its repair buffered the paths from the pipes more.

Three attempts, each judged before routing, none of which is in the flow:

1. Power recovery in the top's global-route repair (``repair_timing
   -recover_power 100``, with a setup margin of 15 ps and then 5 ps): the
   router took the repair back both times ("saved no area, or it cost
   slack"), and the power estimate did not move.
2. Leaf drivers limited to BUFx4 and BUFx8 in the pipe's tree
   (``-sink_clustering_buffer``), against the 40 BUFx12f leaves: 465 clock
   buffers and a latency of 248 to 260 ps in the tree builder's report, 35 ps
   later than without; stopped at the tree stage, since the top would follow.
3. The pipe's setup repairs without their last changes to the clock tree:
   the layout came out the same, cell for cell, so the later clock is the
   tree's own.

The target stays open at 96.012 mW for the frozen top (0.012 mW over), with
the cause above.

Not run
-------

No release run from a clean clone was made of this layout, and the build
was not compared with a second one.

``make cell_count`` and ``make leakage`` were not run on these layouts; the
hold buffers come from the target check (pipe 510, top 1,772).
