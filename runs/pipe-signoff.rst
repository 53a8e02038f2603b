Pipe sign-off: whole run on the frozen outline
==============================================

The last RTL change before freeze dropped the cache's stamp-window wrap at
2^64, which the coverage report showed no input reaches (commit dd5bc5f). The
outline was sized again with the growth measured on the first routed pipe
(18.5% in place of 15%, commit d35d906), since that pipe had come out at
54.75% utilization. The pipe was then rebuilt from synthesis to GDS and its
views, and the sign-off command ran whole on it with ``--record`` (8 cores,
24 minutes, ``build/signoff/mfc_pipe``, configuration of commit ac69000).

::

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 44 of the die's 220 windows; --seed draws others
           note: 22154 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 333 points of power.sources; VSS at the 370 points of power.sources
   SIGNOFF PASS mfc_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first routed pipe (runs/pipe-routed)
     - frozen pipe, whole run
   * - core
     - 98.604 x 197.37 um
     - 99.252 x 198.72 um
   * - utilization
     - 54.75%
     - 53.77%
   * - setup WNS at SS
     - +31.9 ps
     - +29.7 ps
   * - hold WNS at FF
     - +6.9 ps
     - +6.4 ps
   * - clock latency and skew at SS
     - 213 ps, 24 ps
     - 206 ps, 20 ps
   * - placed cells (synthesized)
     - 32,171 (24,149)
     - 31,930 (23,991)
   * - power at TT (SRAMs at 2 mW each)
     - not run
     - 20.5 mW
   * - IR drop, worst rail
     - 0.248%, fed over all M6 pins
     - 0.239%, fed at the 703 planned points
   * - lines and branches covered
     - not run
     - 100%, 100%
   * - mutants, all and control
     - 28/30, 20/20
     - 28/30, 20/20

The structure check first failed on 25 constant outputs and 10 unread inputs
(the reserved fields of the result and event entries, the pipe-number fields
that the top fills in, and the register data above bit 21). These are the
interface's formats, so they are listed under ``[[allow]]`` with that reason.

With the feed points where the top's M7 straps cross the pipe's M6 pins, the
drop rose from 0.248% to 0.262% on the first routed pipe (``--only power,ir``)
and is 0.239% on the frozen one, against the pipe's 0.5% share. The DRC ran
on a fifth of the die's windows, as the command does for a die of this size.
The power and every SRAM figure rest on the SRAM's typical-only view, so they
are estimates.

Setup slack at SS into the key register is +137.8 ps and into the hash
register +100.3 ps (``make margins-mfc_pipe``), against the 70 ps that the
plan keeps for the ECO. The first reading, +107.7 ps, left out the signature
bits of the hash register, whose worst is ``raw_signature[4]``.
