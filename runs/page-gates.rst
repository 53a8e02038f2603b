page-gates: the pipe page behind clock gates, and every level laid out again
==========================================================================

The layouts of commit 95fecd0 (runs/aging-rule) missed one target: the power
of the top with its four pipes at TT on the workload run, at most 96.0 mW,
read 96.30 mW with the flow-label ECO'd pipes and 96.31 mW with the
metal-ECO'd ones (the frozen top with its pipes 95.69 mW). The top counts
each pipe at its own run's power, so the sum is the top's own power and four
times the pipe's: 16.40 + 4 x 19.82 mW frozen.

Where the power went
--------------------

The build folder of commit 95fecd0 was gone, so every level was first laid
out again from that commit; the layouts came out the same (pipe 28,187
placed cells, setup +49.7 ps in the flow's final report, power 19.822 mW in
a power-only sign-off run). Release 1.2's pipe (commit 3289440) was laid out
in a build of its own for the comparison. Power-only sign-off runs
(``signoff run ... --only power``) gave each cell's power; the clock tree's
cells by their names (leaves on ``clk`` itself, leaves behind a gate, trunk
buffers, the buffers of gates moved up the tree), in mW at TT:

.. code-block:: text

   pipe                          release 1.2   commit 95fecd0   this change
   power of the pipe             19.662        19.822           19.324
   flops (5,511)                 3.134         3.133            2.795
   leaves on clk                 40, 0.425     43, 0.457        29, 0.320
   leaves behind gates           345, 0.587    365, 0.599       355, 0.589
   trunk on clk                  5, 0.082      14, 0.136        10, 0.128
   trunk behind gates            16, 0.038     27, 0.082        14, 0.066
   buffers of moved gates        4, 0.043      8, 0.073         9, 0.076
   clock gates                   35, 0.149     35, 0.133        42, 0.157

The 0.16 mW a pipe by which commit 95fecd0's pipe exceeded release 1.2's
lies in its clock tree: 41 trunk buffers against 21 (a second level under the
root with ten buffers against four, and 13 single-load buffers that delay
branches to balance them against the gated ones, against 3), four more gate
buffers, and three more leaves on ``clk``. Both trees come from the same
settings and the same 5,479 sinks; they differ by the placement, which the
rule's adder changed.

Seven changes of the flow were tried on that pipe first, each in a scratch
build from the stage that it changed, and judged by the pipe's power (mW) and the
flow's final slack:

.. code-block:: text

   change                                          clock buffers   pipe power   setup at SS (flow)
   none (commit 95fecd0)                           454             19.822       +49.7 ps
   leaf clusters up to 55 um across                430             19.764       +34.5 ps
   leaf clusters up to 58 um across                420             19.798       +40.9 ps
   leaf clusters up to 60 um across                414             stopped: 1 track of global route overflow on M5
   leaf drivers BUFx4 and BUFx8 only               465             19.822       +33.0 ps
   setup repairs after the tree and on global
     routes on failing paths alone                 454             19.783       +7.2 ps
   power recovery after the global route repair    454             the repair took its changes back, layout unchanged
   gates moved up the tree only beyond 10 ps of
     lag, pipe and top                             454             19.809       +34.5 ps
   the same, and setup repair on global routes
     on failing paths alone                        454             19.799       +32.9 ps

Fewer leaves saved little: a leaf's power is mostly the flops' clock pins and
the wire that it drives, which stay. None of these reached the 0.08 mW a pipe
that the target needed, and the top's own power moved by more than that from
run to run (16.62 and 16.44 mW with the gate rule, from 16.40 mW; in the
first of them the top's setup repair on global routes, which sizes every cell
together once an end falls within its margin, resized 6,985 cells and added
968 buffers to raise a worst slack of +5.8 ps). None of them is in the flow.

The part of each pipe's tree that clocks every edge held 370 flops, and about
250 of them were the pipe page's (``mfc_regs``): the settings, the four 32-bit
counters, the captured request and the read data, which change only on a
register write, a counted event or a read. Each leaf on ``clk`` drew about
10.6 uW on the workload, against 1.6 uW for a leaf behind a gate.

The change
----------

Commit 81a6312 puts those registers behind seven clock gates of their own
(the ``clock_gate`` wrapper, test enable on ``scan_en``): the settings open on
a register write, each counter on the edge that counts, the captured request
on ``reg_req``, and the read data on the two edges after a request. Every
gate is open throughout reset. The pulses, the request flag, the acknowledge
and the AGING change flag stay on the free clock. The page's outputs are the
same on every edge; the floorplan notes (Clocking) describe the gates. The
flow is unchanged.

