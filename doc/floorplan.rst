Floorplan, power and clocking
=============================

Both levels are laid out from the data flow. Header buses come down from the
MAC at the north edge, run along the spine between the pipes, and turn into
each pipe through its spine-facing edge. Results and events come back out of
the same edge and run south to the merge and to DMA. The flow's settings for
each level are in ``flow/mfc_pipe/setup.tcl`` and ``flow/mfc_top/setup.tcl``,
and the floorplan scripts find every macro and pin by query.

Pipe
----

Utilization is the area of standard cells, taps and macros over the core area,
the measure that ``report_design_area`` uses. The floorplan sizes the core from
the synthesized netlist, so the outline follows the RTL. For the frozen RTL
and the recovered flow of release 1.1 the floorplan's figures are:

.. list-table::
   :header-rows: 1

   * - term
     - um2
   * - standard cells, each flop at its scan flop's size
     - 4,156
   * - growth for the clock tree, hold buffers and repair, 10.8%
     - 449
   * - taps
     - 106
   * - four SRAMs of 16.72 x 84.0 um
     - 5,618
   * - total
     - 10,329

At 54% that is a core of 19,128 um2, which at 2:1 gives 724 rows of 0.27 um
and 1,812 sites of 0.054 um, a core of 97.848 x 195.48 um. With a margin of
1.08 um on each side the pipe die is 100.008 x 197.64 um (19,765.6 um2). The
growth was measured on the recovered flow's global route (runs/recovery, run
3): 4,606 um2 of cells against 4,156 um2 in synthesis with scan twins, 10.8%
more.

Release 1.0 sized the pipe with 18.5% of growth, measured on its routed cells
(4,935 um2 against 4,164 um2), most of it hold buffers for the -30 ps port
budgets: a core of 99.252 x 198.72 um and a die of 101.412 x 200.88 um
(20,371.6 um2), which the locked die-area goal keeps as a ceiling. The plan's
96 x 192 um assumed 4,300 um2 of cells after scan, the tree and repair.

The four SRAMs stand in two columns of two against the west edge. The outer
column is flipped (``u_sram0`` MY, ``u_sram2`` R180) and the inner column is
R0 and MX (``u_sram1``, ``u_sram3``), so the pins of the two columns face each
other across a 15 um channel and every ``rd_out`` group lies near the middle of
its column. The read capture and compare logic sits in that channel and in the
gap between the SRAM rows. The parser, key builder and output FIFOs fill the
band of about 44 um along the east edge.

Every bus pin is on the east edge, on M4 and M6, in the MAC's order from north
to south: the header group, the register bus, the events and the results, each
bus from bit 0. That is 633 pins at an average pitch of about 0.3 um. Clock,
reset and scan pins are on the north edge on M5, next to the spine.

The grid has M1 rails doubled by M2 rails, M5 straps, and M6 straps that are
also the block's supply pins. Extra M5 straps run over each SRAM to reach its
M4 supply pins. On M1 rails alone the drop along the rails between M5 straps
took the pipe's whole 0.5%, so the M2 rails were added (runs/pipe-routed). The
pipe routes signals on M2 to M6.

Top
---

The die is 276.048 x 423.36 um (116,867.7 um2; release 1.0's was 278.856 x
429.84 um): two pipes of 100.008 um plus a 60 um spine plus two edge gaps of
about 8 um across, and two pipes of 197.64 um plus the north-south channel
plus two edge gaps of about 8 um down. The router moves a pipe until its pins
lie on the top's tracks, whose common period on the pin layers is 0.192 um,
so the floorplan places the south pipes first and raises each north pipe by
the largest whole number of periods that keeps the channel within 12 um. The
channel is 11.832 um. West pipes are R0 and east pipes MY, so both
interfaces face the spine with their bits in the same order.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
     - spine stages in, out
   * - ``u_pipe0``
     - north-west
     - R0
     - 1, 2
   * - ``u_pipe1``
     - north-east
     - MY
     - 1, 2
   * - ``u_pipe2``
     - south-west
     - R0
     - 2, 1
   * - ``u_pipe3``
     - south-east
     - MY
     - 2, 1

