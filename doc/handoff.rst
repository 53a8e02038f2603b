Hand-off views
==============

Sevillanas-MFC goes to chip integration as one folder for each level. ``mfc_pipe`` is the
pipe partition, which the top places four times, and ``mfc_top`` is the subsystem, which the
chip places once. When the flow-label ECO is routed, ``mfc_pipe_eco`` and ``mfc_top_eco`` join
them with the same files, and when the metal-only ECO is, ``mfc_pipe_metal`` and
``mfc_top_metal``. The designs keep their names in both ECOs, so a chip reads one set of
folders, never two. The metal-only ECO changes only the metal and via layers M1 to M4 and V1 to
V3 of the pipe (M1 by the pads of V1 vias), so the pipe's base layers and upper masks are those
of ``mfc_pipe_eco``.

``make handoff`` writes the folders into ``build/handoff`` from the routed layouts as they
stand, and never rebuilds a layout. ``MANIFEST.txt`` beside them lists every file with its
size and SHA-256, the routed layout files that were read, and the commit that the rules came
from, with a note of any change in the work tree. The stages rerun only when the content of
their inputs changes, so every file matches that commit even where it was written earlier.

Files
-----

Each folder holds these files, named after the design (``mfc_pipe`` or ``mfc_top``).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``DESIGN.gds``
     - the routed layout in the platform's layer map, with the four pipe copies in the top's
       file
   * - ``DESIGN.v``
     - the routed netlist, without the tap, decap and filler cells
   * - ``DESIGN.lef``
     - the abstract, with the outline, the pins, and each layer that the level uses blocked over
       the die
   * - ``DESIGN_SS.lib``, ``DESIGN_TT.lib``, ``DESIGN_FF.lib``
     - the timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``DESIGN_SS.clock``, ``DESIGN_TT.clock``, ``DESIGN_FF.clock``
     - the mean clock arrival at the level's registers at each corner, one line for each clock,
       in ps
   * - ``DESIGN_SS.spef``, ``DESIGN_TT.spef``, ``DESIGN_FF.spef``
     - the parasitics for each corner
   * - ``DESIGN.func.sdc``, ``DESIGN.shift.sdc``
     - the constraints of the functional mode and of the scan shift mode

Times are in ps and capacitances in fF, the units of the ASAP7 libraries. The pipe is given in
its master orientation (R0). The top places the two east copies mirrored (MY), and its files
refer to the pipe as the cell ``mfc_pipe`` of the pipe folder's views. The SRAM macros are
empty cells in the GDS, since the platform has no layout for them.

``pin_order.rst`` beside the folders tabulates the pins of both levels, and the hand-off stops
unless every level's layout places its pins as that page does.

Timing views
------------

Each Liberty view is written in a session that loads its own corner alone, on the extracted
parasitics and the built clock tree. The constraints are the level's layout constraints, which
are the functional mode with ``scan_en`` free, less their driving cells, since a driving cell
would count into every arc of the view. A view's clock tree delay runs to the latest clock pin,
which in the pipe is an SRAM's, so the ``.clock`` file gives the mean arrival at the registers,
which the level above balances its own tree against. The top's own flow did so with the pipe's
views.

Parasitics
----------

The platform's extraction rules hold a single model, so the slow corner's maximum RC, the
typical RC and the fast corner's minimum RC come from one extraction, and the three SPEF files
are the same. Sign-off times the slow and fast corners on that one set too.

Constraints
-----------

The repository's mode files source a helper of the sign-off command, which places every port
budget against the register whose clock arrives nearest the mean. The handed-off files are these
constraints as OpenSTA reads them on the handed-off netlist and parasitics with all three
corners loaded, written out whole. Each port delay names its reference register
(``-reference_pin``), the clocks are propagated, and no other file is needed.

OpenSTA passes no rising edge through a clock gate whose test enable is held, so in the shift
mode it leaves the registers behind the gates untimed. A timer that passes the clock through
such a gate times them against the same file. The top's files also derate the SRAMs inside the
pipes, for flat timing, so a session of the top alone warns about those lines unless it reads
the SRAM's Liberty as well.
