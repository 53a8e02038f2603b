Top routed: first pass to GDS
=============================

The top went from the floorplan on the routed pipe's views through chain
stitching, the clock tree, repair at SS and FF, global and detailed routing,
fill, extraction and a GDS with the four routed pipe copies (flow of commit
e880714, 8 threads, 4.5 minutes from the floorplan).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - standard cells (buffers)
   * - placed, ideal clock, SS
     - +28.3 / 0
     - -5.4 (SS)
     - 25,062 (6,097)
   * - chains
     - +3.1 / 0
     - +25.3
     - 26,019 (7,060)
   * - clock tree, before repair
     - -59.9 / -4,578
     - -55.7 (SS), -34.6 (FF)
     - 26,935 (7,976)
   * - repair
     - +8.5 / 0
     - +19.4 (SS), +7.3 (FF)
     - 28,914 (9,950)
   * - global route, after repair
     - +18.9 / 0
     - +21.6 (SS), +7.8 (FF)
     - 30,905 (11,941)
   * - routed, extracted
     - +37.1 / 0
     - +16.8 (SS), +4.3 (FF)
     - 30,905 (11,941)

The first tree clocked the pipes about 118 ps early. The tree builder takes
the pipe view's insertion delay, which is that of its latest sink, an SRAM
clock pin at about 310 ps at SS, while the pipe's registers see the clock at
203 ps on average. Scan paths into the pipes then missed by up to 170 ps. The
pipe's view stage now writes the mean register arrival beside each view, and
the top's clock script puts five delay cells ahead of each pipe clock pin,
which leaves the pipes within 5 ps of the top's registers at SS and FF.
``clk_reg`` reaches its registers within 3 ps of ``clk``.

Global routing had no overflow (11% of the tracks in use, 104% at the
tightest spot) and the router's checker found no violation. The sign-off
command's timing and layout groups::

   timing   setup +40.2 ps at SS (hdr1_ts[33] to the event merge's compare flags)
            hold +3.3 ps at FF (axi_awaddr[2] to u_reg_slave.write_address[2])
            port skew 6.9 ps (clk), 0.6 ps (clk_reg), clock slew 23.7 ps      PASS
   layout   placement, grid, macros, routing, power                          PASS
   ir       VDD 1.127%, VSS 1.090% against 2.5%                              PASS

The top's IR run has no pipe run under build/signoff to take the pipes' power
from, so it counted them at 0 mW. A scratch configuration with 20.6 mW a pipe
gave the same drops. Both levels were fed over all their top-layer supply
pins, not over the planned feed points (the top's M9 points on a 50 um grid,
and the pipe's points under the top's M7 straps), so the IR figures are
optimistic until [power] sources are set. The sum over both levels is about
1.4% against 3%.

The top's own cells are 18,964 without buffers and 30,905 with them, against
the 16,000 planned, and the top's chains 32 to 38 hold about 1,260 flops each,
against about 1,000. Hold at FF has only 3.3 ps to spare. Not run yet: the
sign-off command's DRC, LVS, gate-level, equivalence and crossing checks, the
flat timing across both levels, and the scan shift simulation.

Congestion after global routing, by layer (no overflow; the tightest gcells,
at 104%, lie in the spine at (123, 348) um)::

   Layer   Resource   Demand   Usage
   M2       1365728    63736    4.67%
   M3       1540466   331996   21.55%
   M4       1114231    80406    7.22%
   M5       1055325   230363   21.83%
   M6        788450    42211    5.35%
   M7       2462414   169082    6.87%
   Total    8326614   917794   11.02%