The spine width follows from the header wires. The north half of the spine
carries four buses of 330 wires, about 1,320 vertical wires, on M3, M5 and M7.
The 1,320 header pins sit on the north edge in a row planned 59 um wide over
the spine's 60 um, so no header bus turns through a 12 um channel. A pin whose
track is taken moves to the next free one, which once ran the row 0.34 um past
the spine, so the floorplan stops if a header pin lies beyond the pipes'
inner edges. The spine also holds the spine
registers, the in-flight timestamp FIFOs and the merge at its south end, next
to the result, event and AXI pins on the south edge.

The top routes signals on M2 to M7. Its grid adds M7 straps over the whole
die, which drop to the pipes' M6 pins, and M8 and M9 straps above. The M7
pitch is fitted so that the straps cross each pipe at positions symmetric about
the pipe's centre, so the R0 and MY copies are fed at the same points. Power
enters at feed points on M9 on a 50 um grid for each rail, which the
integration notes state as the chip's obligation. The static drop is split as
0.5% in the pipe and 2.5% in the top. The pipe's own run takes its feed points
where the top's M7 straps cross its M6 pins, 333 for VDD and 370 for VSS.
``make power-sources`` writes both levels' points from the routed layouts into
``signoff/mfc_pipe.sources.toml`` and ``signoff/mfc_top.sources.toml``, which
the sign-off configurations include, and ``make signoff`` holds the committed
files to the layouts.

Clocking
--------

``clk`` enters at the north edge over the spine. The top's tree drives its own
flops and the four pipe clock pins, allowing for each pipe's insertion delay
from its timing view. ``clk_reg`` reaches only the AXI slave and the global
page, and both trees are balanced so that paths between ``clk`` and
``clk_reg`` see little skew. In the pipe, each SRAM's clock comes from its own
clock gate, which opens only on the edges on which that SRAM is accessed. The
tree builder would put the SRAM clock pins on a separate macro tree, so the
flow takes them off before the tree is built and hangs them on the register
tree after; the tree stage then moves each SRAM gate's clock input up the tree
until the SRAM is clocked ahead of the registers (see `Clock arrival`_). The
pipe's view stage also writes the mean clock arrival at the pipe's registers,
and the top's clock script puts delay cells ahead of each pipe clock pin to
meet it, trimming the last cell of each chain to the size that leaves the
smallest gap, within 5 ps at SS and FF in the recovered flow's run. At 1.0,
with the SRAMs clocked last, the view's insertion delay ran to an SRAM clock
pin and would have clocked the pipes about 118 ps early. ``clk_reg`` gets
delay cells at its root, so it reaches its registers within 5 ps of ``clk``.

Registers that load only on some edges sit behind clock gates of their own,
so that the part of each tree that clocks every edge stays small. In the
pipe page (``mfc_regs``) the settings open on a write, each counter on the
edge that counts, the captured request on a request and the read data on the
two edges after one; the pulses, the request flag, the acknowledge and the
AGING change flag run on every edge. Every gate is open throughout reset.

Test structure
--------------

