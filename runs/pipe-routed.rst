Pipe routed: first pass to GDS
==============================

The pipe went through chain stitching, the clock tree, repair at SS and FF,
global and detailed routing, fill, extraction and GDS (flow of commit 3713890
on the RTL of commit 2ebfb2f, 8 threads, 3 to 4 minutes from RTL).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
   * - placed, ideal clock
     - +6.3 / 0
     - -36.9 (SS)
   * - chains stitched, port buffers, legalized
     - -28.8 / -2,765
     - -0.5 (SS)
   * - clock tree, before repair
     - -81.2 / -15,765
     - -55.2
   * - after repair
     - +3.0 / 0
     - +6.8
   * - global route, before repair
     - -54.1 / -474
     - -1.3
   * - global route, after repair
     - +21.8 / 0
     - +9.1
   * - routed, extracted
     - +28.2 / 0
     - +6.9

Global routing had no overflow, and the router's checker found no violation
after detailed routing. The pipe has 32,171 standard cells (4,886 um2, 54.5%
utilization, 9.6% SLVT), 4,141 of them hold buffers, most of them on the
pipe's inputs, whose -30 ps minimum input delay asks for four or five buffers
an input at FF. The clock tree has 379 leaf buffers, 216 to 236 ps of latency
at SS and 20 ps of skew. The 8 chains hold 684 to 686 flops each, and the
routed netlist is proved equal to the RTL.

The sign-off command's timing and layout groups were then run on it::

   timing   setup +36.4 ps at SS, hold +6.4 ps at FF, skew 23.8 ps,
            latency 213 ps, clock slew 29 ps, port skew 11.6 ps      PASS
   layout   power 20.4 mW, router violations 0                       PASS
   ir       VSS 0.514% (3.6 mV) at rebuffer1200 (30.4, 61.6)         FAIL

The rails were M1 alone, which is very resistive in this kit, and the drop
between the M5 straps took the whole budget of 0.5%. M2 rails were added over
the M1 rails, joined M1 to M2 and M2 to M5: VSS then dropped 0.248%, with
setup +31.9 ps, hold +6.9 ps and no router violation (the run after this
one).

Not run yet: the sign-off command's DRC, LVS, gate-level and equivalence
checks, and the project's flat timing and scan shift simulation. No fakeram
layout ships with the platform, so the SRAM cells are empty in the GDS.

Congestion after global routing, by layer (no layer overflowed; the tightest
gcells lie in the gap between the SRAM rows, at 118% of what detailed routing
can fill, and 3.7% of the die is above 100%)::

   Layer   Resource   Demand   Usage
   M2        416398    51466   12.36%
   M3        588158   159430   27.11%
   M4        419289    92713   22.11%
   M5        534413   118248   22.13%
   M6        404534    49429   12.22%
   Total    2362792   471286   19.95%
