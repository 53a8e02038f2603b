Pipe sizing: the window W
=========================

The pipe was synthesized at the three accepted windows with the project's
synthesis settings (SS libraries, registers kept), the RTL of commit 5c5c28c
and its window size changed in a copy of the package. Cells count every
instance of the netlist; synthesis adds no buffers, so the logic cells without
buffers are the cells less the 34 tie cells and the 4 SRAMs.

.. list-table::
   :header-rows: 1

   * - W
     - all cells
     - logic cells without buffers
     - flops
     - cycles a header
   * - 96
     - 22,751
     - 22,713
     - 5,157
     - 3
   * - 128
     - 24,149
     - 24,111
     - 5,606
     - 4
   * - 160
     - 24,341
     - 24,303
     - 5,671
     - 5

After the scan swap and global placement W = 128 gives 26,312 standard cells
(25,572 without buffers), the nearest to the planned 26,000. W = 160 adds
little logic, because no decode reads past byte 132 and synthesis removes the
window bytes beyond it, and it would spend the whole 5-cycle header budget. W
= 96 would need the flow cache's schedule change (a read bypass and another
sweeper slot) and its own review, and lies furthest from the plan. W = 128 is
set in ``mfc_pkg``.

All levels together come to 4 x 26,312 + 18,909 = 124,157 placed cells without
the top's buffers, against the 120,000 planned. The top's own figure is
18,909 without buffers (25,267 with them; see top-trial-place), against the
16,000 planned.