Every flop is an ASAP7 scan flop, swapped in after the floorplan. Chains are
stitched by location after the first global placement, and ordered again by
clock leaf once the tree is built (see `Scan chains by clock branch`_): 8
chains a pipe of 684
to 686 flops, and 8 at the top (chains 32 to 39), of which chains 32 to 38
hold 1,260 to 1,262 ``clk`` flops each and chain 39 the 183 ``clk_reg`` flops
alone. The plan first put the top's chains at about 1,000 flops. The measured
design has 8,825 ``clk`` flops for seven chains, so the plan now gives about
1,260 each (see `Sizes and margins`_). Chains have an even
length, so each returns its input unchanged although the scan flop has only
an inverted output. Clock gates are ICGx1 behind the ``clock_gate`` wrapper with
their test enable on ``scan_en``. SRAMs are black boxes to scan.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - window W
     - 128 bytes
     - synthesized at 96, 128 and 160; 128 comes nearest 26,000 cells (runs/pipe-sizing)
   * - slot S
     - 4 cycles
     - W / 32
   * - header rate
     - 250 Mpps
     - one header a slot at 1 GHz, against 148.8 Mpps of minimum-size 100GbE
   * - pipe latency
     - 10 cycles
     - 5 to the hash register, read, capture, decision, write and FIFO output; limit 13
   * - top latency
     - 16 cycles
     - pipe 10, three spine stages, two merge stages, output register; limit 19
   * - output FIFOs
     - 8 entries a stream
     - a header is in the pipe for at most 12 cycles, three slots, so 8 entries keep full rate with room for short stalls
   * - in-flight timestamps
     - 6 a pipe and stream
     - a header takes about 16 cycles from the top's input to its lane, four slots; 5 entries fall to 4.25 cycles a header
   * - key and hash registers
     - 70 ps setup slack at SS
     - kept for one more XOR level in the flow-label change
   * - top's own cells
     - about 19,000 (first estimate 16,000)
     - 9,008 registers (header spine 4,026, merges 1,930, in-flight timestamp FIFOs 1,860, result and event spines 918, register slave and bridge 265, resets and clears 9) and about 1.1 gates a register for the FIFO read muxes, the merge compares and the spine's load enables; 18,859 logic cells synthesized at 1.0, 18,956 with the recovered flow's constraints
   * - top's ``clk`` chains 32 to 38
     - about 1,260 flops each (first estimate 1,000)
     - 8,825 ``clk`` flops over seven chains; ``clk_reg``'s 183 flops have chain 39 alone

Hold, scan-enable and power recovery
------------------------------------

Release 1.0's routed design held 157,708 placed cells against the plan's
120,000, and the cell accounting (runs/cell-accounting) named the causes:
hold buffers on the pipe's input ports for the -30 ps minimum budgets and a
late gated branch, hold buffers into the SRAMs, which were clocked through
their own gates after the launching registers, hold buffers on chains
ordered by location across clock branches, and a scan enable tree built for
1 GHz. This plan removes each at its cause. Every step is judged at placement
and global route, and the run records name the runs.

Pipe minimum port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~

The flat timing session (``make flat_timing``) now also states, for every
pipe pin in each of the four copies, the minimum delay that the top leaves
outside it, as the pipe's own constraints would state it
(``port_minimum.txt`` of each run). Each copy's registers give its mean clock
arrival M. An input's data reach the first cell inside the copy at the
earliest at a, so the top launches a - M after the mean. For an output whose
data leave the copy's last cell at the earliest at a, on a worst hold path
of slack S, the minimum output delay that gives the pipe's own run the same
slack is M + u + S - a, with u the 8 ps hold uncertainty.

Each group's budget is the least of these over its pins and the four copies
at FF, less 10 ps kept for later changes of the top, rounded down to a
multiple of 5 ps. The measured figures and the budgets are in the
integration notes' table of pipe budgets, which ``make pipe-budgets`` writes. The pipe's own run then checks hold at SS and FF against
these budgets, and the flat timing proves them in the four copies at SS and
FF (``check.txt``), so a top that later leaves less than a budget fails
there. ``rst_n`` keeps -30 ps: the top registers it once before every pipe
and the path costs no buffer. The budgets are the pipe's, so the
``[[timing.port]]`` entries of its sign-off configuration carry them too.

Clock arrival
~~~~~~~~~~~~~

The clock tree is built as before; its stage then plans the arrival at three
kinds of sink, in the flow's own procedure ``plan_clock_gates``:

* Registers behind a clock gate: at the mean arrival of all registers at
  SS and FF. A gate whose registers come later at some corner has its clock
  pin moved one tree level nearer the root at a time, for as long as that
  narrows the largest gap over the corners. Among them are the pipe's port
  registers behind the window's input gate and the top's first spine
  registers.
* SRAM clock pins: 40 ps ahead of the registers' mean
  (``sram_clock_lead``), by the same moves of each SRAM's gate. The macro
  asks 50 ps of hold from registers clocked at the mean, whose clock to
  output is about 20 ps at FF, and hold uncertainty adds 8 ps; an SRAM
  clocked at the mean would need nearly every input buffered, and one clocked
  40 ps early needs none on a direct path. Setup into the SRAMs had more
  than 470 ps at FF and needs 40 ps of it. The read path from each SRAM to
  the signature compare gains the same 40 ps, plus the 43 ps by which the
  SRAMs were late at 1.0.
