Mutant survivors of the frozen RTL
==================================

The sign-off mutant check draws 30 mutants of the whole design and 20 of its
control logic at each level, and runs the bench on each. On the frozen
RTL three draws (seeds 1, 2 and 3) left 24 mutants that no run told apart
from the design. Each one got a bench case that kills it, or, where no port
can see the change, it was applied by hand to a copy of the RTL under
``build/survivors`` and every bench run of its level (the plusargs of
``designs/<level>.json``) was made on the copy. A killed mutant was applied
by hand in the same way and seen to fail with the new case. It had passed
the bench before, in the check's own run or by hand.

Mutants killed
--------------

.. list-table::
   :header-rows: 1

   * - draw, level, number
     - mutant
     - case that kills it (run)
     - first error with the mutant applied by hand
   * - 2, pipe, 8
     - the sweeper ignores a lookup write to the word it has just read (``collide`` stuck at 0 in its check state)
     - a flow for every SRAM 0 address under a one-tick timeout, at random for three sweeper passes (cache)
     - a flow's next ID repeats a generation (result ``..2b3c..``, expected ``..333c..``)
   * - 3, pipe, 2
     - the truncation limit of an inner IPv4 decode without ports at offset 38 reads 64 instead of 76
     - every candidate offset with each inner decode, cut at its end offset and one byte short (pseudowire)
     - a header of 64 to 75 bytes comes out ``PW_IPV4`` instead of ``TRUNCATED``
   * - 3, pipe, 4
     - bit 8 of entry 0's generation is lost when that entry is chosen
     - nine flows of one bucket pair in turn, until every entry is past generation 256 (cache)
     - the new ID's generation drops by 256 and the evicted ID is wrong
   * - 2, top, 16
     - the result merge takes an idle port 0's ``hdr_ts`` as its horizon
     - idle ports show junk, their last start's timestamp or zero on ``hdr_ts`` (every run)
     - ports 1 to 3 never drain, in all 12 runs
   * - 3, top, 11
     - pipe 2 takes label 9 for GAL in slot 10, and label 13 there for a plain label
     - labels 7 and 13 and their one-bit neighbours in every slot, on every pipe (cache)
     - pipe 2 gives another flow ID (the service label differs)
   * - 3, top, 14
     - pipe 1's sweeper matches lookup writes to every word but its own
     - the SRAM 0 case above, on every pipe (cache)
     - a flow's next ID on pipe 1 repeats a generation
   * - 3, top, 30
     - pipe 2 takes ethertype 0x8048 for MPLS
     - the MPLS and VLAN ethertypes and their one-bit neighbours after zero to two tags, on every pipe (cache)
     - a ``NOT_MPLS`` header is looked up
   * - 3, top, 31
     - pipe 3 sees entry 2 live when its stamp and the window's low end first differ in bit 7
     - each entry expiring at exactly the timeout with the two first differing in each of bits 0 to 7, on every pipe (cache)
     - an expired flow hits on pipe 3

The pipe bench now also meets the pipe forms of the top's survivors. Labels 9
and 13 in slot 10 and the 0x8048 ethertype fail its pseudowire run, every
entry expiring at each of the 12 stamp bits (entry 2 at bit 7, entry 5 at
bit 11 and entry 0 at bit 0 were tried) fails its aging run, and the gap
rule at each bit of the two 64-bit tick compares (the check that a tick is
not earlier than the previous one at bits 0 and 42, the end of the timeout
at bits 0 and 20) fails it too. Each of these passed the bench before.

Mutants that stay
-----------------

These change nothing that a port can show, or nothing within a bench run.
Each was applied by hand, and every run of its level passed on the copy.

