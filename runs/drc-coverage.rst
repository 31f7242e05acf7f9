DRC coverage
============

Sign-off's drc check runs the flow's KLayout deck on a draw of the die's 10 um windows, 190 of 946 at
the default draw, and ``--seed`` draws others. We ran the check four times more on the final GDS of
run whole-8, each with its own seed and ``--out``, beside the whole run:

.. code-block:: text

   signoff run signoff/d2da.toml --only drc --seed N -j 3 --out build/signoff/drc-seedN    (N = 1 to 4)

The runs read a build of commit c12b25e stopped after its hand-off step (the first start of whole-8),
whose final DEF is the same file as whole-8's and whose GDS differs from whole-8's only in the time
stamps of its library and cell records. Two earlier starts of seeds 1 and 2 were stopped when memory ran
short beside the whole run, and do not count.

``flow/drc_windows.py`` places each run's windows by the densest layer that stays within a window,
counts the distinct ones and sums the markers by rule from each run's ``drc/violations.txt``. It fails on
a run folder without window files or without a report, and was seen to do so on an empty folder.

Results
-------

.. list-table:: Windows and markers by run
   :header-rows: 1

   * - run
     - windows
     - new windows
     - violations
     - stock markers
   * - whole8
     - 190
     - 190
     - 0
     - 181,132
   * - seed1
     - 190
     - 130
     - 0
     - 184,312
   * - seed2
     - 190
     - 91
     - 0
     - 181,291
   * - seed3
     - 190
     - 76
     - 0
     - 184,662
   * - seed4
     - 190
     - 43
     - 0
     - 183,486

That is 530 distinct windows of 946. Markers by rule:

.. code-block:: text

   rule  whole8  seed1  seed2  seed3  seed4
   GATE.ACTIVE.S.4  1  0  1  2  0
   GATE.S.1  11  11  11  22  0
   LIG.LISD.S.7  48  28  44  88  48
   LIG.S.4-5  12993  12769  12751  13526  13476
   M1.S.2  13255  12989  12982  13794  13632
   M4.S.3  125  139  152  134  138
   M4.S.4  81  89  102  96  90
   M4.S.5  5412  5556  5272  5532  5504
   M5.S.5  1865  1689  1816  1924  1704
   V0.S.1  1536  1512  1479  1642  1692
   V2.M3.AUX.2  92080  92123  91448  91821  92455
   V4.M5.AUX.2  91  29  42  50  15
   V5.M6.AUX.2  35413  36238  35416  36417  34964
   V6.M7.AUX.2  7945  8820  8617  8260  8575
   V7.M8.AUX.2  10276  12320  11158  11354  11193

No marker lies outside the rules that stock blocks break too (``drc_violations`` is 0 in every run),
so nothing needed a fix in the flow. The stock markers fall in the same 15 rules or fewer in every
draw, at much the same count per draw, and two rules, V2.M3.AUX.2 and V5.M6.AUX.2, hold about two
thirds of them.

Not checked: the other 416 windows, and the SRAMs, which are black boxes in the GDS.
