Integration notes
=================

Sevillanas-MFC is one ``mfc_top`` placed once in the capture chip, with its
header buses facing the MAC on the north edge and its result, event and AXI4-Lite
ports facing DMA on the south edge. This page lists what the chip must provide
and what it can rely on. Ports, formats and registers are in the interface
page.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz. ``clk_reg`` is ``clk`` divided by two outside the
subsystem, with its rising edges on every other rising edge of ``clk``, and is
timed as synchronous to it. Both resets are synchronous and active low.
``rst_n`` is registered once inside the top before any logic uses it, so the
core enters and leaves reset one cycle after the port. ``rst_reg_n`` resets
only the AXI slave and the global page. Either reset may be asserted alone,
and the chip may assert both together at power-on.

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
every output to drive about 5 fF. Inside the subsystem each pipe has 600 ps
outside every one of its ports in func and 3 ns in shift, with minimum delays
of -30 ps, and these hold in all four placed copies.

Header buses
------------

Each port's header bus follows the valid/ready rule. The MAC must not let a
port's timestamps decrease from one header to the next, and ``hdr_ts`` must
follow real time in nanoseconds, as the specification's aging rules require.
A port whose MAC stops in the middle of a header holds back the later results
and events of the other ports until it resumes, since the merge cannot know
that header's place in the order until it ends.

Power
-----

The chip feeds VDD and VSS on M9 at points on a 50 um grid for each rail. The
sign-off runs place the VDD points at x = 25 + 50i and y = 25 + 50j um from
the die's corner and the VSS points 25 um further in x and y, each on the
nearest M9 strap of its rail (54 VDD and 40 VSS points on the frozen die).
The subsystem's static drop budget of 3% is split as 0.5% in the pipe and 2.5%
in the top. Each SRAM is assumed to draw 2 mW.

Scan
----

Scan chains 8p to 8p+7 run through pipe p, and chains 32 to 39 are the top's
own, with the ``clk_reg`` flops alone in chain 39. Every chain returns its
input unchanged although ASAP7's scan flop has only an inverted output: a
chain of an odd length ends on an inverter. ``scan_en`` is also the test enable of every clock
gate.
