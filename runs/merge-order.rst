merge-order: refused start beats in the merge, ten-start FIFOs, and the top laid out again
==========================================================================================

Two defects of the top came out of its testbench once the bench stamped
every start beat on real time, from the edge that first offers it.

- With one output stream stalled, a pipe's in-flight FIFO for that stream
  fills and the top refuses the port's next start beat. The merges knew a
  header only from the edge that took its start beat, so a lane with nothing
  of that pipe in flight in the other stream had no horizon, and later-stamped
  results or events of other ports left ahead of the refused header. The new
  run ``stalled_output`` (eight rounds, every port stalled twice, the held
  stream alternating) failed on the top as it stood: 22 errors, with 5 result
  pairs and 7 event pairs out of order.
- With all four ports saturated by a mix of single-beat and four-beat
  headers, the worst port took a header every 4.034 cycles against the 4.0
  target. The merged entries wait in their lanes behind a longer header of
  another port, the starts in flight then reach the FIFO's six, and the top
  refuses the next start for want of room (about 400 refused edges a port in
  the workload's mixed load).

Fixes
-----

A start beat that a port offers (``hdr*_valid`` and ``hdr*_sop``) now counts
as in flight for its lane's horizon from the first edge that sees it, taken
or not, in both merges (``rtl/top/mfc_inflight_fifo.sv``, ``mfc_top.sv``). The
in-flight FIFOs hold ten starts, from six. The specification's Merge section
states the input rule that the repaired top keeps.

The mixed load on the RTL at each FIFO depth, worst port, default seed and
eight other seeds (``+mixed_seed=1`` to ``8``):

.. code-block:: text

   depth   default seed   seeds 1 to 8       refused for room, port 0
   6       4.034          4.027 to 4.039     411
   8       3.998          3.998 to 4.002     118
   10      3.998          3.998 to 4.000     6
   12      3.998          3.998 to 4.000     not counted
   14      3.998          not run            0

Ten is the least depth that met 4.0 on every seed tried. The remaining
4.000 comes from the first headers of the run, before the lanes have their
backlog. Without the horizon repair, at depth 10, ``stalled_output`` still
fails (22 errors, 6 result and 6 event pairs out of order), so the run holds
the repair and not the depth.

Layout
------

The top was laid out again from synthesis; the pipe, its flow-label ECO and
its metal-only ECO are unchanged. Two new faults showed on the way, both
mended in the top's new hold stage (``flow/stages/route_hold.tcl``), which
runs on the routed layout's extracted wires before the final stage:

- Hold at FF after routing: -9.8 ps in the flow and -2.3 ps at sign-off,
  in func and shift, from ``scan_in[35]`` to its chain's first register, an
  in-flight stamp of pipe 1. The global routes read that wire 17 ps slower
  than it was routed (29.4 ps against 12.3 ps). The stage adds delay cells
  at ends short of 5 ps: 3 cells, 8 nets routed again, FF hold +5.4 ps in the
  flow.
- The pipe budget check of the flat timing: the top left 24.5 and 33.2 ps
  of minimum input delay at ``u_pipe3/evt_ready`` and ``u_pipe2/evt_ready`` at
  FF, against the 35 ps of the pipe's constraints, since each south pipe's
  event slice has its ready flop beside the pin. The stage puts an HB1xp67
  cell beside each pin that the top's setup lists: 39.3 and 48.2 ps, with
  over 550 ps of setup slack left.

.. code-block:: text

   route hold: hold_wns_ps_before 2.5, cells_added 5, nets_rerouted 12
   evt input u_pipe2 u_pipe2/evt_ready 48.2 57.8 221.2
   evt input u_pipe3 u_pipe3/evt_ready 39.3 48.2 221.2
   pipe budgets: every port group of every copy meets timing

Sign-off
--------

``make signoff SIGNOFF_OPTIONS=--record`` on the working tree of commit
217a6ce, in the build folder that held the pipe's layout, with the sign-off
command 1.6d. ``mfc_pipe`` and ``mfc_pipe_eco`` were signed off in a first
pass on the same pipe files; the steps from the top on were run again after
the pipe budget fix.

.. code-block:: text

   SIGNOFF PASS mfc_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mfc_pipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing: every run finished without negative slack
   pipe budgets: every port group of every copy meets timing
   scan shift mfc_top: 40 chains pass
   reset states mfc_top: 11 control outputs pass
   TARGETS PASS: 14 targets met
   CELL COUNT PASS: placed and logic cells match sign-off at both levels

The levels with the ECO'd pipes, on the new top:

.. code-block:: text

   SIGNOFF OPEN mfc_top_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mfc_pipe_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mfc_top_metal (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
   eco top kept: the top's own layout and netlist in build/mfc_top_eco are the frozen ones
   changed masks: M2, V1, V2, M3, V3, M4
   TARGETS PASS: 14 targets met (flow-label ECO'd and metal-ECO'd pipes, each)

The open items of both tops with ECO'd pipes are the 'tool:' rows of
``signoff/pending`` ("frozen.start is the final layout itself", and the three
goals that read from the frozen check), as at release 1.2. Flat timing with
the flow-label ECO'd pipes gives +23.6 ps of setup at SS and +7.5 ps of hold
at FF, with the metal-ECO'd pipes +9.9 ps and +7.5 ps. The top with the
metal-ECO'd pipes reads 95.74 mW, within the 96 mW that it missed by 0.1 uW
at release 1.2. ``make leakage`` gives 3.511 mW at SS for the top with its four
pipes (release 1.2: 3.478 mW), the top's own 0.255 mW.

With ``--record`` the record check records instead of judging, so it stands
as not applicable. The figures are in ``runs/signoff.csv``.

Before and after
----------------

Release 1.2 is commit 3289440 (runs/release-1.2).

.. code-block:: text

   figure                                  release 1.2      this layout
   top setup at SS (sign-off)              +31.6 ps         +33.3 ps
   top hold at FF (sign-off)               +8.3 ps          +7.4 ps
   flat setup at SS / hold at FF           +21.0 / +8.5 ps  +23.2 / +7.5 ps
   clk_reg hold, early / late edge         11.3 / 37.8 ps   18.0 / 39.4 ps
   top's own cells, synthesized / placed   18,908 / 27,570  20,654 / 29,626
   top's flops                             9,008            10,052
   top hold buffers                        1,882            1,483
   placed cells, four pipes and top        139,542          141,598
   IR drop, pipe + top                     2.116%           2.012%
   power at TT, top with its pipes         95.39 mW         95.13 mW
   the same, metal-ECO'd pipes             96.0001 mW       95.74 mW
   header cycles, similar / mixed lengths  3.999 / 4.034    3.999 / 3.998

The power figure is taken on the workload run, which now carries the mixed
load after the similar one, so its activity differs from release 1.2's as
well as its netlist. Power and the SRAM figures rest on the SRAM's
typical-only view and are estimates.

Not run
-------

No release run from a clean clone was made of this layout, and the build
was not compared with a second one. ``make handoff`` on commit 79f8d22 in the
same build wrote the views of all six levels (exit 0, about 15 minutes; its
manifest names that commit and a clean tree).
