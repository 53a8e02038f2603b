Integration notes
=================

Sevillanas-MFC is one ``mfc_top`` placed once in the capture chip, with its
header buses facing the MAC on the north edge and its result, event and
AXI4-Lite ports facing DMA on the south edge. This page lists what the chip
must provide and what it can rely on. Ports, formats and registers are in the
interface page.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - source
   * - ``clk``
     - 1.0 ns
     - 5.0 ns
     - the chip's core clock
   * - ``clk_reg``
     - 2.0 ns
     - 5.0 ns or 10.0 ns
     - ``clk`` divided by two in the chip

The chip makes ``clk_reg`` from ``clk`` itself, with a divide-by-two flop or a
clock gate that passes every other pulse, and balances it so that each rising
edge of ``clk_reg`` reaches its port together with a rising edge of ``clk`` at
the ``clk`` port. Which of the two ``clk`` edges it pairs with does not
matter. The design uses only the rising edges of ``clk_reg`` and gates none of
its flops, so the quarter duty cycle that a clock gate gives is as good as a
half. The two clocks are timed as synchronous. Every path between them is
timed to the next edge of the capturing clock, and there are no synchronizers.
With the delivered layouts the worst of these paths leave 27.5 ps of hold
slack at FF for a ``clk_reg`` edge that arrives early and 21.6 ps for one that
arrives late, beyond the 8 ps hold uncertainty, and more than 280 ps of setup
slack at SS. That is the skew that the chip may leave between the two ports
(``clocks.txt`` of each ``make flat_timing`` run).

In scan shift ``clk`` runs at 200 MHz, and ``clk_reg`` may run at that rate
or at half of it, with its rising edges on ``clk``'s. The shift constraints
time it at 5.0 ns, which covers both, and the gate-level shift simulation runs
it at half the rate. ``scan_en`` switches between shift and capture under the
shift clock, and the shift constraints time it as it switches: from the
tester's port with 2.0 ns outside, at 5.0 ns. It must stay low in func.

Resets
------

Both resets are synchronous and active low. The top registers ``rst_n`` once
before any logic uses it, so the core enters and leaves reset one cycle after
the port. Either reset may be asserted alone, and the chip may assert both
together.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps working
     - while it is low
     - after it rises
   * - ``rst_n``
     - the pipes, their pages (configuration and counters) and their caches, the spine, the in-flight timestamps, the merge and the bridge's ``clk`` half. Headers in flight are dropped without a result.
     - the AXI slave and the global page, where a pipe-page access answers SLVERR
     - ``hdr*_ready``, ``res_valid`` and ``evt_valid`` are low
     - each pipe clears its cache for 256 cycles with ``hdr*_ready`` low and ``STATUS`` reading 1
   * - ``rst_reg_n``
     - the AXI slave and the global page
     - the pipes, which keep classifying with their own configuration
     - the AXI ready outputs are low and no response is given
     - the ready outputs rise once the bridge's ``clk`` half has finished any pipe access that it was running

The four-state gate-level run holds both resets low together for 16 ``clk``
cycles from unknown flops and SRAMs, so the chip holds them at least that long
at power-on. It may release them in either order. When ``rst_n`` rises first,
the pipes classify with their reset configuration (enabled, a pseudowire range
that no label matches, aging off) until software writes their pages, so the
MAC is best held off until then. When ``rst_reg_n`` rises first, the global
page works and the pipe pages answer SLVERR until ``rst_n`` rises. The benches
assert each reset alone in mid-traffic and access the registers in the first
cycle after it ends. What an access sees when a reset meets it is listed in
the interface page.

Port budgets
------------

Budgets count from the mean clock arrival at the registers behind the port.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the subsystem
   * - ``hdr*``
     - 450 ps, input and output
   * - ``res*``, ``evt*``
     - 500 ps
   * - ``axi*``
     - 800 ps of the 2 ns ``clk_reg`` period
   * - ``scan*``
     - 400 ps in func, 2.0 ns in shift
   * - ``rst_n``
     - 500 ps
   * - ``rst_reg_n``
     - 1.0 ns

