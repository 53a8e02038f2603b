Top sign-off: whole runs on the frozen pipe
===========================================

The top was rebuilt on the views of the frozen pipe (runs/pipe-signoff) and
run whole by the sign-off command with ``--record`` (8 cores, twice the
command's time-outs, ``build/signoff/mfc_top``). The first run, on the
layout of commit d35d906 with the configuration of commit ac69000, took 53
minutes and failed four checks:

::

   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed2, seed3, ones: %Error: mfc_sweeper.sv:169: Assertion failed in mfc_top_tb.dut.u_u_pipe0.u_cache.u_sweeper.pass_bounded
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.6096 % (at most 2.5), 18.3 mV at g_pipe[0].u_header_spine... (111.834, 383.94)
   FAIL  drc          3 of 4 items passed
           fail rule/V1.S.3: 186 of 'Min. corner-to-corner spacing between two V1 instances ...' at (157.93, 327.53) in mfc_top ...; stock blocks have none
   FAIL  levels       0 of 1 items passed

Causes and fixes:

- gatesim. At the top the pipe's reset comes through a register, which powers
  up high for one cycle in the random and all-ones starts, while the pipe's
  RTL assertions judged state that no reset had cleared yet. The pipe's
  assertion blocks now wait for a reset to have been seen (commit 27f45e4).
  The blocks lie outside synthesis, so the pipe's netlist and layout did not
  change, but its whole run was repeated on the new RTL and passed with the
  same figures. That RTL change during the top's run is also what failed
  ``levels``.
- ir. VSS dropped 2.61% at the north spine, where the header spine's
  registers sit, against the top's 2.5%. The drop at the pipes' pins was 12
  to 15.6 mV of the 18.3, so most of it lay in the M7 to M9 mesh between the
  bumps. M8 and M9 now carry a pair of straps every 10.8 um in place of
  21.6 um.
- drc. Every V1.S.3 marker lay in the spine, where the top had M1 rails
  alone. The pipe, which doubles its rails on M2, had none, and the stock
  platform has M2 rails too. The top now has M2 rails as well.

The second run, on the layout of commit 82c9c64 (the grid change), took 60
minutes and passed:

::

   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 54 points of power.sources; VSS at the 40 points of power.sources
   PASS  drc          3 of 3 items passed
           note: the deck ran on 241 of the die's 1204 windows; --seed draws others
           note: 182137 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS mfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup WNS at SS
     - +52.6 ps
     - +40.4 ps (``hdr0_ts[54]`` into the result merge)
   * - hold WNS at FF
     - +2.9 ps
     - +3.0 ps
   * - IR drop, VDD and VSS
     - 2.61% on VSS
     - 0.90% and 1.45%
   * - V1.S.3 markers in the drawn windows
     - 186
     - 0
   * - power at TT, the four pipes at their own run's 20.46 mW
     - 98.9 mW
     - 99.0 mW
   * - cells of the top's own, synthesized and placed
     - 18,888 and 30,905
     - 18,888 and 29,988
   * - clock latency and skew at SS
     - not kept
     - 375 ps and 16 ps
   * - lines, branches, mutants (all and control)
     - 100%, 100%, 27/30 and 20/20
     - the same

The die is 278.856 x 429.84 um with a utilization of 73.9% counting the
pipes. Drop summed over both levels is 1.686% (pipe 0.239%, top 1.446%)
against 3%. The drc ran on a fifth of the die's windows, as the command does
for a die of this size. The power and IR figures rest on the SRAM's
typical-only view, so they are estimates.

Three mutants survive at the top, as in every earlier draw: a class
comparison in pipe 3's cache (code 0 never reaches the cache with a lookup),
an inverted clock into one result-slice entry's clock gate (the entry loads
half a cycle early, but only while it is not the slice's output), and bit 2 of
the held register address (the bridge copies the address on the first
``clk`` edge after a start, before the held value matters). Each was applied
by hand to a copy of the RTL, and all twelve top runs pass on each, as the
reasoning says, so no test at the ports can catch them.

The project's own checks on this layout: ``make flat_timing`` (setup +29.7 ps
at SS, hold +3.6 ps at FF, +47.0 ps at the least across a pipe boundary),
``make gatesim`` (all 40 chains shift at their lengths, every control output
known from the second edge after reset), and ``make targets`` (all ten
targets met), each with its self-test failing on bad inputs as it should.

The floorplan's guard on the header pins was seen to stop the flow: with the
row planned 61 um wide in a scratch copy, the floorplan stage ended with
``pin hdr0_valid at x 108.960 lies beyond the spine (109.428 to 169.476 um)``.

Finally ``make signoff`` ran end to end on the files of commit 3b154e0 in 92
minutes. No stage was rebuilt, the committed feed points equalled the ones
written from the layouts, both whole runs passed with their figures within
the recorded ones (``SIGNOFF PASS mfc_pipe: 29 passed``, ``SIGNOFF PASS
mfc_top: 30 passed``, the record check included), and flat timing, the
gate-level checks, the target check and their self-tests passed.
