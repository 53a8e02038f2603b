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
(RTL unchanged) on the new pipe's views. Seven faults of the flow showed on
the way, each mended in the flow (the last three after a first sign-off run on
commit 54130e4, whose figures stand under "First run" below):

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
- The pipe's registers were clocked 38 ps later at SS than on release 1.2's
  pipe (mean arrival 267.5 ps against 229.8 ps on the final layouts), though
  the two trees' estimates after the tree stage were within 3.4 ps (154.4
  and 151.0 ps). Tracing the clock path to the latest registers of both
  final layouts, stage by stage, put the difference at the root: the clock
  port's net carried 132.5 um of wire against 6.8 um, the root buffer's
  input arrived at 29.1 ps against 6.5 ps, and the root buffer took 36.8 ps
  against 24.9 ps. The tree stage's gate planning had moved SRAM gate 3 six
  levels up, onto the port's own net, its buffer halfway to the gate; the
  gate's own gap, judged on placement parasitics against aims taken before
  the move, could not show the cost to every other register. A gate now
  moves up to the root buffer's output at most (commit 48f51ee); gate 3 went
  four levels up, as the other three, and the mean arrival at SS on the
  final layout is 231.4 ps. The top, balanced to the pipe's clock, follows.
- With that tree the pipe's hold at FF fell from +12 ps on global routes to
  -2.3 ps routed (sign-off: -3.0 ps), on the path from ``scan_in[5]`` to its
  chain's first register. The top's hold stage on the routed layout's
  extracted wires now runs for the pipe too (commit 95fecd0): one delay
  cell, four nets routed again, sign-off hold +6.6 ps.
- The metal-only ECO's fix search took a fix on the window slot's ethertype
  bits whose twin on the input register could not be made (its bit-11 net has
  wires on M5) and went on without it: the layout failed the equivalence
  check on ``header_mpls`` and ``header_vlans[0..2]``. The search now takes no
  fix whose twin cannot be made and reads a held net's value from the
  inverter that the start layout has on it (commit f4046d1): three fixes
  from six spares, 14 nets routed again.

.. code-block:: text

   figure (flow reports)                  release 1.2 pipe   first layout       this pipe
   clock buffers (tree stage)             410                454                454
   tree latency (tree builder)            206.9 - 228.1 ps   213.0 - 233.1 ps   213.0 - 233.1 ps
   clock port's net                       6.8 um             132.5 um           1.4 um
   mean register clock at SS, final       229.8 ps           267.5 ps           231.4 ps
   latest register clock at SS, final     238.8 ps           279.6 ps           244.2 ps
   setup at SS / hold at FF, final        +40.8 / +8.6 ps    +39.6 / +8.9 ps    +49.7 / +7.3 ps

The release 1.2 pipe's column comes from its commit rebuilt in a build of
its own to the final stage; the clock arrivals from one timing session a
layout at SS on the final parasitics.

Sign-off
--------

``make signoff SIGNOFF_OPTIONS=--record`` on commit 95fecd0 (clean working
tree), in the build folder that held the layouts, with the sign-off command
1.6d, 2 h 7 min; it ends with exit status 2, since the target checks of the
tops with the ECO'd pipes fail on power.

