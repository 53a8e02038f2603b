Hold, scan-enable and power recovery: layout runs
=================================================

The runs that decided the recovery plan of the floorplan and clocking document
(section "Hold, scan-enable and power recovery"). Each ran both levels from
synthesis to routing and the flat timing (``make flat_timing``) from the
frozen RTL, each in a worktree of its own. Runs 1 to 5 ran the layout at 4
threads and the rest at 8, so their cell counts are not repeatable to the
cell at the flow's pinned 8 threads, only to about a percent. Figures are
from the global route stage (``reports/global_route_summary.txt``), whose
slack comes from global-route parasitics, setup at SS and hold at FF, and
from counting instance names in the stage DEFs (``hold<n>`` cells are hold
repair's, ``rebuffer<n>`` the repair buffers). Hold buffers are split by the
kind of cell at either end of the buffered path (a ``hold<n>`` cell is traced
back and forward through buffers), which is the split of runs/cell-accounting
without the per-path timing.

Runs
----

.. list-table:: Both levels at global route
   :header-rows: 1

   * - run
     - change
     - pipe cells
     - pipe hold buffers
     - pipe repair buffers
     - pipe setup / hold (ps)
     - top cells
     - top hold buffers
     - top repair buffers
     - top setup / hold (ps)
   * - 0
     - release 1.0's flow and constraints, rebuilt
     - 31,930
     - 3,764
     - 2,966
     - +20.7 / +7.9
     - 29,992
     - 4,387
     - 5,025
     - +22.4 / +8.1
   * - 1
     - clock gates and SRAM clocks planned, chains ordered by clock branch,
       ``scan_en`` timed as in shift in the layout mode
     - 29,304
     - 2,218
     - 2,019
     - +6.0 / +8.3
     - 29,212
     - 3,204
     - 5,292
     - +11.5 / +6.0
   * - 2
     - the pipe's minimum budgets from the top's measured launch
     - 28,395
     - 1,193
     - 2,109
     - +9.4 / +9.9
     - 29,280
     - 3,007
     - 5,489
     - +6.9 / +6.7
   * - 3
     - port budgets placed with the wires' parasitics read first
     - 28,306
     - 1,045
     - 2,148
     - +23.4 / +6.2
     - 28,855
     - 3,102
     - 5,256
     - +26.0 / +4.5
   * - 4
     - port registers clocked ahead of the mean (tried, taken out)
     - 28,421
     - 1,126
     - 2,217
     - +19.4 / +9.1
     - 29,655
     - 3,777
     - 5,408
     - +21.2 / +7.9
   * - 5
     - outline at 54% of the recovered area; hold repair stops padding ends
       that meet its margin
     - 28,030
     - 818
     - 2,105
     - +3.2 / +5.4
     - 28,231
     - 2,141
     - 5,522
     - +2.9 / +5.1
   * - 6
     - hold repair may use the hold delay cells; SRAM channel 15 um
     - 27,162
     - 197
     - 1,923
     - +17.7 / +5.2
     - 27,100
     - 1,072
     - 5,256
     - +7.8 / +5.1
   * - 7
     - hold margins on global routes 12 ps (pipe) and 10 ps (top), the
       top's inputs repaired from -10 ps in the layout mode, budgets taken
       again
     - 27,355
     - 387
     - 1,931
     - +14.2 / +12.0
     - 27,253
     - 1,348
     - 5,212
     - +7.5 / +10.0

Run 0: release 1.0 rebuilt
--------------------------

The flow and constraints of commit 32c2c20, rebuilt from an empty build
folder, gave release 1.0's layouts (31,930 and 29,988 placed cells, 3,764 and
4,387 hold buffers). Hold buffers by path:

.. list-table::
   :header-rows: 1

   * - path
     - pipe
     - top
   * - input port to register
     - 1,600
     - 2,258
   * - into an SRAM
     - 943
     - 0
   * - register to scan input
     - 584
     - 1,886
   * - logic to register or output
     - 637
     - 243

Run 1: clock plan, chains by clock branch, scan enable
------------------------------------------------------

The tree stage now moves the clock pin of each clock gate up the tree while
its registers are late against the mean, and each SRAM gate's until its SRAM
is clocked about 40 ps ahead of it. At placement estimates every register
gate was already within 9 ps of the mean, so no register gate moved; the four
SRAM gates moved three or four levels, from 66 to 100 ps late against their
aim at FF to 20 to 40 ps late, that is from 26 to 60 ps after the mean to
20 ps before it up to at it::

   clock: gate u_sram_gate0.u_icg (1 sinks) 4 levels up, from 85.7/66.3 to -8.4/20.5 ps against its aim at SS/FF
   clock: gate u_sram_gate3.u_icg (1 sinks) 4 levels up, from 134.4/99.9 to 13.0/37.5 ps against its aim at SS/FF

Ordering each chain by clock leaf cut the changes of leaf along the pipe's
chains from 3,397 to 650. The layout mode's multicycle on ``scan_en`` left the
pipe's scan enable tree to its 5 ns requirement: the repair buffers fell from
2,966 to 2,019. The pipe's hold buffers into the SRAMs fell from 943 to a
handful, on scan inputs from 584 to about 200.