.. list-table::
   :header-rows: 1

   * - draw, level, number
     - mutant
     - why the ports cannot show it
     - by hand
   * - 1, pipe, 5
     - the sweeper's entry 1 keeps an expired entry when the window's low end and the stamp share bits 11:8 and first differ in bits 7:6 (``greater[19]`` is bits 7:6 of the compare tree)
     - A lookup judges liveness with its own check, so a kept expired entry matters only if it lives until its 12-bit age wraps below the timeout. The window moves through the mutant's band (at most 192 ticks) and then about 4,096 - T more ticks, which at a stamp shift of 2 or more take over 11,000 cycles, and the sweeper visits the word again within its 8,192-cycle pass and empties it. As the specification's Sweeper section says, results never depend on when the sweeper ran.
     - 12 of 12 pass. The new boundary case made the mutated check keep the watched flow at 4 visits, other cases at 6 more.
   * - 1, pipe, 22
     - byte 75 of a header that starts at its last beat keeps the input's byte 11 when that beat is beat 2 with 1 to 11 bytes (a length of 65 to 75)
     - Byte 75 is read only by the decodes at offsets 50, 58 and 66 (inner fragment, inner ethertype, protocol) and as a key byte. Every class that reads it ends at 76 or later, so the header is ``TRUNCATED`` whatever the byte holds.
     - 12 of 12 pass, with 5,758 such headers (5,738 with a non-zero byte). Keeping every byte past the length in the last beat also passes.
   * - 1, top, 17; 2, pipe, 15; 3, pipe, 12
     - class code 0 is looked up (bit 0 of ``CLASS_IPV4`` inverted, or the lower test stuck at true)
     - No header ever gets class 0, since the override, the outer and stack checks and both decodes give codes 1 to 13.
     - 12 of 12 pass at each level. At the top the changed test never met a lookup of class 0.
   * - 1, top, 20
     - the clock of pipe 0's first result slice, entry 0, is inverted at its clock gate
     - The entry loads on the falling edge the value that it would load on the next rising edge, since its data and enable come from flops. The slice reads an entry only while it is valid, never in the cycle it is written. This is a half-cycle timing path, for static timing to find.
     - 12 of 12 pass. The entry differed from an unmutated copy on 7,176 rising edges, never while read as valid.
   * - 1, top, 29
     - ``request_address`` bit 2 reads 1 from the second ``clk_reg`` edge after a start
     - The bridge takes the request fields on the first ``clk`` edge after the start, when the address is still right. A new start needs an idle bridge, and a reset ends the access first.
     - 12 of 12 pass. The address bit was wrong on 178,318 ``clk`` edges, and none of the 921 requests taken had a wrong address.
   * - 2, pipe, 27
     - the sweeper starts at word 4 after a reset
     - The cache is all zero after the clear, and the pass still visits every word.
     - 12 of 12 pass
   * - 2, pipe, 97 (control)
     - the sweeper's advance is ``write_now | collide`` in every state
     - The sweeper writes back every word it checks, also an unchanged one, and skips a word that a lookup writes on the edge it would read. A lookup's write empties the expired entries of its word itself, and every write-back still yields to a lookup write of its word. The pass stays within 8,192 cycles (the sweeper's assertion).
     - 12 of 12 pass
   * - 2, pipe, 107 (control)
     - the epoch, the previous tick and the view registers ignore the reset
     - After the clear every entry is zero, so no epoch can make one live or stale, and the first lookup's gap test can only empty an empty cache.
     - 12 of 12 pass
   * - 2, top, 8
     - pipe 2's sweeper writes back every word it checks
     - as for pipe 97 of the same draw
     - 12 of 12 pass
   * - 2, top, 97; 3, top, 100 (control)
     - bit 30 (27) of pipe 0's ``MISSES`` stuck at 0
     - The counter first sets bit 27 after 2^27 misses, 537 million cycles at full rate.
     - 12 of 12 pass
   * - 3, top, 1
     - pipe 2's check that a tick count is not earlier than the previous one ignores bit 42
     - Only a tick count that goes back across bit 42 shows it. At the top timestamps never decrease on a port (the specification's Merge section), so no top run sends one. The pipe bench kills the pipe form.
     - 12 of 12 pass
   * - 3, top, 97 (control)
     - pipe 0's key register loads on every edge
     - Its inputs hold from the select stage until the hash register takes the key, so it holds the same value on that edge.
     - 12 of 12 pass
   * - 3, top, 98 (control)
     - pipe 1's ``hdr_ready`` also drops in the cycle before a waiting header starts
     - The lost cycle never delays a start (the workload still takes a header every 3.999 cycles), and the specification bounds the wait of a complete header, not the cycles in which ``hdr_ready`` is high.
     - 12 of 12 pass

Bench cases added
-----------------

.. list-table::
   :header-rows: 1

   * - level, run
     - case
   * - pipe, cache
     - a flow in entry 0 or 1 of its word met by idle sweeper passes at one tick below, at and one tick past the timeout, which hits only below it
   * - pipe, cache
     - nine flows of one bucket pair in turn past generation 256
   * - pipe, cache
     - a flow for every SRAM 0 address under a one-tick timeout, at random for three sweeper passes
   * - pipe, pseudowire
     - every candidate offset with each inner decode cut at its end offset and one byte short
   * - pipe, pseudowire
     - labels 7 and 13 and their one-bit neighbours in every slot, and the MPLS and VLAN ethertypes and their one-bit neighbours after zero to two tags
   * - pipe, aging
     - each entry expiring at exactly the timeout, with the stamp and the window's low end first differing in each of the 12 bits
   * - pipe, aging
     - the gap rule at every bit of the two 64-bit tick compares
   * - top, every run
     - junk, the last start's timestamp or zero on an idle port's ``hdr_ts``
   * - top, cache
     - the end offset cuts, the label and ethertype neighbours, the generation wrap and the SRAM 0 sweeper case on every pipe, and the expiry case for stamp bits 0 to 7

No bench run was added, so each level keeps its 12 runs.

Results
-------

At the end the check ran once more at each level with the default draw
(``--only design,bench,mutants``, ``build/signoff-dev/survivors-*-mut``).

::

   PASS  mutants      2 of 2 items passed, 261 s
           note: survivor 5 (all): rtl/pipe/mfc_compare.sv:39: u_cache.u_sweeper.g_entry[1].u_check.u_low.greater[19] stuck at 0
           note: survivor 22 (all): rtl/pipe/mfc_front_window.sv:302: '6'(k % 32) < last_bytes' stuck at 1 [...]
   PASS  mutants      2 of 2 items passed, 717 s
           note: survivor 17 (all): rtl/common/mfc_pkg.sv:31: bit 0 of a constant inverted in 'code >= CLASS_IPV4' [...]
           note: survivor 20 (all): rtl/common/clock_gate.sv:9: [...] clk inverted at pin CLK of [...] u_entry_gate.u_icg
           note: survivor 29 (all): rtl/top/mfc_reg_slave.sv:170: u_reg_slave.request_address[2] stuck at 1 [...]

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - pipe mutants, all and control (seed 1)
     - 28/30, 20/20
     - 28/30, 20/20
   * - top mutants, all and control (seed 1)
     - 27/30, 20/20
     - 27/30, 20/20
   * - pipe mutants, all and control (seed 2)
     - 27/30, 18/20
     - 28/30, 18/20, counted by hand
   * - top mutants, all and control (seed 2)
     - 28/30, 19/20
     - 29/30, 19/20, counted by hand
   * - pipe mutants, all and control (seed 3)
     - 27/30, 20/20
     - 29/30, 20/20, counted by hand
   * - top mutants, all and control (seed 3)
     - 25/30, 17/20
     - 29/30, 17/20, counted by hand
   * - pipe bench, all runs (``rtl_simulation_s``)
     - 3.4 s
     - 6.0 s
   * - top bench, all runs
     - 11.9 s
     - 14.3 s
   * - longest run (watchdog at 120,000 edges)
     - not measured
     - pipe cache 97,000 edges, top cache 84,000 edges

The survivors of the default draw are the five that stay above, so its
figures do not move. The seed 2 and 3 draws were not run again, so their
figures after the change count the hand-applied mutants, and seed 3 at the
top (83.3% before, against the 85% bar) rests on that count.

Weak points found
-----------------

* The top bench reached the pipes' insides far less than the pipe bench, so
  pipe mutants drawn at the top survived there (seed 3 fell to 83.3%,
  below the 85% bar). The cases above now run on every pipe, but the
  expiry case covers only stamp bits 0 to 7 at the top, since time cannot
  step back there.
* The top bench drove random values on an idle port's ``hdr_ts``, which
  read as an unbounded horizon and hid the merge fault above.
* No case made the sweeper meet a lookup writing the word it had just read,
  and no case crossed a power of two in the full tick counts.
* Counter bits above bit 15 cannot be reached in a bench run, so mutants on
  them always survive.
* ``tb/run.sh`` builds into ``build/tb``, which is shared by every checkout
  of the build folder, so two checkouts running it at once overwrite each
  other's build.

Re-draws on the new benches
---------------------------

The seed 2 and 3 draws were run again at both levels on the benches above
(``build/signoff/{pipe,top}-mut2-s{2,3}``). Only the benches differ from the
earlier draws, and every bar is met.

.. list-table::
   :header-rows: 1

   * - figure
     - counted by hand
     - re-drawn
   * - pipe mutants, all and control (seed 2)
     - 28/30, 18/20
     - 28/30, 18/20
   * - pipe mutants, all and control (seed 3)
     - 29/30, 20/20
     - 29/30, 20/20
   * - top mutants, all and control (seed 2)
     - 29/30, 19/20
     - 28/30, 19/20
   * - top mutants, all and control (seed 3)
     - 29/30, 17/20
     - 29/30, 16/20

The eight mutants killed above are all caught in the re-draws, by the cache
and pseudowire runs, and top 16 of seed 2 by the idle ``hdr_ts`` case, first
in register_reset_read. Every survivor but two is an earlier row that stays.

.. list-table::
   :header-rows: 1

   * - draw, level
     - survivors
     - row above
   * - 2, pipe
     - 15, 27, 97 and 107 (control)
     - 2, pipe, 15 (class code 0), 2, pipe, 27, 2, pipe, 97 and 2, pipe, 107
   * - 3, pipe
     - 12
     - 3, pipe, 12 (class code 0)
   * - 2, top
     - 8, 23 and 97 (control)
     - 2, top, 8 and 2, top, 97, with 23 new
   * - 3, top
     - 1, 92, 97, 98 and 100 (control)
     - 3, top, 1, 3, top, 97, 3, top, 98 and 3, top, 100, with 92 new

The two new ones can be seen at the ports. Each was applied by hand to a
copy of the RTL under ``build/survivors2``, in the one instance that the
check names, and every top run passed on the copy. On the benches of the
earlier draws the copy fails merge_order with the first error of the check's
own run there, where both were caught.

.. list-table::
   :header-rows: 1

   * - draw, level, number
     - mutant
     - what the ports show
     - by hand
   * - 2, top, 23
     - entry 1 of pipe 1's first event slice loads whenever the write pointer names it, also while both entries are full
     - With both entries full and the slice held, entry 1 is the older one and takes the event that the pipe shows behind it, so a miss event is replaced by a later event or a marker.
     - 12 of 12 pass. The earlier bench fails with pipe 1's header 489 given another event.
   * - 3, top, 92 (control)
     - pipe 0's event output register loads when it is full rather than when it is empty (``~evt_valid`` inverted)
     - While ``evt_ready`` is low, a waiting event overwrites the held one, and a push into the empty register is lost and the previous event repeated.
     - 12 of 12 pass. The earlier bench fails with pipe 0's header 498 given another event.

Mutant 23 acts only when pipe 1's first event slice is full, and 92 only
when pipe 0's is, since that slice drives the pipe's ``evt_ready``. These
pipes have two output stages, so the event lane and both slices, six entries
in all, must fill with miss events while ``evt_ready`` is low. Markers leave
the merge without room, so only merge_order's rounds with ``evt_ready`` at 15
and 20% come near. The
idle ``hdr_ts`` case draws one more random number per port and edge, so
every run now sees other stimulus. On the earlier bench merge_order met the
condition of 23 on 42 edges (41 with other data waiting) and that of 92 on
51. On the current bench it meets that of 23 on 2 edges, each time with the
same data waiting, and that of 92 never. The event output of pipes 0 to 2
never meets a low ``evt_ready`` while it has an event, in any run, whereas
the result slices of every pipe fill often in merge_order, core_reset and
random.

The case that kills both now ends the top bench's merge_order run, after
its six rounds, since the top bench has its 12 runs. In four rounds,
``evt_ready`` is held low for 200 cycles while every port sends 12, 13, 12
and 13 new flows back to back, and is then raised until the run drains. The
ports stall once their event paths are full. Each entry of every first
slice is the older one in some round, and since every header misses, a
replaced or lost event differs from the model's. The existing
checks (each event against the model, and no event changed before its
transfer) then fail. The six earlier rounds draw the same numbers as before,
so the case only adds stimulus. The run was built with Verilator on the
frozen RTL and on the two mutated copies, seed 1: the RTL passes, and
mutant 23 fails with 8 errors from edge 15,642 (pipe 1's header 755 given
another event, then a miss without its miss event) and mutant 92 from edge
15,649 (pipe 0's header 751). On this bench the command's own draws, ``signoff
run signoff/mfc_top.toml --only mutants --seed 2`` and ``--seed 3`` (in
``build/signoff-dev/top-mutants-seed2-evhold`` and ``-seed3-evhold``), catch
both: seed 2 leaves 8 and 97 (control), 29 of 30 and 19 of 20; seed 3 leaves
1, 97, 98 and 100 (control), 29 of 30 and 17 of 20. Every survivor left is a
row above. The release run drew seed 1 again (runs/release-1.0).

The pipe's seed 2 and 3 draws were run again with the command at 1.6d on the
frozen RTL and the unchanged pipe bench (``signoff run signoff/mfc_pipe.toml
--only mutants --seed 2`` and ``--seed 3``, in
``build/signoff-dev/pipe-mutants-seed2`` and ``-seed3``): seed 2 leaves 15,
27, 97 and 107 (control), 28 of 30 and 18 of 20; seed 3 leaves 12, 29 of 30
and 20 of 20. These are the rows of the table above.
