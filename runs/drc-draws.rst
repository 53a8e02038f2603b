drc-draws: more windows of the frozen layouts under the kit's deck
===================================================================

At these sizes the sign-off command runs the kit's DRC deck on a fifth of the
die's windows, drawn by its seed: 47 of the pipe's 231 windows and 241 of the
top's 1,204. The whole runs used the first draw. To see more of each layout,
``signoff run ... --only drc --seed N`` ran on the frozen layouts of commit
6187319 (the layouts of the whole runs, unchanged), each in its own folder
under ``build/signoff/``: seeds 2, 3 and 4 on the pipe, seeds 2 and 3 on the
top. Draws overlap, so together they cover less than the sum of their windows.

Every draw passed, with no marker of a rule beyond the eleven and fourteen
rules that stock blocks break too, which the command does not judge. The GDS
held every wire, via, pin and cell of its database in each draw.

Pipe (``mfc_pipe``), markers of the stock rules by draw:

.. list-table::
   :header-rows: 1

   * - rule
     - seed 1 (whole run)
     - seed 2
     - seed 3
     - seed 4
   * - V5.M6.AUX.2
     - 6,072
     - 6,439
     - 6,056
     - 5,655
   * - V4.M5.AUX.2
     - 5,706
     - 5,696
     - 5,918
     - 6,011
   * - M1.S.2
     - 3,053
     - 2,978
     - 3,056
     - 2,418
   * - V2.M3.AUX.2
     - 2,702
     - 2,699
     - 2,597
     - 2,559
   * - LIG.S.4-5
     - 2,683
     - 2,515
     - 2,637
     - 2,130
   * - M4.S.5
     - 1,580
     - 1,802
     - 1,595
     - 1,430
   * - M5.S.5
     - 321
     - 318
     - 279
     - 271
   * - M4.S.3, M4.S.4
     - 10, 8
     - 24, 16
     - 22, 18
     - 20, 12
   * - V0.S.1
     - 19
     - 15
     - 25
     - 12
   * - LIG.LISD.S.7
     - 0
     - 8
     - 12
     - 0
   * - total
     - 22,154
     - 22,510
     - 22,215
     - 20,518
   * - beyond the stock rules
     - 0
     - 0
     - 0
     - 0

Top (``mfc_top``, with the four routed pipes in its GDS):

.. list-table::
   :header-rows: 1

   * - rule
     - seed 1 (whole run)
     - seed 2
     - seed 3
   * - V7.M8.AUX.2
     - 60,580
     - 61,492
     - 61,056
   * - V4.M5.AUX.2
     - 32,328
     - 32,525
     - 33,089
   * - V5.M6.AUX.2
     - 24,804
     - 26,236
     - 24,724
   * - V6.M7.AUX.2
     - 23,250
     - 23,446
     - 23,328
   * - V2.M3.AUX.2
     - 14,540
     - 13,759
     - 13,730
   * - M1.S.2
     - 11,071
     - 11,856
     - 11,521
   * - LIG.S.4-5
     - 10,235
     - 10,939
     - 10,653
   * - M4.S.5
     - 3,529
     - 3,937
     - 3,485
   * - M5.S.5
     - 1,346
     - 1,418
     - 1,332
   * - LIG.LISD.S.7
     - 156
     - 64
     - 0
   * - V0.S.1
     - 141
     - 103
     - 92
   * - M4.S.3, M4.S.4
     - 100, 40
     - 119, 47
     - 116, 50
   * - GATE.S.1
     - 17
     - 22
     - 11
   * - total
     - 182,137
     - 185,963
     - 183,187
   * - beyond the stock rules
     - 0
     - 0
     - 0

The top's draws ran for about two hours each, beside other work; the pipe's
for 18 to 30 minutes. Not checked: the windows that no draw picked, and the
SRAMs, which have no layout in the platform and are read as their LEF pins.
