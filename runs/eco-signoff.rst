eco-signoff: the flow-label ECO under the sign-off command
==========================================================

``make signoff SIGNOFF_OPTIONS=--record`` on commit 1aa8d55 went on, after
the frozen design (runs/closure-signoff), with the ECO's levels. Their
configurations include the same locked limits files as the frozen ones, start
their [frozen] tables at the frozen layouts, and add goals of their own for
the change, set from the plan of the ECO's cones before the run.

The pipe
--------

.. code-block:: text

   SIGNOFF PASS mfc_pipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - frozen pipe
     - ECO'd pipe
   * - setup slack, func at SS
     - +29.7 ps
     - +28.9 ps
   * - hold slack, func at FF
     - +6.4 ps
     - +6.8 ps
   * - utilization, die area
     - 53.77%, 20,371.6 um2
     - 54.06%, 20,371.6 um2
   * - cycles between headers, latency
     - 4.0, 10 cycles
     - 4.0, 10 cycles
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - power at TT, static IR drop
     - 20.46 mW, 0.239%
     - 20.63 mW, 0.243%
   * - DRC beyond the stock rules, LVS
     - 0, clean
     - 0, clean
   * - logic and placed cells
     - 23,957 and 31,930
     - 24,354 and 32,421

The frozen check kept ports, pins, pin order, outline and the place of every
frozen cell outside the changed cones, which ``signoff/mfc_pipe_eco.cones.toml``
lists (generated from the ECO run; ``make eco_frozen_check`` holds it to the
run). Its figures against the ECO's goals:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - cells added
     - at most 4,000
     - 3,355
   * - cells removed
     - at most 4,000
     - 2,864
   * - frozen cells moved
     - 0
     - 0
   * - frozen cells resized
     - 0
     - 0
   * - nets routed again
     - at most 9,000
     - 7,944 (the command counts every net whose wires differ; the flow rerouted 4,330)

Equivalence of the final netlist with the resynthesized patched RTL, the RTL
check against the patched sources and the bench on the routed netlist all
passed. The two mutants that survive are the patched RTL's forms of the frozen
pipe's survivors 5 and 22 (runs/mutant-survivors).

The project's own checks on the ECO'd pipe (``make eco_checks``, in
``build/flat_eco`` and ``build/gatesim_eco``) passed: flat timing with four
ECO'd copies, every port group within its budget, the scan shift through every
chain of both levels at the new lengths, and the four-state reset runs.

The top
-------

The top's own layout and netlist are the frozen ones byte for byte (``make
eco_top_kept``, whose self-test sees a copy with one cell moved by one
database unit fail). The command's frozen check cannot judge such a level: it
stops with ``frozen.start is the final layout itself``, and it reads no
database that the router wrote. That check stands in ``signoff/pending`` with
a reason that starts with 'tool:', and the byte comparison stands in for it.

``signoff run signoff/mfc_top_eco.toml --record`` ran apart from ``make
signoff``, after the frozen check first stopped it there, with the pending row
for that check in place:

.. code-block:: text

   ERROR goals        3 of 6 items passed
           error cells_added: this run measured no figure cells_added; ...
   SIGNOFF FAIL mfc_top_eco (not signed off): 28 passed; failed: goals; open: frozen

Every other check passed. The three goals of the change (cells added and
removed, nets routed again, each at most 0) take their figures from the frozen
check alone, so they cannot be judged either. They were added to
``signoff/pending`` after the run, with the same 'tool:' reason, so a later
run without ``--release`` reads OPEN rather than FAIL; with ``--release``, as
in the release run, a pending row still fails (runs/release-1.0). The top is
not signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen top
     - top with the ECO'd pipes
   * - setup slack, func at SS
     - +40.4 ps
     - +40.4 ps
   * - hold slack, func at FF
     - +3.0 ps
     - +3.0 ps
   * - cycles between headers, latency
     - 3.999, 16 cycles
     - 3.999, 16 cycles
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - power at TT, static IR drop
     - 98.8 mW, 1.435%
     - 99.5 mW, 1.438%
   * - DRC beyond the stock rules, LVS, levels
     - 0, clean, pass
     - 0, clean, pass
   * - logic cells over all levels
     - 114,687
     - 116,275

``make targets`` with the ECO'd levels (``PIPE_LEVEL=mfc_pipe_eco
TOP_LEVEL=mfc_top_eco``) met all ten targets: pipe utilization 54.06%, SLVT
9.19% in the pipe and 8.76% over the subsystem, pins in their order, and an IR
drop of 1.680% summed over both levels. Power and every SRAM figure rest on the
SRAM's typical-only view and are estimates. The release run with
``--release`` was not made.
