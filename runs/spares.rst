spares: spare cells in both levels, the flow-label ECO on them, and the metal-only ECO
=======================================================================================

Release 1.2's development runs, in the development build, with the flow at the
commits named below. The plan is Floorplan, power and clocking, Spare cells and
the metal-only ECO; its review is design review DR-28 to DR-37.

Spare groups
------------

``make mfc_pipe mfc_top`` with the spare groups (commit 472ddd1). The place
stage put 36 groups in the pipe (12 lattice points fell inside the SRAMs) and
26 over the top's spine, every group one row of ten LVT spares and a TIELO
cell, FIXED before global placement. The floorplan check, on the placed and on
the chained layout of both levels:

.. code-block:: text

   PASS spare groups: 36 groups (the plan 36), each of 10 spares and a tie cell
   PASS spares fixed: every spare and tie cell FIXED
   PASS spare lattice: one group a lattice point, each within half its width in x and 0.675 um in y of it (0.04 and 0.14 um at most)
   PASS spare tie-off: every spare input on its group's tie net
   PASS spare outputs open: no spare output on a net
   PASS spare reach: every one of 26431 logic cells within 23.7 um of a spare of each kind (the plan 28 um)
   top, chained: PASS spare reach: every one of 26188 logic cells within 44.2 um of a spare of each kind
   (the plan 45 um), farthest scan_out_buffer_39

Its self-test (``make check_spares_selftest-mfc_pipe``, also in CI) sees each
of three damaged copies fail the right item: a spare input taken off its tie
net (spare tie-off), a group moved by 0.3 of a pitch (spare lattice), and a
group left out (spare groups, and spare reach at 39.4 um). The lattice item
first allowed half a pitch, and its self-test moved a group by three quarters
of one; in a clean clone's CI run that group landed next to an empty lattice
point and passed, so the item was vacuous. It now holds each group to half
its width in x and to the rows that the flow searches in y, and the
self-test moves a group by 0.3 of a pitch.
The first try tied no spare flop's clock pin, whose LEF use is CLOCK and
which the insertion had skipped; the tie-off check found all 36, and the
insertion now ties signal and clock inputs alike. The placed netlist with the
spares is proved equal to the RTL (``make equiv-mfc_pipe``: PASS, 260
outputs, in 11 s), the spares dropped as cells without a compared point.

The routed layouts came out with setup +23.7 ps at SS and hold +3.8 ps at FF
(pipe) and +22.1 / -2.0 ps (top, whose layout mode leaves its core-clock
inputs 10 ps of hold margin) in the flow's reports, and the sign-off
command's slack and electrical checks passed on both (pipe +25.6 / +1.8 ps,
top +56.7 / +2.1 ps).

The flow-label ECO on that pipe missed setup into the hash register by 37 ps
in the flow's report (release 1.1: +19.7 ps). Its worst paths run from the key
registers to the hash registers, and two causes showed in them:

* The cone search had reused a net that a repair inverter drove
  (``rebuffer1845``, an INVx1 sized for one load), and six loads of the new
  hash cones hung on it (slew 173 ps). The search now reuses no net that a
  layout stage's buffer or inverter drives; the patched netlist's own inverter
  comes in instead (2 more cells, 3,238 cone cells). Before repair the worst
  slack went from -50.6 to -44.3 ps.
* The pipe's mean clock arrival had risen from 236 ps (release 1.1) to 298 ps
  at SS, while the tree builder's own estimate was the same as before (207 to
  228 ps). The tree came out with one level fewer at the top, and the four
  SRAM gates, moved three and four levels up to clock the SRAMs ahead of the
  registers, hung their wires to the pipe's corners on the trunk: the first
  trunk buffer's stage took 121 ps (65 ps at release 1.1). The key-to-hash
  paths, which share little of their clock paths, took the 5% derate on the
  longer tree. A 50 ps lead for the key registers' gate was tried and taken
  out at once: it moved that gate three levels up too, and the mean rose to
  397 ps.

A gate moved up the tree now hangs on a buffer of its own, halfway between
the driver of the net it joins and the gate, and every level up to the root
is tried (commit 600da9d). Beside the driver, the south SRAM gates stayed
70 to 80 ps behind their aim at any level; halfway, all four ended 24 to 34
ps behind it at SS. The registers' mean arrival is 222 ps at SS after the
tree, 201 ps on the routed layout. The pipe then routed at +40.8 ps setup
(SS) and +8.6 ps hold (FF) in the flow's reports, with 349 hold buffers.

Trying the ECO's repair stage with the router's option that closes the ends
within reach left every miss as it was, since the repair's own timing saw the
hash paths met; routing only the nets of the cells that the repair changed
(1,410 in place of 4,273) came out at -13.6 ps against -6.7 ps. Both were
taken out.

Sign-off of the development layouts
-----------------------------------

``make signoff-mfc_pipe`` on the layouts of commit 600da9d:

.. code-block:: text

   SIGNOFF PASS mfc_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +42.2 ps at SS, hold +6.7 ps at FF, shift setup +1,368.2 ps, 19.66 mW,
