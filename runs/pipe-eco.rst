pipe-eco: the flow-label ECO on the frozen routed pipe
======================================================

The flow-label ECO (specification, Flow label in the key) puts the pseudowire
flow label into a 47-byte key. ``make eco`` applies ``eco/flow_label.patch``
to a copy of the sources, synthesizes the patched pipe, and brings the changed
cones into the frozen routed pipe (``build/mfc_pipe/final.odb``) in two
scripted stages, ``flow/stages/eco.tcl`` and ``flow/stages/eco_repair.tcl``.
The frozen RTL, scripts and benches are unchanged, so ``make mfc_pipe`` still
rebuilds the frozen database.

What changed
------------

``scripts/eco_cones.py`` simulates the frozen layout's netlist and the patched
netlist on the same random values, given by name to every register, clock gate,
SRAM and input port. The register pins whose values differ are the 48 bits of
the hash register (``u_front.u_hash.lookup`` index bits and ``raw_signature``).
The patched netlist also has 42 registers that synthesis had removed from the
frozen one, since nothing read them: the walker's ``flow_label`` and
``flow_present`` and the key builder's ``key_flow_label`` and
``key_flow_present``. Their fan-in cones hold 3,202 cells (2,383 of them XOR2),
cut at 339 nets whose values a frozen net already has.

The ECO stage removes the fill, creates the 42 registers as scan flops and the
cone cells, rewires the hash register's D pins, and then removes every frozen
cell that drives nothing: 2,864 cells, the old hash trees with their repair
buffers. The new cells are spread by the placer among the frozen cells, which
stay fixed, at a density of 0.5 with one free site beside each. New flops take
the nearest leaf of their clock gate's tree and of the scan enable's tree, and
join the chains two at a time beside their nearest chain flop. Fill is laid
again, and only the nets whose pins changed or moved are routed again. The
repair stage then times the extracted layout
at SS and repairs setup on the ECO's own cells alone (frozen cells and untouched
frozen nets are held), and routes the repaired nets again.

Trials
------

Each trial changed one thing, judged from the router's log and the timing of
the finished layout.

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - cause and next step
   * - new cells at the mean place of their neighbours, then legalized
     - global route overflow of 27,907 over the hash area; detailed routing stuck near 5,000 violations
     - the cones collapse onto the middle of their neighbours; let the placer spread them
   * - incremental placement at a density of 0.65, only changed nets routed
     - about 6,500 violations after seven passes, all within 25 um of the hash register
     - the new nets find no tracks among the frozen wires; route the nets near the new cells too
   * - as above, with nets within 4 um routed again
     - 250 violations left after fifteen passes, in a 10 x 5 um spot
     - the new cells sit too close; a density of 0.5 and one free site beside each
   * - density 0.5 and padding
     - 0 violations after eight passes; setup -86.1 ps into the hash register
     - the cones come at synthesis sizes
   * - setup repair on placement estimates before routing
     - frozen scan-enable paths read -66 ps there and the repair stalled on them; -68.3 ps after routing
     - repair setup after routing instead, on extracted wires
   * - setup repair on the extracted layout, then routing of the repaired nets
     - setup +22.9 ps, 0 violations, with 14,146 and 14,198 nets routed in the two stages
     - kept; try once more routing only the changed nets, now that the new cells have room
   * - as above, with only changed nets routed
     - 0 violations after 8 and 17 passes, with 4,197 and 4,246 nets routed
     - kept

Figures
-------

From the flow's own reports (``make eco``, ``make timing-mfc_pipe_eco``,
``make margins-mfc_pipe_eco``) on commit 2bd4430, setup at SS and hold at FF
on the extracted layout:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen pipe
     - after the ECO stage
     - after the repair stage
   * - setup WNS
     - +24.0 ps (scan enable to a window flop)
     - -78.4 ps into the hash register
     - +23.6 ps (the frozen scan enable path)
   * - key register
     - +137.8 ps
     - 
     - +137.4 ps
   * - hash register, signature bits included
     - +100.3 ps
     - 
     - +49.9 ps
   * - hold WNS at FF
     - +7.1 ps
     - 
     - +7.0 ps
   * - cells added, removed
     - 
     - 3,296 and 2,864
     - 3,355 and 2,864
   * - frozen cells moved or resized
     - 
     - 0
     - 0
   * - nets routed again
     - 
     - 4,271
     - 4,330
   * - router violations
     - 0
     - 0
     - 0
   * - run time, 8 threads
     - 
     - 3 min
     - 4 min
   * - chain lengths
     - 686, 684 x 6, 685
     - 686, 684, 690, 708, 688, 692, 684, 685
     - the same

The ECO stage's slack is the repair stage's start, -118.4 ps against its
40 ps margin in the repair log. The repair resized 420 of the ECO's own cells
(sizes and threshold voltages) and added 59 buffers. The change took 50 ps of
the hash register's 100 ps, within the 70 ps that the plan kept for it. The
mean clock arrival at the pipe's registers moves by about 1.4 ps with the 42
new flops, against which the top's clock delay cells were set.

The first ECO layout of this script (commit c2ce224) reused a walker net that
takes one value in nearly every random pattern, so its flow-label registers
got the wrong function. The sign-off command's equivalence check found the 21
registers, and the gate-level runs of the bench failed on the result bus.
``scripts/eco_cones.py`` now simulates five blocks of patterns with different
chances of a one and reuses only nets that take both values often. On the
layout above, equivalence, the frozen check and the gate-level bench pass
(``signoff run signoff/mfc_pipe_eco.toml --only equiv,gatesim,frozen,goals``,
build/signoff/pipe-eco-equiv). The figures of the whole sign-off runs are in
runs/eco-signoff.