* The pipes' clock pins at the top: delay cells, as before, until each pipe's
  registers meet the top's mean; the last cell of each chain is then trimmed
  among buffer sizes and Vts (``clock_delay_trims``) to the smallest gap at
  SS and FF.

Moves are whole tree levels, so an SRAM gate ends as near its aim as a level
allows. The tree stage's log lists every gate with its gap before and after.

With the spare groups in (release 1.2), the tree came out with one level
fewer at the top, and the four SRAM gates, joined directly to trunk nets three
and four levels up, hung their wires to the pipe's corners on the trunk: the
registers' mean arrival rose from about 220 ps after the tree to 298 ps at
SS, and the flow-label ECO's key-to-hash paths, which take the derate on the
whole unshared clock path, missed setup by 45 ps (runs/spares). A gate moved
up the tree now hangs on a buffer of its own (``clock_gate_buffer``), placed
halfway between the driver of the net that it joins and the gate, and every
level up to the root buffer's output is tried, the one nearest the aim kept.
The clock port's own net stays the root buffer's alone: a gate's buffer hung
there puts its wire on the port and makes every register later, which the
gate's own gap, judged against aims taken before the move, does not show (an
SRAM gate of the pipe laid out with the 3T + P(H) rule went there, and the
mean arrival at SS rose by 38 ps in the final layout). The mean then
stayed at 222 ps, and the SRAM gates ended 24 to 34 ps behind their aim at SS
(39 to 46 at FF), the buffer's stage costing what a level gains: the SRAMs are
clocked about 10 ps ahead of the registers' mean at SS instead of 40, and
hold repair buffers the rest in front of them.

Scan chains by clock branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Chains are still stitched by location after the first global placement, which
sets each chain's flops and length (``scan_chains_placed.txt``). Once the
tree is built, each chain is ordered again: the flops on one leaf net of the
tree come one after another, runs in the order in which the chain by location
met them, and each run in that order. A scan input is then mostly fed from a
flop of its own leaf, without the skew between branches. The chain's flops,
length and end cell do not change; ``scan_chains.txt`` lists the final order,
which the gate-level shift simulation and the ECO read.

Scan enable
~~~~~~~~~~~

``scan_en`` switches only between shift and capture, under the 5 ns shift
clock, and is held low in func. At 1.0 the sign-off modes held it constant in
both (0 in func, 1 in shift), so its network was timed in no mode, while the
layout built it for the 1 GHz core clock. Now:

* The sign-off mode ``shift`` leaves ``scan_en`` free, so each scan flop is
  timed from its scan input and from its D input, and ``scan_en`` as it
  switches, all at 5 ns, with the shift budget outside (3 ns at the pipe,
  2 ns at the top).
