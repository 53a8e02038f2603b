Top trial placement: reset budget, area and the merge
=====================================================

The first placement of the top (RTL of commit db82956 with the pipe's placed
abstract) missed setup at SS by 56.0 ps::

   rst_n (input, 500 ps outside) -> u_pipe2/rst_n    slack -56.0 ps
   rst_n                         -> u_pipe3/rst_n    slack -54.5 ps

The pipe's budget gives 600 ps outside each of its ports, which presumes a
flop on the top's side; the top passed its reset port straight to the pipes.
The top now registers ``rst_n`` once for its own logic and once for each pipe,
on the same edge (commit 8027c87), and the specification says that the core
enters and leaves reset one cycle after the port.

The same RTL synthesized to 27,279 cells of its own (10,500 flops) against
16,000 planned, most of them in spine slices and merge lanes. Results and
events no longer carry their timestamps through the output spine, since the
in-flight timestamp FIFO already holds them, and slices and lanes became
two-entry stores written once (commit 989d606): 19,086 cells in synthesis,
with identical port traces on 10 seeds.

That placement then missed by 57.2 ps on the merge::

   u_event_merge.g_lane[0].u_lane.head_ts[2] -> 64-bit compares     480 ps
   grant buffered to 27 loads over a long wire, OA33x2               398 ps
   four-way data mux as a chain of OA331                             119 ps
   u_event_merge.stage_data[90]/D   arrival 997.3, required 940.2

The pairwise compares are now made one cycle ahead on the coming horizons, in
8-bit chunks registered as earlier and later flags, and the winner selects its
data by a balanced AND-OR (commit 8b3ca00). Port traces are identical on 16
seeds.

.. list-table::
   :header-rows: 1

   * - top at placement, SS
     - first
     - reset registered
     - merge split
   * - setup WNS
     - -56.0 ps
     - -57.2 ps
     - +42.9 ps
   * - setup TNS
     - -110.5 ps
     - -709.5 ps
     - 0
   * - standard cells (without buffers)
     - 30,628 (25,095)
     - 25,600 (18,567)
     - 25,267 (18,909)

The last column is the run on commit 8b3ca00. Its worst paths now run from
the header timestamp ports into the merge's compare flags (+42.9 ps). The
flow leaves ``scan_en`` free, so paths from ``scan_en`` into the pipes are
timed there, although every mode of the sign-off holds it constant; in some
runs they were the worst at -13 to -15 ps. Clocks are ideal and wires
estimated, so these are estimates until the routed run.
