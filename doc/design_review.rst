Design review
=============

The plan was read against the requirements before any design work, by
reviewers who had no part in it and were given only the requirements and the
plan. They worked concrete cases through it by hand and reported only faults
that they could show. A second reading of the plan later added DR-14 to DR-18.
The plan for spare cells and the metal-only ECO (Floorplan, power and
clocking, Spare cells and the metal-only ECO) was read the same way, by a
reviewer who had no part in it, and gave DR-28 to DR-37.
Every finding below is fixed in the specification. The last column names the
bench run, assertion or layout run that covers it, and says so where that run
is still to come.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - With W = 128, a 4-beat header A of a new flow is followed at once by a
       1-beat header B of the same flow. B's lookup would start two cycles
       after A's and read the SRAMs before A's write, so both miss and the flow
       gets two entries, two IDs and two events. B's copy into the parse buffer
       would also overwrite A's while A is still being decoded.
     - Lookups start at least S cycles apart. A complete header waits in the
       window with ``hdr_ready`` low, behind one skid beat, until S cycles
       after the previous start.
     - pipe bench run ``back_to_back``; the assertion ``lookup_spacing`` in ``mfc_cache``
   * - DR-2
     - serious
     - A flow hit every millisecond stays cached while other buckets churn.
       A 20-bit flow counter would hand its ID to a new flow after 2^20
       misses, and the host would see two live flows under one ID.
     - The flow ID is the entry's location (11 bits) under a 9-bit
       generation, which is the victim's generation plus one.
     - pipe bench run ``churn``, which checks every flow ID and generation; pipe bench run ``cache`` for victims, expiry and signature collisions
   * - DR-3
     - serious
     - With a timeout of 1,000 ticks, flow F is hit at stamp 100, the port goes
       quiet and F returns at 4,300, which is 204 in 12 bits. F would hit with
       its old ID although it is 4,200 ticks old, and with traffic in between
       the outcome would depend on whether the sweeper had reached F's word. A
       hot flow writing SRAM 0 in every slot would also starve the sweeper
       there.
     - Lookup writes empty the stale entries of their word. The sweeper only
       zeroes signatures, has a bounded pass and never loses a word to a
       lookup. The timeout leaves room below the wrap, a timestamp gap of a
       timeout or more or a change of ``AGING`` empties the cache, and the gap
       is measured on the full timestamp (see DR-14).
     - pipe bench run ``aging``: the timestamp jump, a hot flow on one SRAM for more than a sweeper pass, timeout changes between headers
   * - DR-4
     - serious
     - (a) Port 0 has header A at cycle 0 and port 1 header B with a later
       timestamp at cycle 16. A merge that waits for a head on every lane
       releases A at about cycle 35, against 19. (b) With port 0 all misses
       and ports 1 to 3 all hits, the other event lanes never get a head, so
       port 0's events never leave, its FIFOs fill and the result merge stops.
     - FIFOs of in-flight timestamps per pipe and stream give each lane a
       horizon. The pipe puts a progress marker on the event bus for every
       header without a miss, and the merge drops markers after ordering.
     - top bench runs ``staggered`` (a) and ``one_port_misses`` (b); the merge-order check on every output of every run
   * - DR-5
     - serious
     - In the FAT ECO, the stack 16001, 1000 (in a range of 1000 to 1999),
       flow label 633805 with bottom of stack, then control word, inner
       Ethernet and IPv6. Taking the bottom label as the service label puts
       it out of range, so the header is never looked up, and a wider key
       does not help.
     - The walker range-checks every slot. A pseudowire is found at the last
       kept label or the one above it, in which case the last is the flow
       label. The frozen design parses past it and the ECO adds it to the key.
     - pipe bench run ``pseudowire``, with and without FAT, on the frozen RTL (one flow ID for two flow labels) and on the ECO's patched RTL (two flow IDs)
   * - DR-6
     - serious
     - A register reset of one ``clk_reg`` cycle hits while the ``clk`` half
       waits for a pipe read A. The master issues read B at once, A's late
       acknowledge completes B with A's data, and a write can be acknowledged
       before it is made.
     - The ``clk`` half stays busy until its access is acknowledged and
       discards that acknowledge. The AXI ready outputs stay low after a
       register reset until the ``clk`` half is idle.
     - top bench run ``register_reset_read``
   * - DR-7
     - serious
     - A core reset drops a header after two beats, and after the cache clear
       the MAC sends beats 3 and 4 without a start. If the top and the pipe
       count that tail differently, one lane keeps an in-flight header that
       never resolves and the merge stops.
     - The top and the pipe share one framing rule. Beats before a start are
       dropped, a start inside a header ends it as ``MALFORMED`` with a
       result, beats past W are dropped, and every started header yields one
       result and one event-bus entry.
     - top bench run ``core_reset``
   * - DR-8
     - serious
     - Pipe ports are flop to flop, and with minimum delays of 0 an SDFHx1 at
       FF has about 16 ps of hold slack before skew. View and balancing errors
       of 23 to 27 ps leave flat hold at about -7 to -11 ps on some 630 nets
       of each copy, while each level passes alone.
     - The pipe budgets carry minimum input and output delays of -30 ps.
       Views are written one corner a session from an SDC without a driving
       cell, and flat hold at SS and FF with all four copies gates the top.
     - ``make flat_timing`` on the routed levels with all four copies: no negative slack; hold at FF across the pipe boundary +46.7 ps at the least (``scan_in`` into ``u_pipe0``), pipe to top +48.0 ps; hold inside a copy equal to the pipe alone
   * - DR-9
     - minor
     - One XOR2 level at SS takes 45 to 59 ps with derate, more than the 40 ps
       first kept for the ECO.
     - 70 ps of setup slack is kept at SS into the key and hash registers,
       with placement room near the walker and key builder. The frozen layout
       holds no spare cells, so the ECO places its new cells in free sites.
     - routed slack at SS of +137.8 ps into the key register and +100.3 ps into the hash register on the frozen layout; after the ECO +137.5 ps and +17.4 ps (``make margins-mfc_pipe``, ``make margins-mfc_pipe_eco``, runs/pipe-eco). The ECO took 83 ps there, more than the 70 ps kept, since its new cones are placed and routed among fixed frozen cells and wires.
   * - DR-10
     - minor
     - Two pipes of 192 um plus a 12 um channel in a 430 um die leave gaps of
       17 um, breaking the 12 um channel rule. Header pins spread along the
       north edge would push about 510 wires a side through a 12 um gap.
     - The die is about 270 x 416 um and the header pins lie inside the
       spine's north span.
     - the floorplan check, ``make check-mfc_top``, and the target check, ``make targets``: a channel of 11.856 um and every header pin over the spine
   * - DR-11
     - minor
     - The pipe's own run was fed along whole M6 straps, while the top feeds
       them only under its M7 straps, so the drop between straps was counted
       nowhere. A 1% and 2% split also gave the pipe far more than it needs.
     - The drop is split 0.5% pipe and 2.5% top. The pipe's run is fed where
       the top's M7 straps cross it, placed symmetrically for R0 and MY, and
       the SRAM clocks are gated to their access edges.
     - the whole sign-off runs at the planned feed points: pipe 0.239%, top 1.435%, 1.674% together (runs/closure-signoff, ``make targets``)
   * - DR-12
     - minor
     - With per-pipe enables as global registers on ``rst_reg_n``, a register
       reset alone stopped or started pipes.
     - The enable lives in each pipe's page, on ``clk``.
     - top bench run ``register_reset``
   * - DR-13
     - note
     - Three top chains of about 2,000 flops set the shift time, against pipe
       chains of about 700.
     - Eight top chains, first planned at about 1,000 flops each and now at
       about 1,260 for the seven ``clk`` chains, from the measured 8,825
       ``clk`` flops.
     - ``make gatesim``: every chain of both levels shifts at its stitched length (pipe 684 to 686 flops, top 1,260 to 1,262 and 183 in chain 39)
   * - DR-14
     - serious
     - With one tick of 1 us a pass takes about 9 ticks, so a timeout of
       3,000 was accepted. Flow A is written at stamp 0, another flow arrives
       at 2,900, the port goes quiet and A returns at 4,900. The gap of 2,000
       is below the timeout and A's age reads 804, so A would hit although it
       has been idle for 4,900 ticks.
     - A timeout is taken only if twice the timeout plus one sweeper pass is
       below 4,096 ticks, and the gap between looked-up headers is measured
       on the full timestamp.
     - pipe bench run ``aging`` (the refused timeout of 3,000 at shift 10, and the flow that returns after its stamp has wrapped); top bench runs ``cache`` and ``quiet_port``
   * - DR-15
     - serious
     - With a timeout of 1,000 ticks, port 0 is quiet for 1,500 ticks and then
       sends one header. Emptying 256 words of each SRAM before its lookup
       puts its result about 266 cycles after its last beat, and its
       timestamp holds lane 0's horizon, so the other ports stall too.
     - The cache is emptied at once by adding one to an epoch kept in the
       entries' location bits. Entries of an older epoch count as empty until
       the sweeper clears them.
     - pipe bench run ``aging`` and top bench run ``quiet_port``: the first header after a gap longer than the timeout meets the uncontended latency, and the other ports do not stall
   * - DR-16
     - serious
     - Software enables pipe 0 only and port 1 offers a header with timestamp
       100. Whether a stopped pipe holds ``hdr_ready`` low or discards
       headers, 100 is pushed into the in-flight FIFOs and never popped, so
       lane 1's horizon stays at 100 and pipe 0's results are held for ever.
     - A disabled pipe accepts every header and returns a ``DISABLED`` result
       and a progress marker, without a lookup. The enable is sampled at a
       header's first beat.
     - top bench run ``disabled``: at least 300 DISABLED results while the other ports' results keep their order
   * - DR-17
     - serious
     - Two customers share tunnel label 16 and use pseudowires 1001 and 1002
       in a range of 1000 to 1999, and the ingress router gives both the flow
       label 1500. Testing the bottom label first makes 1500 the service
       label, so both get one key and one flow ID. In 16/7/1500 over IPv4 the
       entropy label 1500 is in range at the bottom, so plain IP is taken for
       a pseudowire.
     - The range tests apply after removing the entropy label indicator, the
       entropy label and GAL. When the last two kept labels are both in
       range, the upper is the service label and the lower the flow label.
     - pipe bench run ``pseudowire``
   * - DR-18
     - serious
     - Pipe 1's lane head has timestamp 100 while pipe 0's header with
       timestamp 100 is still in flight. The horizon rule releases pipe 1
       first, while the tie rule says pipe 0 goes first, so the order depends
       on header length and stalls, and the two streams can differ.
     - A head leaves only if its timestamp is strictly earlier than every
       lower-numbered lane's horizon and no later than every higher-numbered
       lane's, in-flight horizons included.
     - top bench run ``merge_order`` (equal timestamps, first beats on one edge, headers of different lengths) and the order check in every top run