The top's first layout stopped at global route with hold at -3,832 ps: one
multicycle of five from ``scan_en`` had moved the hold check of the
``clk_reg`` registers by four register periods. The exceptions now go by
capture clock, with the ``clk_reg`` hold counted at the capture end
(design review DR-25). The routed pipe then failed hold at FF by 6.9 ps on a
header input (``hdr_ts[34]`` with the -30 ps budget), and the flat timing
measured what the top leaves at every pipe pin (``port_minimum.txt``)::

   group         least at FF   where
   hdr input     20.6          u_pipe0/hdr_ts[13]
   reg input     31.3          u_pipe3/reg_req
   evt input     50.9          u_pipe3/evt_ready
   res input     50.8          u_pipe1/res_ready
   scan input     0.0          u_pipe0/scan_in[7]
   hdr output    21.1          u_pipe1/hdr_ready
   reg output    22.4          u_pipe3/reg_rdata[13]
   evt output     2.0          u_pipe1/evt_data[94]
   res output     0.5          u_pipe1/res_data[66]
   scan output    8.9          u_pipe1/scan_out[2]

Run 2: pipe budgets
-------------------

Budgets of 10 ps under those figures (rounded down to 5 ps) took the pipe's
hold buffers on input ports from 1,600 to about 150. Buffers on output ports
rose from 114 to 355, which led to run 3: in the repair stage the output
``evt_data[55]`` was held to a reference register clocked 29 ps after the
registers' mean at FF (178.3 ps against 149.0 ps). The constraints pick the
register nearest the mean as they are read, and the stages read them before
any parasitics, so the pick rested on ideal wires.

Run 3: parasitics before the constraints
----------------------------------------

Every stage behind the tree now estimates the wires' parasitics before it
reads the constraints, as sign-off reads the extracted ones first. Pipe hold
buffers fell to 1,045: 327 on input ports, 459 between registers (most into
the hash register from the header registers, 53 ps of skew between two gated
branches), 235 on scan inputs. The top kept 3,102, of which 2,131 on its
header inputs: a port path has no clock path in common with the register that
its budget counts from, so the 5% early and late derates of the whole
insertion delay (about 24 ps at FF) add to its hold check, with the 8 ps of
uncertainty and the register's hold time. The ECO's margins held: key
register +137.6 ps, hash register +76.7 ps (``margins_SS.txt``); the flat
timing gave +114.9 ps of setup at SS into the SRAMs and +28.6 ps of hold at FF.

Run 4: port registers ahead of the mean (taken out)
---------------------------------------------------

Clocking the port registers ahead of the mean, by moving their gates up
(15 ps for the pipe's window input gate, 20 ps for the top's first spine
stage), only moved the hold buffers downstream. In the pipe the port paths
lost 164 and the paths that the port registers launch gained 152. At the top
the header ports lost 193 and the paths from the first spine stage gained
986. Both leads were taken out; the mechanism stays, with empty lists.

Run 5: outline, and no padding
------------------------------

The pipe's outline was re-derived at 54% from run 3's growth of 10.8%
(4,156 um2 of cells with scan twins to 4,606 um2 at global route): 724 rows
of 1,812 sites, a core of 97.848 x 195.480 um. Hold repair's log at the top's
global route showed 1,401 buffers for 52 failing ends: the router's repair
pads ends that already meet its margin. Told to repair only the ends that
miss it, the top's global route added 311 hold buffers instead of 1,544 (top
2,141 in all), and the pipe ended at 818.

Run 6: hold delay cells
-----------------------

The platform's dont-use list bars the hold delay cells (HB1xp67 to HB4xp67)
with its smallest sizes. At FF an HB4xp67 gives about 36 ps, a BUFx2 about
15, and a header port path short of 30 ps took two or three buffers. Allowed
for hold repair alone, they took the pipe's hold buffers to 197 and the top's
to 1,072. On the first try of this run the smaller outline overflowed global
route by one M3 track in the SRAM channel's mouth beside the lower SRAMs
(117% of what detailed routing can fill at (25.1, 83.2) um); the channel went
from 14 to 15 um, within the plan's "about 14", and routed without overflow.

The flat timing of run 6 failed in three places, each mended in run 7:

* hold at SS on the top's header inputs, -10.2 ps at
  ``g_pipe[0].u_inflight.g_entry[2].entry_stamp[27]``: in the flat session
  the mean clock arrival counts the pipes' registers too, and without the
  padding the top kept 5 ps;
* hold at FF inside the routed pipe, -3.4 ps from ``scan_in[2]``: detailed
  routing took 8.6 ps from the global-route figure of +5.2 ps;
* ``res_ready``: the top now left 39.6 ps, under the 40 ps budget, which the
  budget table's check caught.

Global route now repairs hold to 12 ps in the pipe and 15 ps at the top, and
the budgets were taken again from run 6's top with the same 10 ps margin.

Run 7
-----

With 15 ps at the top's global route, 1,813 ends were short of the margin and
hold repair added 1,440 buffers (2,365 in all); the top's margin is 10 ps,
and its core-clock inputs (headers, stream readies, scan inputs and
``rst_n``) are repaired from 10 ps before the mean in the layout mode alone.
The routed levels, at their own runs' final reports: pipe +22.1 ps setup at
SS and +8.7 ps hold at FF, top +18.2 ps and +2.7 ps. The flat timing passed
every run, with setup +13.9 ps at SS and hold +6.2 ps at FF (func), +28.6 ps
of hold at SS, and every pipe port group within its budget; the least minimum
delays at FF that the top leaves are in the integration notes' budget table.
(A first run 7 with 15 ps at the top's global route read +11.3 ps and +8.4
ps.)
Into the key register the routed pipe keeps +119.4 ps at SS and into the hash
register +80.6 ps (``margins_SS.txt``), against 70. Into the SRAMs the flat
timing gives +109.3 ps of setup at SS and +17.5 ps of hold at FF, and out of
them +89.0 ps of setup at SS.

This is the flow of commit 0844a58, whose layouts the sign-off runs of
runs/recovery-signoff judge.
