Cell accounting: both levels by kind
====================================

The frozen design's routed layouts were counted by kind with ``make
cell_count``, which writes ``build/cell_count/cells.txt`` and ``cells.json``.
The layouts are the routed databases of the end-to-end sign-off run recorded
at commit 62d1b32, built from that commit's flow files (final DEFs with
SHA-256 b1d1a681 for the pipe and 290b477e for the top). The count reads each
level's final DEF and its synthesized netlist, and takes the kind of every
instance from its name.

An instance that keeps its synthesized name keeps its synthesized kind, and a
flop keeps its name when the scan stage swaps it for its scan twin. The layout
stages name the cells that they add, and these names give the other kinds.
Taps, decaps and fillers are told by their LEF class. An instance of any other
name, a hold or port buffer whose cell is no buffer, a synthesized gate that
became a flop, or a port buffer that reaches no port stops the count with an
error. ``make cell_count_selftest`` builds ten bad inputs and each one fails
as expected, among them a buffer added under a name of no known kind.

.. list-table::
   :header-rows: 1

   * - instance names
     - kind
     - added by
   * - ``clkbuf_*``
     - clock tree buffers
     - the tree builder
   * - ``*_delay<n>``
     - clock delay cells
     - the top's clock script, ahead of each pipe clock pin and at the root of ``clk_reg``
   * - ``hold<n>``
     - hold buffers
     - hold repair in the repair and global route stages
   * - ``rebuffer<n>``, ``load_slew<n>``, ``max_length<n>``
     - repair buffers
     - timing-driven global placement, setup repair, and design repair in the chains stage (``max_length<n>``, wire-length repair, appeared at the top with the recovered flow of runs/recovery; release 1.0's layouts have none)
   * - ``input<n>``, ``output<n>``, ``scan_in_buffer_<n>``, ``scan_out_buffer_<n>``
     - port buffers
     - port buffering and chain stitching in the chains stage
   * - ``remap<n>``
     - logic rebuilt by setup repair
     - setup repair in the repair stage

Cells by kind
-------------

The last two columns count four pipes and the top.

.. list-table::
   :header-rows: 1

   * - kind
     - pipe, synthesized
     - pipe, placed
     - top, synthesized
     - top, placed
     - all levels, synthesized
     - all levels, placed
   * - synthesized logic
     - 18,447
     - 18,014
     - 9,765
     - 9,765
     - 83,553
     - 81,821
   * - logic rebuilt by setup repair
     - 0
     - 599
     - 0
     - 0
     - 0
     - 2,396
   * - scan flops
     - 0
     - 5,475
     - 0
     - 9,008
     - 0
     - 30,908
   * - plain flops
     - 5,475
     - 0
     - 9,008
     - 0
     - 30,908
     - 0
   * - clock gates
     - 35
     - 35
     - 86
     - 86
     - 226
     - 226
   * - tie cells
     - 34
     - 27
     - 29
     - 21
     - 165
     - 129
   * - clock tree buffers
     - 0
     - 434
     - 0
     - 675
     - 0
     - 2,411
   * - clock delay cells
     - 0
     - 0
     - 0
     - 15
     - 0
     - 15
   * - hold buffers
     - 0
     - 3,764
     - 0
     - 4,387
     - 0
     - 19,443
   * - repair buffers
     - 0
     - 2,966
     - 0
     - 5,025
     - 0
     - 16,889
   * - port buffers
     - 0
     - 616
     - 0
     - 1,006
     - 0
     - 3,470
   * - **total, sign-off's placed cells**
     - **23,991**
     - **31,930**
     - **18,888**
     - **29,988**
     - **114,852**
     - **157,708**
   * - tap cells, not in the total
     - 0
     - 3,523
     - 0
     - 11,163
     - 0
     - 25,255
   * - decap cells, not in the total
     - 0
     - 33,133
     - 0
     - 99,739
     - 0
     - 232,271
   * - filler cells, not in the total
     - 0
     - 14,974
     - 0
     - 24,631
     - 0
     - 84,527
   * - SRAM macros, not in the total
     - 4
     - 4
     - 0
     - 0
     - 16
     - 16

The top also places the four pipe blocks, which are counted in their own
columns.

Reconciliation with sign-off
----------------------------

The sign-off command's placed cells are the instances of LEF class CORE and
its tie cells, so taps, decaps, fillers and macros are left out. The pipe's
83,564 components are its 31,930 placed cells, 3,523 taps, 48,107 decaps and
fillers and 4 SRAMs. The top's 165,525 are its 29,988 placed cells, 11,163
taps, 124,370 decaps and fillers and the 4 pipes. The sign-off command's
logic cells are the synthesized cells without buffers and ties. The netlists
have no buffers, so they come to 23,991 less 34 ties (23,957) for the pipe,
18,888 less 29 ties (18,859) for the top, and 114,687 over all levels. The
count holds each of these figures to the sign-off report of its level, and
it first checks that the report was made from the same DEF and netlist, by
their SHA-256. Both levels match::

   mfc_pipe sign-off: 31,930 placed cells, 23,957 logic cells (synthesized cells without ties, 23,957)
   mfc_top sign-off: 29,988 placed cells, 18,859 logic cells (synthesized cells without ties, 18,859)
   CELL COUNT PASS: placed and logic cells match sign-off at both levels

Against the plan
----------------

The plan sizes the subsystem at about 120,000 cells, about 26,000 a pipe and
16,000 for the top. Synthesis stays within it at 114,852 cells. Placed, the
subsystem holds 157,708 cells, 31% over the plan, and 182,963 with taps.
Layout added 42,856 cells. Hold buffers are 45% of them and repair buffers
39%. Port buffers, the clock trees and the logic that setup repair rebuilt
make up the rest.

Hold buffers
------------

The count follows each hold buffer's nets back to the registers, ports or
macros that start its paths and forward to those that end them. A buffer on
several kinds of path goes to the first row that applies.

.. list-table::
   :header-rows: 1

   * - hold buffers
     - pipe
     - top
   * - from input ports
     - 1,684
     - 2,447
   * - to output ports
     - 114
     - 0
   * - into SRAMs or pipe blocks
     - 1,347
     - 0
   * - on scan chains, register to scan input
     - 542
     - 1,870
   * - register to register
     - 77
     - 70
   * - total
     - 3,764
     - 4,387

The pipe has 3,764 hold buffers, 3,007 from the repair stage and 757 from the
global route stage. Fewer than half of them (1,798) lie on port paths, most on
the header bus. The paths were sampled in a timing session on the routed pipe
at FF, whose worst hold slack (+7.1 ps on a scan input) equals the flow's
final report. On the path from ``hdr_data[17]`` to its window register the
data may arrive 30 ps before the mean clock arrival, by the -30 ps minimum
input delay. The capturing register sits behind the window's input clock
gate and is clocked 24 ps after that mean. With 8 ps of uncertainty and 7 ps
of hold time the path must last 68 ps, so the -30 ps accounts for less than
half of it. The port buffer gives 17 ps and five hold buffers give 79 ps,
which leaves 29 ps of slack.

The next largest group, 1,347, drives the SRAM inputs. The macro's view asks
50 ps of hold time, and each SRAM is clocked through its own clock gate, 43 ps
after the register that launches the sampled path into ``u_sram0``. Timed on
the tree stage's DEF with estimated wires, before any hold repair, 279 of the
556 SRAM inputs were short of the repair's 5 ps margin, by up to 26 ps. On the
routed layout every SRAM input keeps 20.8 ps or more.

The 542 on scan chains follow from the chains being ordered by location,
since a scan input is reached straight from the last flop's output across
the skew between clock branches (the worst hold path at FF has 20 ps of it).

The top has no negative minimum delays, yet 2,447 of its hold buffers lie on
paths from its inputs, most of them on the header buses. The first spine
registers sit behind clock gates, and on the sampled path from
``hdr0_data[5]`` the capturing register is clocked 36 ps after the mean
arrival that the budgets count from. Its chains of about 1,260 flops take
1,870 more.

Repair buffers and the rest
---------------------------

Timing-driven global placement added most of the repair buffers (2,097 in the
pipe and 6,352 at the top, counted on the stage DEFs). In the pipe the later
repairs added 1,179 more and took out 312. At the top setup repair took out
1,394 and added 44. Tracing the nets from ``scan_en`` shows that 1,047 of the
pipe's rebuffer cells, mostly SLVT, make up the scan enable tree to its 5,475
scan flops and 35 clock gates. The flow times ``scan_en`` as a functional
input within the pipe's port budget. At the top the rebuffer cells sit mainly
between the header pins and the spine registers (1,304) and on the nets into
the pipes (914) and to the output ports (503).

In the pipe every switching port has one port buffer, and each scan chain has
a buffer at either end, or an inverter where the chain is odd. At the top,
port buffering added 709 input buffers. Another 673 inputs, nearly all header
bits, kept as their first cell the rebuffer cell that global placement had
already put there, and these are counted as repair buffers. In the pipe,
global placement took out 37 synthesized inverters and setup repair rebuilt
396 synthesized gates as 599 new cells. The chains stage
removed the 8 ties on each level's scan outputs, and design repair added one
tie in the pipe.

Notes
-----

The hold buffers on the pipe's port paths sit partly between the port and
its port buffer. In the pipe, 14 input ports reach their buffer through two or
three hold buffers, and at 112 output ports one or two hold buffers sit
between the port buffer and the pin. At the top, 363 input ports reach their buffer through
one to four. Setup repair
removed the top's ``scan_in_buffer_39``, so ``scan_in[39]`` now drives a
repair buffer.

In the same timing session the repaired pipe carries more hold slack than the
5 ps margin of the repair. At FF the 2,000 worst endpoints from input ports
keep 12 to 35 ps, the output ports 32 ps and more, and the 556 SRAM inputs
20.8 to 183 ps (56 ps at the median, and over 100 ps at SS). Taking buffers out
is not part of this run.

Not checked: the path split is by connectivity, not by the timing of each
path, and the sampled paths and slacks come from a session outside the
flow's make targets.