IR 0.437%, utilization 53.80% (release 1.1: 53.43%), 27,993 placed cells
(27,355), mutants 93.3% and 100%, record 16 of 16 within 2% of
``runs/signoff.csv``.

``make signoff-mfc_top`` with those pipes:

.. code-block:: text

   SIGNOFF PASS mfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +31.6 ps at SS, hold +8.3 ps at FF, shift setup +1,673.7 ps, 95.39 mW
with the four pipes, IR 1.679%, 27,570 placed cells, mutants 90.0% and 100%,
record 16 of 16. The project's own checks on these layouts, each beside its
self-test, passed: the committed feed points equal the layouts'
(``sources_check``); flat timing +21.0 ps setup at SS and +8.5 ps hold at FF,
every pipe port group within its budget in every copy; the scan shift (8 and
40 chains) and the reset states (4 and 11 control outputs) at both levels;
``TARGETS PASS: 14 targets met`` (pipe utilization 53.80%, SLVT 8.54% of the
subsystem's cells, IR 2.116% over both levels, key +136.1 ps and hash +94.6
ps into the frozen pipe's registers, hold buffers 349 and 1,882, 139,542
placed cells, 95.39 mW); ``CELL COUNT PASS`` with 360 spares and 36 spare
tie cells a pipe and 260 and 26 at the top (1,870 in all); leakage at SS
3.478 mW with the four pipes (pipe 0.814 mW, top's own 0.222 mW), against
release 1.1's 3.074 mW. The top's hold buffers rose from 1,348 to 1,882, 1,833
of them on input ports, with the pipes' new clock arrival. The first flat
timing session stopped on 1,700 drivers without parasitics: the spares' open
outputs, which the session now leaves out by name and counts.

``make signoff-mfc_pipe_eco`` on the ECO'd pipe of commit 79927f2 gave
SIGNOFF PASS (30 passed) at +11.0 ps setup and +7.1 ps hold, but the
project's flat timing with that pipe in its four places read -6.7 ps into
the hash register, as did the flow's own report. The two disagree because of
the ECO's repair stage: it extracted the routed ECO layout in memory and timed
it so, and the timer saw no wire parasitics (it warned that the placed design had none; the same session read
+102.7 ps worst slack where the extracted file gives -6.7 ps). The repair thus
judged the hash paths met and did almost nothing. It now writes the extracted
parasitics to a file and reads that file back (commit 2ed02a0); the repair
then started from -85.8 ps against its 40 ps aim, and the ECO'd pipe routed at
+23.6 ps setup at SS and +8.2 ps hold at FF in the flow's reports. Flat timing
with the ECO'd pipes: +20.1 ps setup at SS, +8.2 ps hold at FF, every pipe
port group within its budget in every copy; the scan shift and reset states
pass with them; the key and hash registers keep +114.4 and +23.6 ps.

The metal-only ECO
------------------

``make metal`` (commit e974050): the doubly patched sources (``make
metal-source``), their synthesis, the fix search on the ECO'd pipe, the metal
stage and the frozen flow's final stages. The search's first form found two
fixes, one at each tag position; the stage built them from five spares (a
NOR2, a NAND2 and three inverters of groups 27 and 31, 17 and 20 um from the
cells they join) and routed 11 nets. ``signoff run signoff/mfc_pipe_metal.toml
--only frozen,goals,equiv``:

.. code-block:: text

   PASS  frozen       9 of 9 items passed (base layers, pins, pin order, outline, clock tree, M5, M6, V4, V5: 0 changes)
   goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 11 (at most 200)
   FAIL  equiv        4 of 5521 registers' next states differ from the synthesised netlist:
                      u_front.u_outer.header_mpls, u_front.u_outer.header_vlans[0], [1], [2]

The metal-only mechanics held: no cell changed, the held layers kept every
shape, 11 nets of 200. The function did not: the fixes matched every one of
40,960 patterns of two draws and were still not the change. The first fix
masked bit 12 of the first ethertype with its bit 8 on the window slot's bits
alone; the input register's bytes are selected so rarely under random control
values (the window's launch needs five conditions at once) that no pattern
showed the input side unfixed. Three changes to the search (commit after
e974050):

* the input register and the window slot draw their bytes each on their own,
  and a fix joins two nets that read one bit each from the same registers, so
  that a mask follows the same selection as the bit it masks;
* a fix between one register's bits is repeated between the same bits of the
  other register (``--pair``), since the bytes come from one of them at a time;
* nets that take a value in as few as 32 patterns may serve as masks: a byte's
  own nets are seldom selected, and the flow-label ECO's measure of a
  well-mixed net (512 of each value here) had left every one of them out.

The search then found three fixes: bit 12 of the first ethertype masked by its
bit 8 on the slot's and on the input register's bits (a NOR2 and two inverters
each), and bit 12 of the second ethertype, as the window selects it, masked
by its bit 11 (a NAND2 and an inverter on an existing complement). The stage
took eight spares of groups 27, 31 and 26 (17, 20 and 33 um from the cells
they join) and routed 17 nets. The equivalence check passed, but the frozen
check found the router had moved two nets it was not given (a V4 via gone and
a V4 and a V5 via new on ``net866`` and ``net1243``), as it does to make way,
whatever their ``dont_touch``. Every net the fixes do not touch is now made
special while the router works, and cleared after:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       9 of 9 items passed (base layers, pins, pin order, outline, clock tree, M5, M6, V4, V5: 0 changes)
   goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 17 (at most 200)

``make signoff-mfc_pipe_eco`` on that pipe: SIGNOFF PASS (30 passed), setup
+41.6 ps at SS, hold +7.7 ps at FF, goals 3,297 cells added, 2,871 removed,
0 moved, 0 resized, 7,976 nets rerouted.

On the ECO'd pipe of commit 2ed02a0 the search found the same three fixes and
the stage took the same eight spares and routed 17 nets. ``header_mpls``,
which the fixes feed, is the level's worst endpoint at +9.8 ps setup at SS in
the flow's report. Flat timing with the metal-ECO'd pipes: +9.8 ps setup at
SS and +8.2 ps hold at FF, every pipe port group within its budget in every
copy; the scan shift and reset states pass with them.

``make signoff-mfc_pipe_metal SIGNOFF_OPTIONS=--record``, which wrote the
level's first rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS mfc_pipe_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +38.5 ps at SS, hold +7.3 ps at FF, 19.81 mW, IR 0.462%, utilization
54.07%, 28,419 placed cells, goals 0 cells added, removed, moved or resized and
17 nets rerouted, mutants 93.3% and 100% on the doubly patched benches.
``make signoff-mfc_top_metal SIGNOFF_OPTIONS=--record``: its frozen check
stopped with "frozen.start is the final layout itself", as ``mfc_top_eco``'s
does, since the top's own layout is the frozen one, copied. Its frozen row and
the three goals that read it stand in ``signoff/pending`` with reasons
starting 'tool:'; ``make eco_top_kept ECO_TOP_DIR=build/mfc_top_metal``
passes and its self-test fails a cell moved by one database unit.
The run ended ``SIGNOFF FAIL mfc_top_metal (not signed off): 28 passed;
failed: frozen, goals``: it read the pending list before those rows were
written; every other check passed, and ``--record`` wrote the level's first
rows of ``runs/signoff.csv``. Its power is 96.001 mW, the four pipes counted
at the metal-ECO'd pipe's 19.81 mW each: 0.001 mW over the 96.0 mW target,
which the frozen top with its 19.66 mW pipes meets at 95.39 mW. This stays
open. ``mfc_top_eco`` was not run in this build.

Power of the top with the metal-ECO'd pipes
-------------------------------------------

The top's figure is its own power and the pipe's sign-off power four times,
so the 0.001 mW over the target is 0.26 uW a pipe. The power check's
instance table of ``mfc_pipe_metal`` against ``mfc_pipe_eco``'s (the same
workload, 11.8148 and 11.8108 mW of logic) put 1.10 uW of the pipe's 3.53 uW
rise in the eight spares and about 1.5 uW in the four field flops whose
outputs the fixes read (``input_data[96]``, ``[100]`` and the slot's
``slot_data[96]``, ``[100]``), whose nets now run 17 to 33 um further to the
spares; the rest is spread over the header registers and the compares they
feed. Three changes to the fix's build, each aimed at a cause that the table
shows:

1. Fewer spares (commit 7697e9b). An OR of n with the complement of m had
   taken a NOR2 and two inverters; as a NAND2 of m and an inverted n it takes
   two spares, and an AND likewise as a NOR2 of the complements where that is
   fewer. Six spares and 15 nets in place of eight and 17;
   ``signoff run signoff/mfc_pipe_metal.toml --only power,equiv,frozen,goals``
   on the result: equiv 6 of 6, frozen 9 of 9, goals 0 cells added, removed,
   moved or resized, 15 nets rerouted, power 19.8141 mW against 19.8143 mW,
   0.23 uW a pipe less. With the top's own share of the metal run (16.7437
   mW) that makes 96.0001 mW, an estimate, since the top was not run on it.
2. The spare group that adds the least wire (same commit): the sum, over
   the places that a fix joins, of the distance from the gate to the nearest
   point of each, in place of the distance to the mean place of the drivers
   and loads. It chose the same three groups (53.0, 55.7 and 90.7 um of new
   wire); the routed layout's nets are the same as in change 1, net for net.
3. m from the nearest net that carries its value on every pattern (same
   commit). The search's nets hold no second net equal to any n or m of the
   three fixes, and only the one complement of m that fix 1 already reads,
   so the fixes stayed as they were.

The remaining 0.1 uW a pipe is the wire from the field flops to the nearest
spare groups, which the spare lattice's pitch sets (the flops of the input
register lie 45 um and more from the nearest group by the wire that fix 2
adds), and the activity of the patched function. It stays open; the release
run measures the top.
