Hand-off views of the frozen levels
===================================

``make handoff HANDOFF_LEVELS="mfc_pipe mfc_top"`` wrote the hand-off views of both frozen
levels from the routed layouts that the whole sign-off runs passed on. The extraction gave the
same SPEF as the final stage, byte for byte, and the pipe's LEF, Liberty views and clock
arrivals came out byte for byte as the flow's own ``build/mfc_pipe/views``, which the top was
built and signed off with.

The constraints were first resolved by the router's timer on the routed database. Read back in
OpenSTA 3.1.0 with the handed-off netlist and SPEF, the pipe's files failed in two ways. At FF
the session stopped, since every driving cell named the slow library::

   Error 115: mfc_pipe.func.sdc line 1587, library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found.

In shift the worst setup slack at SS rose from 1,625 ps to 4,075 ps, and OpenSTA found no path
from a header input at all. The reference register of every port budget,
``u_front.u_outer.parse_bytes[908]``, sits behind a clock gate, and with ``scan_en`` held at 1
OpenSTA passes it no rising edge::

   (clk v) r ---:--- f 2696.46:2732.43

The router's timer clocks such registers, so it saw nothing wrong, but sign-off times with
OpenSTA. The constraints are now resolved by OpenROAD on the handed-off netlist and SPEF with
all three corners loaded. It chooses registers that OpenSTA clocks in both modes, and writes
the driving cells without a library.

Every level, mode and corner was then timed in OpenSTA twice, once with the handed-off file alone
and once with the repository's own mode file and the sign-off helper, on the same netlist and
SPEF. The two agree within 1.1 ps everywhere, and they leave the same endpoints untimed (none in
func, and the registers behind the held clock gates in shift). The router's timer, given the
pipe's handed-off files at SS, agreed with the repository's files within 1.8 ps too.

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - setup WNS, own files (ps)
     - setup WNS, handed-off (ps)
     - hold WNS, own files (ps)
     - hold WNS, handed-off (ps)
   * - pipe, func, SS
     - +26.94
     - +26.67
     - +24.91
     - +24.91
   * - pipe, func, FF
     - +168.03
     - +167.99
     - +7.10
     - +7.10
   * - pipe, shift, SS
     - +1,624.98
     - +1,624.91
     - +24.91
     - +24.91
   * - pipe, shift, FF
     - +1,773.51
     - +1,772.45
     - +7.10
     - +7.10
   * - top, func, SS
     - +36.87
     - +36.86
     - +7.95
     - +8.13
   * - top, func, FF
     - +255.24
     - +254.76
     - +3.79
     - +3.75
   * - top, shift, SS
     - +2,324.53
     - +2,324.46
     - +26.57
     - +26.57
   * - top, shift, FF
     - +2,618.97
     - +2,618.95
     - +3.79
     - +3.75

TT agreed as closely. The small differences come from the reference registers, which the
handed-off files choose once for all three corners. No commercial timer was tried on the files.

Once the ECO had been laid out, ``make handoff`` built all four levels (``mfc_pipe``,
``mfc_top``, ``mfc_pipe_eco`` and ``mfc_top_eco``) from commit 783dee8 with a clean work tree,
1.0 GB in ``build/handoff``. The ECO'd pipe's pins matched the committed pin order, as the
hand-off requires. The OpenSTA comparison above was not repeated on the ECO levels.

For release 1.0, ``make handoff`` built all four levels again in a fresh clone of commit 5b63cb6
after its layouts were rebuilt (runs/release-1.0); its manifest names that commit and a clean work
tree. Every file but the four GDS files has the hash of the 783dee8 hand-off, and the GDS files
differ only in the date fields of their library and structure records.

For release 1.1, ``make handoff`` built all four levels in a fresh clone of commit 16ae913 after
its layouts were rebuilt, beside the pipe's sign-off run, in 19 minutes (runs/release-1.1); its
manifest names that commit and a clean work tree. Every file but the four GDS files and the
manifest has the hash of the development hand-off of commit 0cfe075 (runs/recovery-signoff), and
the GDS files differ only in the date fields of their library and structure records.
