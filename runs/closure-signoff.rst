closure-signoff: the frozen design on the locked outline and header bound
=========================================================================

The limits were updated at freeze: both levels carry a die area goal at the
frozen outline, and the cycles between headers are bounded at 4.0. The benches
gained the cases of runs/mutant-survivors. ``make signoff
SIGNOFF_OPTIONS=--record`` then ran on commit 1aa8d55 (the later commits of
this round change only documents, run records and CI). Nothing of the frozen
design was rebuilt, and the committed feed points and the ECO's list of
removed cells matched the layouts.

.. code-block:: text

   SIGNOFF PASS mfc_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing: every run finished without negative slack
   pipe budgets: every port group of every copy meets timing
   scan shift mfc_pipe: 8 chains pass
   scan shift mfc_top: 40 chains pass
   TARGETS PASS: 10 targets met

The record check reads "not applicable" because ``--record`` wrote the figures
anew. Only the top's power moved, from 99.03 to 98.82 mW, since the workload
run's traffic differs slightly with the new bench package.

.. list-table::
   :header-rows: 1

   * - figure
     - pipe
     - top
   * - setup slack, func at SS
     - +29.7 ps
     - +40.4 ps
   * - hold slack, func at FF
     - +6.4 ps
     - +3.0 ps
   * - die area, against the goal
     - 20,371.6 um2 (at most 20,372)
     - 119,863.5 um2 (at most 119,864)
   * - cycles between headers, latency
     - 4.0, 10 cycles
     - 3.999, 16 cycles
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - power at TT, workload
     - 20.46 mW
     - 98.82 mW
   * - static IR drop
     - 0.239%
     - 1.435%
   * - DRC beyond the stock rules, LVS
     - 0, clean
     - 0, clean
   * - logic and placed cells
     - 23,957 and 31,930
     - 18,859 and 29,988 (114,687 logic cells over all levels)

Flat timing with the four routed pipe copies gave +29.7 ps of setup at SS and
+3.6 ps of hold at FF, and every pipe port group meets its budget in every
copy. The mutant check's two further draws, run again on the new benches with
``--only mutants --seed 2`` and ``--seed 3``, met both bars at both levels
(runs/mutant-survivors). The power and every SRAM figure rest on the SRAM's
typical-only view and are estimates.

The same ``make signoff`` goes on with the ECO's levels, whose results are in
runs/eco-signoff.