* The layout reads each level's constraints in a mode of their own,
  ``layout``: func's clocks with ``scan_en`` free and its shift budget, and a
  multicycle path of five core clock periods for its setup (two register
  clock periods, 4 ns, into ``clk_reg``'s registers), with the hold check
  left on the launching edge. The exception's reason stands beside it in the
  constraints. Its proof is the sign-off's shift mode, which times every
  ``scan_en`` path in one 5 ns cycle with the same budget; sign-off's modes do
  not contain the exception.

Hold repair
~~~~~~~~~~~

Three causes of hold buffers showed only in the runs (runs/recovery), and
their fixes joined the plan:

* The router's hold repair padded ends that already met its margin: at the
  top's global route it inserted 1,401 buffers for 52 failing ends. It now
  repairs only the ends that miss the margin (an option of the router, which
  ``tools/`` passes to the stages).
* The platform bars the hold delay cells (HB1xp67 to HB4xp67) with its
  smallest sizes. Hold repair alone may now use them: at FF an HB4xp67 gives
  about 36 ps where a BUFx2 gives about 15, so a port path short of 30 ps takes
  one cell instead of two or three.
* Without padding, detailed routing and the flat session's reference left too
  little: the pipe's hold fell from +5.2 ps on global routes to -3.4 ps routed,
  and the flat timing read the top's header inputs 10 ps worse at SS than the
  top's own run, whose mean clock arrival does not count the pipes'
  registers. Global route therefore repairs hold to 12 ps in the pipe and
  10 ps at the top, and the top's layout mode repairs its core-clock inputs
  from 10 ps before the mean; sign-off's modes keep the minimum delays of 0.

Port registers clocked ahead of the mean were tried (15 ps in the pipe, 20 ps
for the top's first spine stage) and taken out: they moved the hold buffers
onto the paths that those registers launch (run 4). The mechanism stays in
the tree stage with empty lists (``clock_gate_leads``).

Outlines
~~~~~~~~

The floorplan sizes the pipe's core from its synthesized cells with scan
twins, the measured growth to the routed cells, taps and SRAMs, at 54% and
2:1. Once the changes above hold at global route, the growth is measured
again on that run and the outline follows; the top's die follows from the
pipe's with channels of at most 12 um. The pin order on the spine-facing edge
is unchanged. Both outlines are recorded in the specification and set the
die-area goals of both sign-off configurations.

Spare cells and the metal-only ECO
----------------------------------

Release 1.0 and 1.1 hold no spare cell: the flow-label ECO was allowed every
layer. This section plans spare cells in both levels, so that a later change
can be made on the metal and via layers alone, and the metal-only ECO that
proves the flow once: 0x9100 taken as a VLAN tag (specification, VLAN tag
0x9100), on the flow-label ECO'd pipe.

Spare groups
~~~~~~~~~~~~

Spares come in groups, one group at each point of a regular lattice over the
standard-cell area. A group is a single row of eleven cells, all LVT, the
flavour between the slow RVT and the leaky SLVT, since a late fix most often
sits on a path that must still meet 1 ns, and no metal-only change can swap a
flavour later:

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
     - what a late change uses it for
   * - ``INVx2``
     - 2
     - inversions, and with ``AO22x1`` a 2:1 multiplexer
   * - ``BUFx2``
     - 1
     - splitting a load, a little delay
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - a new term into an enable or a compare
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - an and-or or or-and term in one stage
   * - ``AO22x1``
     - 1
     - a select (ASAP7 has no multiplexer cell)
   * - ``XOR2x1``
     - 1
     - a parity or hash bit; the flow-label ECO's added cells were 75% XOR
   * - ``SDFHx1``
     - 1
     - a new register bit
   * - ``TIELOx1``
     - 1
     - the group's tie cell: every input of the ten spares is on its net

The mix follows the flow-label ECO's added cells (3,294: XOR2 and XNOR2 2,482,
AO32 and OA332 625, inverters 61, scan flops 42, AND, OR and NOR gates 64,
buffers 14), thinned to the kinds from which any small function can be built
in one or two stages. A group is 4.86 um wide. Every input is tied low by the
group's tie cell, so each spare's output rests at a known level; outputs stay
open. The spare flop's clock, data, scan input and scan enable are tied low
too: it is in no scan chain and on no clock net, so the tree builder and the
chain stitching leave it alone, and a change that uses it connects its clock
to the nearest leaf of the clock tree, as the flow-label ECO did for its new
registers. Names start with ``spare_`` (``spare_G_KIND_N`` and ``spare_G_tie``,
G the group's number), which the flow, the checks and the ECO scripts read.

.. list-table::
   :header-rows: 1

   * - level
     - lattice (die coordinates)
     - groups
     - spares
     - share of logic cells
     - bound
   * - pipe
     - x = 9.3 + 16 i um, y = 13.5 + 24.3 j um, over the whole core
     - 36: 24 in the east band, 8 in the SRAM channel, 4 in the gap between the SRAM rows
     - 360
     - 1.5% of 23,914
     - 28 um
   * - top
     - x = 123.5 and 152.5 um, y = 17.0 + 32.4 j um, over the spine
     - 26
     - 260
     - 1.4% of 18,956
     - 45 um

A lattice point takes a group where the group's row of free sites lies in the
core, off the macros and their halos, and off taps; the flow looks for that
stretch of sites in the row of the point and in the rows next to it, and a
point with none within two rows stays empty. In the pipe the points of the
two SRAM columns fall inside the SRAMs but for the gap between the SRAM rows.
The bound is the largest Manhattan distance from any logic cell's centre to
the centre of the nearest spare of each kind: half the pitch in x and in y,
half a group and a little for the row search: 23 um in the pipe, and 33 um
inside the top's spine, where the scan port cells north of the pipes at the
spine's corners reach 44 um (design review DR-32). It covers the pipe's
parser, key and hash logic in the east band, the read capture in the
channel, and the top's spine from its header pins to the merge.

The groups are placed before global placement, FIXED, so the placer spreads
the logic around them, and every stage after keeps them: repair and hold
buffering, the tree, legalization and fill move no FIXED cell, and the gates
and tie cells carry ``dont_touch`` (the flop does not, since the tree builder
stops on a ``dont_touch`` flop). Four steps that take every flop or every
unloaded buffer leave the spares alone by name (DR-34): the chain stitching,
the tree stage's sweep of buffers without a load, the flow-label ECO's choice
of a scan enable for its new flops, and its release of ``dont_touch`` after
repair. The flow-label ECO removes only cells that drove something before
it, so it keeps the spares too. Spares are matched as ``spare_`` and a group
number at the start of an instance name, since the top has functional flops
whose names end in ``spare_valid`` (DR-37).

This changes the frozen layouts of both levels: release 1.2 takes the spares
as its baseline, signs every level off again with them, and re-applies the
flow-label ECO with the same scripts on the new frozen pipe, its generated
lists made again by their generators. Releases 1.0 and 1.1 stay buildable
from their commits (DR-28). The outlines stay as release 1.1's:
the floorplan sizes the core from the synthesized cells, and the 36 groups of
the pipe take 47 um2, 0.25 points of utilization (54% +- 1).

How the checks treat them:

* the floorplan check (CI, on the placed and on the chained layout) holds
  each level's groups to this plan: the count of each kind, every group FIXED
  and on its own lattice point (within half its width in x and within the rows
  that the flow searches in y), every spare input on its
  group's tie net, every output open, no spare flop in a scan chain, and the
  bound from every logic cell;
* ``make cell_count`` counts spares and their tie cells as kinds of their own,
  beside the logic, and still reconciles with the sign-off reports, which
  count them among the placed and logic cells;
* equivalence: a spare drives nothing, so no compared point depends on it,
  and the placed and routed netlists are proved against the RTL as before;
* leakage at SS (``make leakage``) is reported with the spares, beside
  release 1.1's 3.074 mW.

The metal-only ECO
~~~~~~~~~~~~~~~~~~

The change: 0x9100 is a VLAN tag at both tag positions, one more term in the
outer parser's tag compare, applied as ``eco/vlan_9100.patch`` after the
flow-label patch to a copy of the sources. It is release 1.2's alone: the
frozen and flow-label designs keep 0x9100 as a non-tag, as their
specification and benches say (DR-29). It starts from the flow-label ECO'd
pipe's final layout and may change only wires and vias:

* every cell of the start layout keeps its master, place and orientation,
  fill and taps included (the base layers);
* the new function is built from free spares and from start cells that the
  change leaves dead. The mapping is found by query: the start layout's
  netlist and the synthesized, doubly patched netlist are simulated on the
  same values, with the special ethertypes (0x8100, 0x88A8, 0x9100, 0x8847,
  0x8848 and each of their one-bit neighbours) put into every ethertype
  position, since random bytes almost never hit a 16-bit compare. The input
  register and the window slot draw their values each on its own: with one
  draw for both, a fix that read the slot's bits where the input register's
  were selected matched every pattern and failed the equivalence check.
  Registers whose next state differs are changed. A cut of their patched cones at nets equal to start
  nets, as in the flow-label ECO, left 105 synthesized cells to build, far
  more than the spares near the parser (DR-31), so the search looks instead
  for the fewest fixes of the form AND or OR of a start net n with another
  start net m or its complement, put in place of n at those of its loads that
  reach the changed registers alone. Each fix must keep every pattern that
  already matches; fixes are taken one at a time, the one that mends the most
  patterns first, on 20,480 patterns, and the result must hold on a fresh
  draw of as many. Each fix is built in the form of fewer spares: an AND as
  a NAND and an inverter, as one AO22 whose second pair stays on the tie-low
  net, or, by De Morgan, as a NOR of the complements; an OR as a NOR and an
  inverter or as a NAND of the complements. A complement that a start net
  carries on every pattern is read from that net, and one that none carries
  takes one more inverter; so an OR of n with the complement of m is a NAND
  of m and an inverted n, two spares where the first form takes three. On a
  tie the complements' form comes first, then the AO22. Each fewer spare is
  one gate and one net less that switch on the workload, and the AO22 puts
  one stage less on its inputs' paths than the NAND and inverter (the path
  into ``header_mpls`` through the AND fix met setup in sign-off so, and
  missed it by 9.2 ps with the two spares). A fix reads m from the start net nearest its
  loads among those that carry m's value on every pattern under the same
  structure rules. The spares of a fix come from the one group (all inputs
  on the tie net, output open) that adds the least wire: the sum, over the
  places the fix joins (the pins of n that keep it, the pins of m, and each
  load it takes), of the distance from the gate to the nearest of them. The
  stage reports the spares used and that wire. The field bytes come from
  the input register or the window slot, one at a time, so a fix between
  bits of one of them is made between the same bits of the other too, and
  the search takes no fix whose twin cannot be made. Where the twin's m has
  wires on a held layer, the twin reads the buffer or inverter that the
  start layout already has on that net (as the complement, behind an
  inverter). On the ECO'd pipe the search finds three fixes: two on the
  window slot's ethertype bits and the twin of one on the input register's,
  built from six spares of two groups;
* changed wires lie on M2 to M4 and the vias V1 to V3, with the pads of
  the V1 vias on M1 (DR-30). M5, M6, V4 and V5, where the clock trunks, the
  straps and the long wires are, stay as they are. The search draws only on
  nets whose start wires lie on M1 to M4, so that a changed net routed again
  on M2 to M4 loses no shape above. The changed nets are routed with every
  other net held, and the frozen check's ``layers`` names the held layers,
  M5, M6, V4 and V5, since it lists what must stay unchanged;
* start cells left dead keep their input wires and get no load: their outputs
  stay open, and the ECO's report lists them;
* goals: cells added 0, removed 0, moved 0, resized 0, nets rerouted at most
  200. The nets rerouted are those with a changed pin: the inputs and outputs
  of the spares used, the tie nets that lose them, and the nets that lose a
  load to a new gate;
* a change that uses a spare flop lists it under ``[frozen] except`` with its
  reason, since an added sink changes the clock tree, and connects its clock
  to a leaf routed on M4 and below (DR-35); the 0x9100 change uses none;
* the new gates are small and LVT, and their loads are few. Setup at SS and
  hold at FF are timed on the routed result in the pipe's own run and flat in
  all four places; a path short of either takes a nearer spare, a buffer spare
  to split a load, or a dead start cell of greater drive, in the next run.
  The tag decode feeds the header registers only; the walker's slot selection
  reads those registers one cycle later.

The path from ``u_front.u_window.input_valid`` to
``u_front.u_outer.header_mpls`` through the AND fix meets setup at SS in the
metal-ECO'd pipe's own sign-off (+3.1 ps) and misses it by 24.6 ps in the
router's final timing. The pipe's timing views are written from the router's
extraction, so the SS view gives a minimum period of 1,024.6 ps: the
min_period check of ``mfc_top_metal`` and the flat setup of the metal-ECO'd
pipes at SS are misses in the pending list, with that figure. The fix reads
m through the inverter ``_35940_``, since the net before it has wires on M5;
its AO22 is the spare nearest to its driver and loads; and the free spare
buffers nearest to the path's cells stand 10 to 30 um from them, so that
moving the path's off-path loads behind them adds more wire than it takes
load off (-44.6 ps).

Its sign-off configuration ``mfc_pipe_metal`` includes the same locked limits
file, with [frozen] starting at the ECO'd pipe's final layout and keeping
base_layers, pins, pin_order, outline and clock_tree, and the held layers
above. ``mfc_top_metal`` is the top with those pipes, in the same form as
``mfc_top_eco``: if the command's frozen check stops on it as on
``mfc_top_eco``, its rows go into the pending list with ``make eco_top_kept``
for that level standing in (DR-36).
