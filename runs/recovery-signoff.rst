Recovered flow: sign-off of all four levels
===========================================

``make signoff SIGNOFF_OPTIONS=--record`` on the layouts of commit 0844a58
(the recovered flow of runs/recovery, run 7, at the pinned 8 threads), in the
development checkout with its build folder, on 2026-12-21: both levels and
the ECO rebuilt nothing that had changed, then the sign-off command ran on
``mfc_pipe``, ``mfc_top``, ``mfc_pipe_eco`` and ``mfc_top_eco`` one at a time,
with ``--record``, and the project's own checks ran with their self-tests.
This is not a release run: the checkout was not clean (the record of this run
and documents were being written), and no run started from an empty build
folder. The command's record check was renewed by these runs
(``runs/signoff.csv``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS / hold at FF (ps)
     - power at TT (mW)
     - IR drop
   * - ``mfc_pipe``
     - SIGNOFF PASS, 28 passed
     - +29.4 / +7.6
     - 19.67
     - 0.421%
   * - ``mfc_top``
     - SIGNOFF PASS, 29 passed
     - +21.6 / +6.3
     - 95.34 with its four pipes
     - 1.576%
   * - ``mfc_pipe_eco``
     - SIGNOFF PASS, 29 passed, with the ECO's goals (3,294 cells added, 2,865 removed, 0 moved, 0 resized, 8,086 nets rerouted) and its frozen check 6 of 6
     - +27.7 / +6.8
     - 19.83
     - 0.432%
   * - ``mfc_top_eco``
     - SIGNOFF OPEN, 28 passed; open: frozen and goals, the 'tool:' rows of the pending list (the frozen check stopped again on "frozen.start is the final layout itself" with the command at 1.6d)
     - +21.6 / +6.3
     - 95.96 with its four ECO'd pipes
     - 1.580%

Excerpts of the runs::

   figures: bench_header_cycles=4 bench_latency_cycles=10 synth_cells=23948 die_area_um2=19766 core_area_um2=19127 cell_area_um2=4510.4 wire_length_um=2.7479e+05 power_mw=19.673 period_ns=1 setup_slack_ns=0.029397 hold_slack_ns=0.007606 timed_endpoints=29066 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS mfc_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_header_cycles=3.999 bench_latency_cycles=16 synth_cells=18985 die_area_um2=1.1687e+05 core_area_um2=1.1536e+05 cell_area_um2=5408.2 wire_length_um=5.1347e+05 power_mw=95.339 period_ns=1 setup_slack_ns=0.021558 hold_slack_ns=0.006333 timed_endpoints=48858 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS mfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_header_cycles=4 bench_latency_cycles=10 synth_cells=24559 die_area_um2=19766 core_area_um2=19127 cell_area_um2=4563.9 wire_length_um=2.9302e+05 power_mw=19.827 period_ns=1 setup_slack_ns=0.027654 hold_slack_ns=0.006779 timed_endpoints=29276 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS mfc_pipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  frozen       0 of 1 items passed, 16 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  goals        4 of 7 items passed, 0 s
   figures: bench_header_cycles=3.999 bench_latency_cycles=16 synth_cells=18985 die_area_um2=1.1687e+05 core_area_um2=1.1536e+05 cell_area_um2=5408.2 wire_length_um=5.1347e+05 power_mw=95.957 period_ns=1 setup_slack_ns=0.021558 hold_slack_ns=0.006333 timed_endpoints=48858 exceptions=1 excepted_endpoints=0
   SIGNOFF OPEN mfc_top_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record

The record check is not applicable while ``--record`` renews it. The pipe's
DRC ran on 44 of the die's 220 windows, as the command does at this size.

Scan enable in shift
--------------------

The shift mode now leaves ``scan_en`` free. Its worst setup paths at SS start
at ``scan_en``: +1,238.6 ps into the clock gate ``u_sram_gate3.u_icg`` in the
pipe, with the 3.0 ns budget outside, and +1,658.2 ps into ``u_pipe0``'s
``scan_en`` pin at the top, with 2.0 ns outside. Hold in shift equals func's
at each corner (+7.6 ps and +6.3 ps at FF).

Own checks
----------

* Flat timing (``make flat_timing``): setup +13.9 ps at SS and hold +6.2 ps at
  FF in func, +28.6 ps of hold at SS; every pipe port group within its budget
  in the four copies, func and shift, and the top leaves at least these
  minimum delays at FF: header inputs 19.7 ps (budget 10), register inputs
  31.9 (20), ``evt_ready`` 52.1 (35), ``res_ready`` 48.5 (25), scan inputs
  -3.0 (-15), ``hdr_ready`` 21.2 (5), register outputs 17.1 (5), event outputs
  -2.6 (-15), result outputs 2.3 (-15), scan outputs 11.7 (-5). Self-test:
  both bad inputs fail, the budget table too.
* Gate-level simulation (``make gatesim``): every chain shifts at its length
  (pipe 8 chains, top 40), the reset runs pass; self-tests fail as expected.
* Targets (``make targets``): 14 of 14 met, self-test 24 bad inputs caught::

     pipe utilization                       54% +- 1              53.43%
     IR drop, both levels                   <= 3% per rail        1.997% (pipe 0.421, top 1.576)
     setup into key and hash registers, SS  >= 70 ps              key +119.4 ps, hash +80.6 ps
     hold buffers, pipe and top             <= 1,500 and 2,000    pipe 387, top 1,348
     placed cells, four pipes and top       <= 145,000            136,669 (4 x 27,355 + 27,249)
     power, top with its pipes              <= 96 mW              95.34 mW

* Cell count (``make cell_count``): placed and logic cells match sign-off at
  both levels; hold buffers of the pipe 261 from input ports, 6 into SRAMs,
  106 on scan chains, 14 register to register; of the top 1,248 from input
  ports, 95 on scan chains, 5 register to register. Repair buffers 1,931 a
  pipe and 5,234 at the top. The count now knows ``max_length<n>``, the
  top's wire-length repair buffers (66), as repair buffers. Its self-test
  reads the placed and logic figures of the report it damages, which were
  written in at 1.0.
* Leakage at SS (``make leakage``): pipe 0.725 mW, the top's own 0.173 mW,
  3.074 mW for the top with its four pipes, against 0.823, 0.277 and 3.570 mW
  for release 1.0's layouts rebuilt from commit 32c2c20 (runs/recovery, run
  0). 0.516 mW of each pipe's is the SRAMs' typical-only view.

With the ECO'd pipe in its four places
--------------------------------------

``make eco_checks``: flat timing +14.8 ps of setup at SS and +6.2 ps of hold
at FF, every pipe port group within its budget; every chain shifts at its
length (the ECO'd pipe's 684 to 708 flops); targets 14 of 14, among them
400 hold buffers in the ECO'd pipe, 138,385 placed cells, 95.96 mW and 2.012%
of IR drop (pipe 0.432%, top 1.580%). ``make eco_top_kept``: the top's own
layout and netlist equal the frozen ones byte for byte, and its self-test
sees a cell moved by one database unit fail. The ECO'd pipe keeps +81.7 ps
into the key register and +19.7 ps into the hash register at SS
(``make margins-mfc_pipe_eco``).

Hand-off views
--------------

``make handoff`` in the same build folder, on commit 0cfe075 with a clean
work tree, wrote the views of all four levels in 16 minutes (GDS, netlist,
LEF, Liberty and SPEF at SS, TT and FF, and the SDC of each mode, with the
manifest). The shift-mode SDC that it hands off leaves ``scan_en`` free, as
sign-off's does. This is a development hand-off, not release 1.1's, which
comes from the release checkout.
