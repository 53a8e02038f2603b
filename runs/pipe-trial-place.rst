Pipe trial placement: key-to-hash margin
========================================

The first placement of the whole pipe RTL at W = 128 (RTL of commit 213b1e2
with the cache side then in progress, flow of commit b7791e2) met timing at SS
with a worst setup slack of +15.1 ps, but the paths into the hash register
kept only 9.4 to 19.3 ps, against the 70 ps that the flow-label ECO needs.

::

   u_front.u_select.key_field[104]/QN   SDFHx1      100.8 ps
   INVx1, AO32x1, XOR2x2                           219.8 ps
   FAx1 /SN x 4 (slews 114 to 180 ps)              580.3 ps
   u_front.u_hash.lookup[37]/D          arrival 899.6, required 909.0, slack 9.4

Synthesis had built the CRC's XOR trees from full adders used as three-input
XORs, each 150 to 186 ps at the weak FAx1's slew. The signature bits also
carried the zero-signature test, four more levels, in front of the hash
register.

Fixes, both in commits 213b1e2 and 650a390: the full adder is barred in
synthesis (the XOR trees then map to XOR2 and XNOR2 cells), and the
zero-signature test moved behind the hash register, where the cache's request
register takes it with a cycle to spare.

.. list-table::
   :header-rows: 1

   * - paths at placement, SS
     - before
     - full adder barred
     - and the test moved
   * - key register to hash index bits
     - 9.4 ps
     - 192.5 ps
     - 122.4 ps
   * - key register to signature bits
     - 19.3 ps
     - 49.4 ps
     - 135.5 ps
   * - into the key register (data pins)
     - not read
     - not read
     - 66.3 ps

The third column is the run on the complete pipe RTL (commit 5c5c28c), whose
larger cache side moved the front's cells. The key register itself was still
short of 70 ps there::

   u_front.u_walker.payload_select[8]   fanout 20 and 28 through buffers   289 ps
   14-way byte pick and class choice (AND5, OA222)                        212 ps
   class steering each key byte, fanout 37 and 13                         225 ps
   u_front.u_select.key_field[254]/D    arrival 863.5, required 929.8, slack 66.3

The select stage made two dependent choices in one cycle, first the offset
and then the class. The inner stage now keeps the classes of the offset that
the walker chose (the walker's choice is registered a cycle earlier and cannot
change before the key loads), so the select stage steers the key bytes from a
register (commit after 5c5c28c, "pick the chosen offset's classes in the inner
stage"). The pipe bench passes every run and the placed netlist is proved
equal to the RTL.

.. list-table::
   :header-rows: 1

   * - placement, SS
     - before
     - after
   * - into the key register
     - 66.3 ps
     - 263.8 ps
   * - into the hash register
     - 122.3 ps
     - 113.6 ps
   * - setup WNS (``rst_n`` into the output queue)
     - 10.6 ps
     - 6.3 ps
   * - standard cells
     - 26,312
     - 26,025

The hash register's figure moved with placement; its logic did not change.
These figures come from placement with estimated wires and ideal clocks, so
they are estimates until the routed run.