Minimum delays are 0. Every input is expected to be driven like a BUFx4 and
every output to drive about 5 fF.

Inside the subsystem every pipe port has 60% of the period outside the pipe
(600 ps in func, 3 ns in shift). Both sides of the boundary are flops. Each
port group's minimum delay was set, when the pipe was frozen, to the least
that the top then left outside any of its pins in the four placed copies at
FF, less 10 ps kept for later changes of the top (``rst_n`` keeps -30 ps), and
the top's layout must leave at least that much: 10 ps on the header inputs,
5 ps on ``hdr_ready``, 20 ps and 5 ps on the register bus, 35 ps on
``evt_ready`` and 25 ps on ``res_ready``, -15 ps on the event and result
outputs, -15 ps on the scan inputs and -5 ps on the scan outputs. The pipe's
own sign-off holds the pipe to these budgets. The table below shows how they
fare in the four placed copies. It gives, for each port group and mode, the
worst setup slack at SS and the worst hold slack at FF of any path through
the group's pins in the flat timing of the top with its four pipe copies and
both levels' parasitics, and the least minimum delay that the top leaves at
any of the group's pins at FF. A group is the pins of one direction whose
names share a prefix, and ``clk`` and ``rst_n`` belong to none. Shift setup
figures include the 5 ns period. ``make flat_timing`` generates the table
(``scripts/pipe_budgets.py``), fails if a group lacks a path, a figure is
negative or the top leaves less than a group's minimum budget, and ``make
pipe-budgets`` copies it here. The figures below are from the delivered
layouts (runs/page-gates).

.. include:: pipe_budgets.inc

Header buses
------------

Each port's header bus follows the valid/ready rule, so a start beat keeps its
``hdr_ts`` while it waits for ``hdr_ready``. The MAC must keep the timestamp
rule of the specification's section "Header framing". On each port the
timestamps never decrease from one header to the next, and each grows by at
most the number of ``clk`` cycles between the first offers of the two start
beats. A nanosecond count read when the start beat is first offered keeps it.
A stamp taken on arrival keeps it only while the time from arrival to the
first offer never shrinks from one header to the next.
A port whose MAC stops in the middle of a header holds back the later results
and events of the other ports until it resumes, since the merge cannot know
that header's place in the order until it ends.

Power
-----

The static IR limit of 3% is shared out between the levels, since their drops
add. The pipe has 0.5% and the top 2.5%. Each level's sign-off run puts
ideal supplies at its feed points, which ``make power-sources`` writes from
the routed layouts into the sign-off configurations.

.. list-table::
   :header-rows: 1

   * - level
     - feed points
     - VDD, VSS
     - limit
     - drop, worst rail
   * - top
     - the chip's M9 bumps: VDD at x = 25 + 50i and y = 25 + 50j um from the die's corner, VSS 25 um further in x and y, each on the nearest M9 strap of its rail
     - 48, 40
     - 2.5%
     - 1.482% (VDD)
   * - pipe
     - where the top's M7 straps cross the pipe's M6 pins, at the same points in all four copies
     - 333, 370
     - 0.5%
     - 0.451% (VDD)

The chip must feed each rail at least at the bump points above. The drop in
the chip's own grid above M9 is outside these figures. Sign-off takes the drop
at the power of the benches' workload at TT, 19.3 mW a pipe and 94.22 mW for
the subsystem, with 2 mW added to each SRAM, and the top counts each pipe at
its own run's power. Together the two drops come to 1.934% of the 3%.

Scan
----

Every flop is a scan flop. ASAP7's scan flop has only an inverted output, so
a chain of odd length ends on an inverter and every chain returns its input
unchanged. ``scan_en`` is also the test enable of every clock
gate, and the SRAMs are black boxes to scan. The lengths below come from the
chain reports of the layouts (``reports/scan_chains.txt`` of each level's
build), and the gate-level shift simulation (``make gatesim``) shifts every
chain at its length.