Review of the hold, scan-enable and power recovery
--------------------------------------------------

The recovery plan (floorplan and clocking document, section "Hold,
scan-enable and power recovery") was read by one reviewer who had no part in
it, given the requirements, the architecture plan and the floorplan and
clocking document, and asked to hunt faults across the levels with concrete
cases. The reviewer worked from the documents alone and estimated the ASAP7
delays; the last column gives the run or check that settles each case, with
its figure where a run has given one.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-19
     - serious
     - A register clocked at the mean launches straight into an SRAM input
       at FF: 40 ps of lead and about 19 ps of clock to output against 50 ps
       of hold and 8 ps of uncertainty leave almost nothing once on-chip
       variation takes the branches apart, and whole-level moves can land
       short of 40 ps.
     - Hold repair stays on every SRAM input and pads what the lead leaves;
       the tree stage's log gives the lead reached at each corner. The
       macro's derate applies to its delays, not to its hold check.
     - FF hold into the SRAMs in the flat timing (``srams.txt``) and at
       sign-off; recovery run 3: 4 hold buffers into the SRAMs against 943,
       +28.6 ps at FF
   * - DR-20
     - serious
     - An SRAM gate moved about 80 ps earlier takes that time from the setup
       check of its own enable, which the plan did not weigh.
     - The gate's enable is a timing check of the clock-gate cell, which
       the flow's setup repair and sign-off time like any other endpoint; a
       move that broke it would show as setup slack at SS.
     - setup at SS in the global route, routed and sign-off reports of the
       pipe (recovery run 3: +23.4 ps at global route)
   * - DR-21
     - moderate
     - SRAM setup was argued from an FF figure; at SS the write-data and
       address paths lose the lead.
     - Quote and check the SS slack into the SRAMs.
     - flat timing at SS, ``srams.txt``: recovery run 3 leaves +114.9 ps
       into the SRAMs and +189.0 ps out of them
   * - DR-22
     - moderate
     - A gate moved near the root drives its SRAM over a long wire, so its
       clock slew could break the limit at SS.
     - The SRAM gates stay beside their macros, sized ICGx8DC; only their
       clock input moves. Clock slew stays a sign-off check.
     - sign-off ``clocks`` (clock-pin slew) on the pipe
   * - DR-23
     - moderate
     - Budgets taken before the top's own clock changes would not cover
       them, and the minimum delay is measured at the first cell inside the
       copy, not at the pin.
     - The budgets were taken from the top built with its clock plan and
       trimmed delay cells, and ``make flat_timing`` fails wherever the top
       leaves less than a budget at FF, in func and shift, so every later
       top is held to them. The wire from a pin to its port buffer is under
       a picosecond.
     - ``pipe_budgets.py`` in ``make flat_timing``, its least-minimum
       column
   * - DR-24
     - moderate
     - In shift, with ``scan_en`` free, the functional ports are timed too;
       a minimum delay there that differs from func would fail hold, and the
       func-derived minima say nothing of ``scan_en`` and ``scan_in``.
     - Both modes source the same budgets; ``scan_en`` and ``scan_in`` are
       measured in the shift runs and held to the scan group's budget.
     - the shift rows of the pipe budget table (``scan_en`` leaves 156 ps at
       FF in recovery run 1, against a budget of -10 ps)
   * - DR-25
     - moderate
     - One multicycle of five from ``scan_en`` would give the ``clk_reg``
       registers five register periods and move their hold check; the first
       layout run failed global route at -3,832 ps on exactly that.
     - Separate exceptions by capture clock: five ``clk`` periods with hold
       on the launch edge, and two ``clk_reg`` periods counted at the
       capture end (``-end`` for the hold too), which leave 3 ns from a
       ``clk`` launch, less than shift's 5 ns.
     - the top's global route hold in the layout mode; sign-off shift mode
   * - DR-26
     - moderate
     - Ordering the runs by first meeting can change a chain's last flop,
       and buffers put on the old scan connections would be left behind.
     - The chain keeps its flops, length and end cell (buffer or inverter);
       its last flop may change and the listing says which. Dangling
       buffers on old scan connections are removed in the same step, before
       any hold repair.
     - ``make gatesim``: every chain shifts at its length from the new
       ``scan_chains.txt``
   * - DR-27
     - moderate
     - The 70 ps kept into the key and hash registers for the flow-label ECO
       is in no step's acceptance, and moving gates can take from it.
     - The margins report of the routed pipe is part of ``make targets``,
       which fails under 70 ps.
     - ``reports/margins_SS.txt`` (recovery run 3: key +137.6 ps, hash
       +76.7 ps); ``mfc_pipe_eco`` sign-off

   * - DR-28
     - serious
     - Spare groups placed before global placement in the flow of both
       levels give the frozen pipe 396 more cells and a new placement, so
       ``make`` no longer rebuilds release 1.1's signed-off databases, and
       the flow-label ECO, its list of removed cells, the feed points and
       every level's records must be made again.
     - Release 1.2 takes the spares as a new baseline and signs every level
       off again with them: the flow-label ECO is re-applied with the same
       scripts on the new frozen pipe and its generated lists are
       regenerated by their generators. Releases 1.0 and 1.1 stay buildable
       from their commits (README, Rebuilding a release).
     - release 1.2's run of ``make signoff SIGNOFF_OPTIONS=--release``
       (still to come); ``make eco-frozen`` and ``make power-sources`` on the
       new layouts
   * - DR-29
     - serious
     - 0x9100 followed by 0x8847 gives NOT_MPLS under the specification's
       outer header (tags are 0x8100 and 0x88A8) and on the frozen and
       flow-label levels, but an MPLS class on the metal-ECO'd pipe; the
       plan cites a specification section that does not exist yet.
     - The change belongs to release 1.2's scope alone and stands in its own
       patch with its specification text, model and bench changes; the
       frozen and flow-label designs keep 0x9100 as a non-tag, which their
       benches test as a one-bit neighbour of 0x8100, and the doubly patched
       benches turn that case around.
     - the frozen and flow-label benches (``special_ethertype``); the
       doubly patched benches on the RTL (CI) and on the routed netlist
   * - DR-30
     - serious
     - (a) A V1 via has an M1 pad, so every spare pin that is connected or
       taken off its tie net changes M1. (b) Nets of the header registers'
       cone carry M5 wires and V4 vias (50 of 324), so a changed net routed
       again on M2 to M4 loses them. (c) The plan named the layers that may
       change, but the frozen check's ``layers`` names layers that must stay
       unchanged.
     - The fix search draws only on nets whose wires lie on M1 to M4, the
       spares and the tie nets included, and the changed nets are routed on
       M2 to M4; ``[frozen] layers`` of ``mfc_pipe_metal`` names M5, M6, V4
       and V5, which must stay as they are, and M1 may change by via pads.
     - ``mfc_pipe_metal`` sign-off, frozen check: base layers, pins, pin
       order, outline, clock tree, M5, M6, V4 and V5 with 0 changes
       (runs/spares); the router moved two untouched nets' V4 and V5 vias
       until the held nets were made special while it works
   * - DR-31
     - moderate
     - Synthesis builds both tag terms through a nibble compare that
       0x9100 breaks, and a fresh synthesis groups the bits differently, so
       a cut at equal nets can leave a 16-input compare a position to build
       from spares, with only four groups within 28 um.
     - The search no longer cuts the patched cone: it looks for the fewest
       two-input fixes (AND or OR of a start net with another start net) at
       load pins that reach the changed registers alone, on 20,480 chosen
       patterns, and holds them to a fresh draw; a fix joins one-bit nets
       read from the same registers and is repeated on the other register
       that holds the byte; the stage reports the spares used and their
       distance before routing.
     - ``scripts/eco_metal.py`` on the ECO'd pipe: three fixes, eight spares
       17 to 33 um away (six once each fix takes the form of fewer spares,
       runs/spares); the equivalence check of ``mfc_pipe_metal`` passes
       (an earlier form of the search found two fixes that matched every
       pattern and failed it); ``header_mpls`` +18.8 ps at SS in the flow's
       report
   * - DR-32
     - moderate
     - The chain-end inverters of the top's scan ports north of the pipes,
       outside the spine, lie 41.7 to 44.1 um from the nearest spare of some
       kind, over the planned 40 um.
     - The top's bound is 45 um: half the pitches and half a group inside
       the spine (33 um), and the scan port cells at the north corners; the
       lattice is given in die coordinates.
     - the floorplan check on the placed and chained top (44.2 um at most)
   * - DR-33
     - moderate
     - The floorplan check's scan checks take every SDFH, so the tied spare
       flops fail the scan enable, the chains before stitching and the sum
       of chain lengths.
     - The scan checks leave out the spare flops by their anchored names,
       and the spare check holds each of their inputs, clock and scan pins
       included, on the group's tie net with the output open.
     - the floorplan check on the placed and chained layouts; its self-test
       (an untied input, a moved group, a missing group)
   * - DR-34
     - moderate
     - The chain stitching stops on a spare flop, the tree stage's sweep
       deletes every buffer or inverter without a load (the spare ones too),
       the flow-label ECO gives a new flop the scan enable of the nearest
       flop, a spare one included, and its ``hold_frozen 0`` clears
       ``dont_touch`` on the spares.
     - Each of the four leaves the spares alone by name; the routed layouts
       are counted by ``make cell_count``, which fails unless every planned
       spare and tie cell is there.
     - ``make cell_count`` (spare counts); ``make gatesim`` on the ECO'd pipe
   * - DR-35
     - moderate
     - A change that uses a spare flop connects its clock to a leaf of the
       tree, which may have M5 and M6 wires, and the added sink fails the
       frozen check's clock tree.
     - A change that uses a spare flop lists it under ``[frozen] except``
       with its reason and takes a leaf routed on M4 and below. The 0x9100
       change uses no flop.
     - the metal ECO stage's report: NOR2, NAND2 and inverter spares, no
       flop used
   * - DR-36
     - minor
     - ``mfc_top_metal``, in the same form as ``mfc_top_eco``, leaves the
       top's layout as it was, where the frozen check stops.
     - Its frozen row and goal rows go into the pending list with a reason
       starting 'tool:' if the command stops the same way, with ``make
       eco_top_kept`` for that level standing in.
     - ``mfc_top_metal`` sign-off (still to come)
   * - DR-37
     - minor
     - The top has eight functional flops whose names end in
       ``spare_valid``, which a script matching ``spare_`` anywhere would
       take for spares.
     - Every script matches spares as ``spare_`` and a group number at the
       start of the instance name (after the copy's path in flat timing).
     - the floorplan check on the chained top: 26 spare flops, none in a
       chain