.. code-block:: text

   SIGNOFF PASS mfc_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing: every run finished without negative slack
   pipe budgets: every port group of every copy meets timing
   scan shift mfc_pipe: 8 chains pass; mfc_top: 40 chains pass
   reset states mfc_pipe: 4 control outputs pass; mfc_top: 11 control outputs pass
   TARGETS PASS: 14 targets met
   SIGNOFF PASS mfc_pipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mfc_top_eco (not signed off): 28 passed; open: frozen, goals
   eco top kept: the top's own layout and netlist in build/mfc_top_eco are the frozen ones
   TARGETS FAIL (ECO'd pipes): 1 of 14 targets not met (power, 96.30 mW)
   SIGNOFF PASS mfc_pipe_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mfc_top_metal (not signed off): 28 passed; open: frozen, goals
   changed masks: M2, V1, V2, M3, V3, M4
   TARGETS FAIL (metal-ECO'd pipes): 1 of 14 targets not met (power, 96.31 mW)

.. code-block:: text

   figure (sign-off)                  pipe        top         ECO'd pipe   metal-ECO'd pipe
   setup at SS                        +49.7 ps    +12.8 ps    +39.8 ps     +39.8 ps
   hold at FF                         +6.6 ps     +5.0 ps     +6.9 ps      +7.1 ps
   power at TT                        19.82 mW    95.69 mW    19.97 mW     19.98 mW
   IR drop                            0.451%      1.554%      0.451%       0.451%
   clock latency at SS                218.8 ps    378.2 ps    219.6 ps     219.6 ps
   placed cells                       28,187      29,938      28,613       28,613
   synthesized cells                  24,088      20,797      24,440       24,690
   mutants, all / control             28/30 20/20 27/30 20/20
   coverage, lines / branches         100 / 100%  100 / 99.7%
   ECO goals                                                  3,295 added, 2,869 removed, 0 moved, 0 resized, 7,902 nets rerouted
                                                                           0 cells added, removed, moved or resized, 14 nets rerouted

Flat timing: +6.4 ps setup at SS and +5.3 ps hold at FF with the frozen
pipes, +6.2 / +5.3 ps with the ECO'd pipes, +4.7 / +5.3 ps with the metal-ECO'd
ones. The top with the ECO'd pipes reads 96.30 mW, with the metal-ECO'd
ones 96.31 mW. The metal-only ECO's fixes: or(_03912_, _03911_) and
and(_17478_, ~_17468_) on the window slot's ethertype bits, and
or(_03752_, ~_19266_), the first one's twin on the input register, from
spare groups 27 and 31.

First run
~~~~~~~~~

The first run of ``make signoff SIGNOFF_OPTIONS=--record``, on commit
54130e4, signed off ``mfc_pipe`` (+43.9 / +6.1 ps), ``mfc_top`` (+21.0 /
+9.0 ps) and ``mfc_pipe_eco`` (+42.0 / +6.6 ps); ``mfc_pipe_metal`` failed
its equivalence check (the missing twin above) and ``mfc_top_metal`` its
levels item; the targets failed on power (96.01 mW frozen, 96.95 mW with the
ECO'd pipes) and on the placed cells with the ECO'd pipes (146,718). The
root net above was found from those power figures.

Open after this run:

- Power of the top with the ECO'd pipes: 96.30 mW (96.31 mW with the
  metal-ECO'd ones) against at most 96.0 mW (section Power).
- ``mfc_top_eco`` and ``mfc_top_metal`` stay on their 'tool:' rows, tried
  again at 1.6d with the same message.

The mutant survivors are the same mutants as in runs/mutant-survivors (the
top's numbering moved by one with the new RTL).

Power
-----

The frozen top with its four pipes reads 95.69 mW on the workload at TT, and
meets the target of at most 96.0 mW. The first layout read 96.01 mW. From
the sign-off runs' power tables (a cell's power by name: ``clkbuf`` and
``clkload`` for the tree; the top's own, every cell outside the pipes):

.. code-block:: text

   figure                                     release 1.2 layouts   first layout   these layouts
   pipe power at TT                           19.66 mW              19.82 mW       19.82 mW
   pipe clock buffers, their power            410, 1.18 mW          457, 1.35 mW   457, 1.35 mW
   pipe clock latency at SS (sign-off)        213.9 ps              250.1 ps       218.8 ps
   top clock buffers                          777                   1,034          789
   top repair buffers, their power            5,435, 4.77 mW        6,148, 5.00 mW 5,425, 4.69 mW
   top's own power at TT                      16.49 mW              16.72 mW       16.39 mW

With the port's net mended (section Layout), the pipe's clock came back to
within 5 ps of release 1.2's, and the top, balanced to it, needs about as
many clock and repair buffers as then. The pipe's own tree still has 47 more
buffers than release 1.2's (164 leaves of 16 sinks against 205), on a
placement that differs by the rule's adder, and 0.16 mW more a pipe.

With the ECO'd pipes the target is missed: 96.30 mW. The flow-label ECO adds
0.15 mW a pipe (19.97 against 19.82 mW: its 426 more cells, 42 more flops),
as at release 1.2 (+0.15 mW), where the frozen top's 95.39 mW left room for
it. What the frozen top lacks to carry the ECO is the pipe tree's 0.16 mW
(0.64 mW for four). Four attempts:

1. Power recovery in the top's global-route repair (``repair_timing
   -recover_power 100``, with a setup margin of 15 ps and then 5 ps), on the
   first layout: the router took the repair back both times ("saved no
   area, or it cost slack"), and the power estimate did not move.
2. Leaf drivers limited to BUFx4 and BUFx8 in the pipe's tree
   (``-sink_clustering_buffer``), against the 40 BUFx12f leaves: 465 clock
   buffers and a latency of 248 to 260 ps in the tree builder's report, 35 ps
   later than without; stopped at the tree stage, since the top would follow.
3. The pipe's setup repairs without their last changes to the clock tree:
   the layout came out the same, cell for cell.
4. The clock port's net kept to the root buffer (commit 48f51ee, in the
   flow): the frozen top from 96.01 to 95.69 mW, the top with the ECO'd
   pipes from 96.95 to 96.30 mW.

The target stays open at 96.30 mW for the top with the ECO'd pipes (0.30 mW
over), with the cause above: the pipe tree's extra leaves.

Not run
-------

No release run from a clean clone was made of this layout, and the build
was not compared with a second one.

``make cell_count leakage`` ran on the same build after the sign-off run:
CELL COUNT PASS (placed and logic cells match sign-off at both levels); hold
buffers pipe 444 (191 from input ports, 9 into SRAMs, 107 on scan chains, 137
between registers), top 1,727 (1,486, 0, 111, 130); repair buffers 13,934
over all levels; leakage at SS pipe 0.790 mW, top's own 0.364 mW, 3.523 mW
with its four pipes.