.. list-table::
   :header-rows: 1

   * - chains
     - where
     - clock
     - flops
   * - ``8p`` to ``8p+6``
     - pipe ``p``, whose ``scan_in[k]`` the top feeds from its ``scan_in[8p+k]`` without a flop
     - ``clk``
     - 686, then 684 each
   * - ``8p+7``
     - pipe ``p``
     - ``clk``
     - 685, ending on an inverter
   * - 32 to 37
     - top
     - ``clk``
     - 1,410 each
   * - 38
     - top
     - ``clk``
     - 1,409, ending on an inverter
   * - 39
     - top
     - ``clk_reg``
     - 183, ending on an inverter

A scan load therefore takes 1,410 shift cycles, 7.05 us at 200 MHz. The
chains hold 21,900 pipe flops and 10,052 top flops.

Flow-label ECO
--------------

The ECO adds the flow label to the key, as the specification's section "Flow
label in the key" describes. It is made on the frozen routed pipe, and every
view of the pipe is then rebuilt from the ECO'd layout.

.. list-table::
   :header-rows: 1

   * - view
     - after the ECO
   * - pipe LEF
     - unchanged, with the same outline (100.008 x 197.64 um) and every pin at the same place, on the same layer and in the same order
   * - pipe timing views (SS, TT, FF)
     - the same pins with timing from the ECO'd layout
   * - pipe netlist, parasitics and GDS
     - rebuilt, with every cell that the change does not touch in its place
   * - pipe scan chains
     - the ECO's 42 new flops join chains 2 to 4, which then hold 704, 702 and 688 flops; the other five keep their lengths
   * - top
     - its own layout stands, since the pipe's outline and pins do not change. Its GDS and flat timing are redone with the ECO'd pipe.

What software sees changes only through the hashes. Both run over a 47-byte
key in place of 44, so every flow gets other bucket indices and another
signature, and two flows that differ only in their flow label become two
flows. Ports, formats, registers, latency and throughput stay as they are. A
host that computes keys for the table it keeps must use the 47-byte key with
the ECO'd design. ``VERSION`` keeps its value, since it lies in the top's
register slave, whose layout the ECO does not touch. Software must therefore
learn from the chip's own revision which key the subsystem builds.

Metal-only ECO
--------------

The metal-only ECO (0x9100 as a VLAN tag, the floorplan and clocking
document, section "The metal-only ECO") changes wires and vias inside the
flow-label ECO'd pipe alone. Its LEF, pins and outline are those of the
ECO'd pipe, and its timing views are rebuilt from its layout. The SS view
gives a minimum period of 1,024.6 ps, over the 1 ns of ``clk``: the router's
extraction times the path from ``u_front.u_window.input_valid`` to
``u_front.u_outer.header_mpls`` through the ECO's AND fix at -24.6 ps, where
the pipe's own sign-off reads +3.1 ps. The top with these pipes is listed
with that miss.

Estimates
---------

The SRAM has a typical-only timing view, so sign-off derates its delays by
10% each way, and its power is an assumption. These figures rest on it and
are estimates (the flow's timing session of each corner on the routed pipe's
parasitics, with that derate):

.. list-table::
   :header-rows: 1

   * - figure
     - value on the delivered frozen layouts
   * - setup of paths out of and into an SRAM, at SS
     - +122.4 ps (read data into the sweeper), +92.2 ps (write data)
   * - hold of paths into and out of an SRAM, at FF
     - +26.7 ps (write data), +140.5 ps (read data capture)
   * - power, at TT
     - 19.3 mW a pipe, 94.22 mW for the subsystem
   * - static IR drop
     - 0.451% in the pipe, 1.482% in the top

The SRAM figures come from ``srams.txt`` of each ``make flat_timing`` run. No
path through a port group or between the two clocks touches an SRAM, so the
port budget table and the clock skew above are not estimates, and neither are
the worst setup and hold paths of the flat timing.