In a scratch build of that RTL the pipe read 19.324 mW, and its function
checks passed (lock, design, bench, coverage and mutants at both levels; lock,
design and bench with the ECO's patch). The pipe's tree has 415 clock
buffers (454), 29 leaves on ``clk`` (43), and the flops draw 0.34 mW less.

Layout
------

Every level was laid out again from synthesis on commit 81a6312: the pipe,
the flow-label ECO on it, the metal-only ECO on the ECO'd pipe, and the top
(RTL unchanged) on the new pipe's views. ``make signoff
SIGNOFF_OPTIONS=--record`` on that commit signed off ``mfc_pipe`` and
``mfc_top``, passed flat timing, the pipe budgets, the gate-level checks and
the targets (14 of 14) on the frozen design, and then stopped at three
faults of the ECO levels, each mended before those levels were signed off:

- The committed list of the frozen cells that the flow-label ECO removes
  (``signoff/mfc_pipe_eco.cones.toml``, generated by
  ``scripts/eco_frozen.py``) named the cells of the pipe of commit 95fecd0;
  ``eco_frozen_check`` failed. It was generated again from this ECO (commit
  dcc6828); only that file changed.
- ``mfc_top_eco`` failed its slack check: the ECO'd pipe's timing view gave a
  minimum period of 1,003.93 ps (-3.93 ps at the four pipe clock pins). The
  ECO's repair on its extracted layout sized 106 new cells and stopped
  10.1 ps under zero, on paths whose frozen drivers carry loads off the path
  (into ``u_front.u_walker.service_label[5]``); routed, the ECO read -3.9 ps
  into ``u_front.u_hash.lookup[38]``. The frozen pipe's hash registers start
  from +76.4 ps here (+95.1 ps on the pipe of commit 95fecd0), above the
  70 ps target but 19 ps less. ``mfc_pipe_eco`` itself passed (+14.7 ps).
  Changes of the repair tried on the same ECO, each in a scratch build from
  the repair stage: a setup margin of 60 ps, and a price on period, both left
  it where it was; the router's high effort from the start, at margins of 0,
  10, 20, 30, 40 and 50 ps and with the worst path alone, took the paths to
  +32 ps with 295 to 449 buffers a pipe, which would take the placed cells
  with the ECO'd pipes to 145,238 or more (limit 145,000); at that effort,
  sizing alone and failing paths alone gained nothing, and power recovery
  after it removed no buffer. Commit 0bcf916 isolates loads between the repair
  and a second repair at the high effort (tools' hook, commit 92970b7): one
  buffer took 11 loads off ``_14829_`` (-10.1 to +0.2 ps), and the second
  repair resized 227 new cells to +32.1 ps and added no buffer. Routed, the
  view's minimum period is 977.95 ps and the hash registers read +22.0 ps;
  the ECO added 3,298 cells (3,297 before).
- On that ECO'd pipe the metal-only ECO's AND fix on ``_17436_`` into
  ``_35930_``, built from a spare NAND2 and inverter, left the path from
  ``u_front.u_window.input_valid`` to ``u_front.u_outer.header_mpls`` at
  -9.2 ps at SS in sign-off (``signoff run --only slack``) and -37.1 ps in
  the flow. Commit 749dc75 builds an AND as one AO22 spare whose second pair
  stays on the tie-low net: +3.1 ps in sign-off, -24.6 ps in the flow, from
  the same group (27), whose AO22 is the spare nearest to both the inverter
  ``_35940_`` that drives m and the fix's loads. The fix cannot leave out
  that inverter: its input net ``_17450_`` has wires on M5, which the ECO
  holds.

The ECO levels were then signed off on commit 749dc75 in the same build
(``eco_frozen_check`` and the ECO and metal steps of ``make signoff``, each
with ``SIGNOFF_OPTIONS=--record``).

Sign-off
--------

``make signoff SIGNOFF_OPTIONS=--record`` on commit 81a6312 for the frozen
levels (the sign-off command 1.6d; the run was stopped after ``mfc_top_eco``
failed, see Layout), then the ECO and metal steps of ``make signoff`` with
``SIGNOFF_OPTIONS=--record`` on commit 749dc75, in the same build:

.. code-block:: text

   SIGNOFF PASS mfc_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing: every run finished without negative slack
   TARGETS PASS: 14 targets met
   SIGNOFF PASS mfc_pipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mfc_top_eco (not signed off): 28 passed; open: frozen, goals
   eco top kept: the top's own layout and netlist in build/mfc_top_eco are the frozen ones
   TARGETS PASS: 14 targets met
   SIGNOFF PASS mfc_pipe_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL mfc_top_metal (not signed off): 27 passed; failed: slack; open: frozen, goals
   fail min_period/func/SS: -0.024621 ns (at least 0), u_pipe0/clk; 4 of 4 endpoints miss
   flat timing (metal-ECO'd pipes): FAIL func_SS: setup WNS -24.6 ps
   changed masks: M2, V1, V2, M3, V3, M4

``metal_checks`` stopped at its flat timing, so its gate-level checks and
targets were run after it with the same make targets and levels: scan shift
and reset states pass on both levels, TARGETS PASS: 14 targets met (power
94.85 mW, placed cells 144,062).

.. code-block:: text

   figure (sign-off)                  pipe        top         ECO'd pipe   metal-ECO'd pipe
   setup at SS                        +47.5 ps    +22.6 ps    +42.1 ps     +3.1 ps
   hold at FF                         +9.8 ps     +4.5 ps     +9.9 ps      +9.9 ps
   power at TT                        19.32 mW    94.22 mW    19.48 mW     19.48 mW
   IR drop                            0.451%      1.482%      0.442%       0.442%
   clock arrival at SS (registers)    220.9 ps    359.9 ps    221.7 ps     221.7 ps
   placed cells                       28,058      30,118      28,486       28,486
   synthesized cells                  24,039      20,839      24,357       24,326
   mutants, all / control             28/30 20/20 27/30 20/20
   coverage, lines / branches         100 / 100%  100 / 99.7%
   ECO goals                                                  3,298 added, 2,870 removed, 0 moved, 0 resized, 7,763 nets rerouted
                                                                           0 cells added, removed, moved or resized, 13 nets rerouted

The tops with the ECO'd pipes read the frozen top's figures for its own
layout; with the flow-label ECO'd pipes 94.84 mW and IR 1.486%, with the
metal-ECO'd ones 94.85 mW. Flat timing: +14.6 ps setup at SS and +6.5 ps hold
at FF with the frozen pipes, +13.8 / +6.5 ps with the ECO'd pipes,
-24.6 / +6.5 ps with the metal-ECO'd ones. The sign-off command's 'tool:' rows of
``mfc_top_eco`` and ``mfc_top_metal`` were tried again at 1.6d and stop with
the same message.

``mfc_top_metal`` fails its slack check: the metal-ECO'd pipe's timing view,
which the router writes from its own extraction, gives a minimum period of
1,024.6 ps, from the path through the AND fix into ``header_mpls`` (-24.6 ps
in the router's final timing of the pipe, +3.1 ps in ``mfc_pipe_metal``'s
sign-off). Two forms of the fix were tried (NAND2 and inverter, -37.1 ps;
AO22, -24.6 ps); the fix's spare is already the one nearest to its driver and
loads, and the driver's inverter cannot be left out, since its input net has
wires on M5. On the pipe of commit 95fecd0 the same fix left +39.8 ps. It
stays open.


Power
-----

From the sign-off runs' power tables, in mW at TT on the workload:

.. code-block:: text

   figure                                     commit 95fecd0   this layout
   pipe                                       19.82            19.32
   ECO'd pipe                                 19.97            19.48
   the top's own                              16.40            16.92
   top with its pipes                         95.69            94.22
   top with the ECO'd pipes                   96.30            94.84
   top with the metal-ECO'd pipes             96.31            94.85

The gates take 0.50 mW off each pipe: its flops draw 0.34 mW less and the
leaves on ``clk`` 0.14 mW less (29 against 43). The top's own power rose by
0.52 mW, in its tree: 169 leaves on ``clk`` against 133 (1.63 against 1.27
mW) and its leaves behind gates 0.17 mW more, on a layout balanced to the new
pipe's views. The target of at most 96.0 mW is met at all three levels.


Cell count and leakage
~~~~~~~~~~~~~~~~~~~~~~

``make cell_count leakage`` after the run: CELL COUNT PASS; hold buffers pipe
380 (252 from input ports, 15 into SRAMs, 109 on scan chains, 4 between
registers), top 1,677 (1,580, 0, 66, 31); repair buffers 13,744 over all
levels; leakage at SS pipe 0.787 mW, the top's own 0.263 mW, 3.411 mW with its
four pipes.

Not run
-------

No release run from a clean clone was made of this layout, and the build
was not compared with a second one. ``make handoff`` was not run on these
layouts.
