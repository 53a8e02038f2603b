metal-slack: the metal-only ECO's path into header_mpls, a third form of its fix, and the listed misses
=======================================================================================================

``make signoff`` on commit 4930428 failed on ``mfc_top_metal``'s slack check
(``min_period/func/SS``, -24.6 ps at ``u_pipe0`` to ``u_pipe3``'s ``clk``, 4
of 4 endpoints), and ``make metal_checks`` stopped at the flat timing of the
metal-ECO'd pipes, which fails on the same path. Neither stood in the
pending list.

The path
--------

The metal-ECO'd pipe's timing view is written from the router's extraction,
one corner a session, from constraints without a driving cell. Its SS view
gives a minimum period of 1,024.6 ps, from the path from
``u_front.u_window.input_valid`` to ``u_front.u_outer.header_mpls`` through
the AND fix ``and(_17436_, _17451_)`` into ``_35930_``'s A1 and B1:

.. code-block:: text

   _35922_/Y (OA21x2)             702.96   net _17433_, 8 loads, 8.73 fF
   _35939_/Y (OA22x2)             768.02   net _17450_, wires on M5 (held)
   _35940_/Y (INVx1)              803.59   m = _17451_
   spare_27_AO22x1_0/Y            849.91   the fix
   _35930_/Y (OA33x2)             928.29
   ...
   header_mpls/D                 1178.15   required 1153.54, slack -24.61

(router's final timing of ``mfc_pipe_metal`` at SS, ps). In the start
layout, the ECO'd pipe with its extracted parasitics at SS, ``_35930_``'s A1
must see a falling edge by 824.1 ps; m arrives at 795.0 ps and n
(``_17436_``) at 760.0 ps, so only 29.0 ps are left for the fix's gate and
its wires on m's side. The pipe's own sign-off reads this path at +3.1 ps,
the router 27.7 ps slower.

The fix search (``scripts/eco_metal.py``) finds one other m of the same gain
for this n: the complement of ``_17464_``. The net that carries that
complement, ``_17452_``, has wires on M5, so the fix would need an inverter
on ``_17464_``, which arrives later (808.4 ps rising) than ``_17451_``.

Three forms
-----------

Router's final timing of the metal-ECO'd pipe at SS, worst path (the one
above in each case):

.. list-table::
   :header-rows: 1

   * - form of the AND fix
     - commit
     - setup WNS (ps)
   * - a spare NAND2 and a spare inverter
     - before 749dc75 (runs/page-gates)
     - -37.1 (-9.2 in sign-off)
   * - one spare AO22 whose second pair stays on the tie-low net
     - 749dc75
     - -24.6 (+3.1 in sign-off)
   * - the AO22, with the off-path loads of the nets on each late input's
       worst path moved behind spare buffers
     - eb2beb3, taken back by aa5f44e
     - -44.6

The third form planned from the start layout's timing: each fix input with
less than 100 ps between its arrival and the time its loads must see it
(``_17451_`` 29.0 ps, ``_17436_`` 64.0 ps) had, on its worst path, each net
without wires on the held layers give its loads with at least 100 ps of
slack to a free spare BUFx2, where three or more such loads were found:
``_07461_`` 3 loads, ``_17352_`` 5, ``_17362_`` 3, ``_17433_`` 4. The nearest
free spare buffers stood 10 to 30 um from these clustered nets (44.5 to
128.7 um of new wire a net), so the nets' loads grew: ``_17433_`` 8.73 to
10.20 fF, ``_17362_`` 2.30 to 4.37 fF, ``_07461_`` 3.10 to 3.64 fF. The
layout was made with ``make final-mfc_pipe_metal timing-mfc_pipe_metal`` on
commit eb2beb3 in a development build; with the change taken back, the same
commands gave -24.6 ps again.

The AO22 stays the metal-only ECO's form. ``mfc_top_metal``'s min_period and
the flat setup of the metal-ECO'd pipes at SS stand in ``signoff/pending``
with the figure -24.6 ps at 4 endpoints and this cause. The flat timing check
reads the project's own row (``flat_metal:func_SS:setup``): it prints the
miss and fails if the run is worse than the row, if the row's run passes, or
if a row has no figure (commit 7e5e6c7, with its self-test).

Sign-off
--------

From a clean clone of commit 977d3d0, with an empty build folder (a
development build: the sign-off command 1.6d, in a folder where the locked
limits are found), ``make signoff SIGNOFF_OPTIONS=--record`` rebuilt every
level to GDS and ran all its steps in 2 hours 32 minutes, with exit status 0:

.. code-block:: text

   SIGNOFF PASS mfc_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing: every run finished without negative slack
   TARGETS PASS: 14 targets met
   SIGNOFF PASS mfc_pipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mfc_top_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
   eco top kept: the top's own layout and netlist in build/mfc_top_eco are the frozen ones
   TARGETS PASS: 14 targets met
   SIGNOFF PASS mfc_pipe_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mfc_top_metal (not signed off): 27 passed; open: frozen, slack, goals; not applicable: antenna, rebuilt, faults, record
           fail min_period/func/SS: -0.024621 ns (at least 0), u_pipe0/clk; 4 of 4 endpoints miss, by 0.09848 ns in all [open: -24.6 ps, 4 of 4 endpoints ...]
   changed masks: M2, V1, V2, M3, V3, M4
   MISS flat_metal:func_SS:setup (listed: -24.6 ps at 4 endpoints: ...)
   flat timing: 1 listed miss, none worse than its row, and no other fault
   TARGETS PASS: 14 targets met

The scan shift and reset-state runs passed at all three designs, with their
self-tests failing on damaged netlists. Every figure equals that of
runs/page-gates (setup at SS: pipe +47.5, ECO'd pipe +42.1, metal-ECO'd pipe
+3.1, top +22.6 ps; hold at FF +9.8, +9.9, +9.9, +4.5 ps; power 94.22, 94.84
and 94.85 mW; flat setup +14.6, +13.8 and -24.6 ps), so the records that the
command wrote left ``runs/signoff.csv`` as it was. The 'tool:' rows of
``mfc_top_eco`` and ``mfc_top_metal`` stop with the same message at 1.6d.
