Clock tree and hold repair
==========================

The clock tree is built from the ``clk`` pin at the north centre, with SLVT buffers and clock wires
estimated on M5. The SRAM clock pins are taken off the net before the tree is built and hung on the
register tree afterwards. With the tree in place the constraints are read again, so that the port
delays count from the mean clock arrival, and setup and hold are repaired with both the SS and FF
libraries loaded. The targets at SS are an insertion delay of at most 350 ps and a skew of at most
80 ps over every register and macro clock pin, and hold must be met at both corners. The fakeram
inputs ask for 50 ps of hold at every corner.

Insertion and skew below are the late arrivals of the rising edge at SS, derates included, as
``flow/clock_report.tcl`` measures them. Runs cts-1 to cts-4 were made on the netlist of d1e9320.

Run cts-1: stock tree, 15 ps hold margin
----------------------------------------

The tree builder aimed at a 32.6 ps slew at the registers and made 9,799 buffers in 11 levels. Hold
repair with a 15 ps margin found 31,463 endpoints short of the margin and stopped at its limit of
buffers (20% of the cells) after 32,302 of them.

Most of these endpoints were scan inputs (``SI``) fed straight from the previous flop, which meet
hold at 0 ps but not at 15 ps. The stage then stopped on eight AHB-Lite inputs that drive nothing
(``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``). They are listed as unconstrained endpoints once
their input delays name a reference pin, and are now left out of that check.

Run cts-2: 5 ps hold margin
---------------------------

Hold repair took 29,869 cells, and the clock report failed:

.. code-block:: text

   registers    41288     284.8  ...   368.3
   macros          24     208.3  ...   354.5
   insertion 368.3 ps (limit 350), skew 160.0 ps (limit 80), estimated parasitics
   FAIL: clock insertion and skew at the slow corner

Two faults showed. The macros had been hung on the nearest tree net that drove anything but buffers,
which included nets that feed clock gates, one level above the gated registers, so that one macro was
clocked 80 ps before any register. Setup repair had also moved the latest registers to 368 ps, because
it changes the tree where that gains slack. The tree itself spread 37 ps.

Run cts-3: 60 ps slew, 32 sinks a leaf, tree held
-------------------------------------------------

A slew aim of 60 ps at SS and at most 32 sinks a leaf took the tree to 2,864 buffers in 9 levels, with
a latency of 276 to 304 ps by the tree builder. The aim at SS is meant to keep the clock slew at TT under the
60 ps that sign-off allows on ASAP7. The tree's buffers were held (``dont_touch``) during
repair, and each macro went onto the register leaf net nearest its clock pin. Hold repair then met its
buffer limit again, with 30,296 buffers, and hold stayed at -25 ps (SS) and -16 ps (FF). The worst
hold paths run from the input ports to their first register:

.. code-block:: text

   phy_rx1_data[174] (in)                         251.33   (reference register 244.20 early)
   g_channel[1].u_rx.input_data[174]/CLK          328.01   (late, with 10 ps uncertainty)
   slack (VIOLATED)                               -91.78   before hold repair, corner ss

The port delays are 0 ps at ``-min`` from the mean arrival, and the early and late derates apply to the
reference register and the capturing register apart, so every input needs its own hold delay: about
40 ps at FF and up to 90 ps at SS for the PHY inputs at the south edge, whose registers are the latest
in the tree. The macros, on leaf nets with an extra 10 to 20 um of wire, came out later than their
registers (295 to 348 ps), which makes their hold worse.

Run cts-4: macros one level up, delay cells for hold
----------------------------------------------------

Each macro now joins the net that feeds the register leaf buffer nearest its pin, so it is clocked
about one buffer ahead of the registers around it, and the leaf nets carry no macro wire. The ASAP7
delay cells (``HB1xp67`` to ``HB4xp67``, barred from synthesis and placement) are freed for hold repair
alone, and its buffer limit is 40% of the cells. Hold was met at both corners with 15,017 cells, and
the macros came out 15 ps ahead of the registers on average.

Runs cts-5 and cts-6: tree limits and macro nets
------------------------------------------------

Runs cts-1 to cts-4 bounded the tree with a skew limit of 50 ps and a slew aim of 60 ps, which the
layout tool takes as options of ``clock_tree_synthesis`` beyond the common ones. Runs cts-5 and cts-6,
on the netlist of 667ed6d, set a clock-path transition limit of 60 ps in their place. The tree builder
then aimed at a slew of only 46 ps and made 8,785 buffers.

Run cts-5 also hung each macro only on a feed net that drives leaf buffers alone. Few such nets lay
near the macros, some macros were wired 100 um or more, and the clock report read 495.3 ps insertion
and 212.2 ps skew. Run cts-6 went back to the feed net of the nearest leaf buffer and still read
375.7 ps and 92.7 ps, with the registers alone spread from 288 to 376 ps.

The two limits are therefore passed in ``CTS_OPTIONS`` from the tool's make include, and the flow
scripts keep to the common commands. Without them the tree misses both clock targets.

SRAM hold
---------

The macros are clocked early only by the one buffer that the feed net gives, and the rest of the
50 ps is met with hold cells. A buffer level is worth about 20 ps at SS but only about 10 ps at FF, where
hold binds. Clocking the macros early enough to meet 35 ps of hold at FF without cells would take
three levels, about 70 ps at SS, and the skew would exceed 80 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - tree buffers
     - insertion (ps)
     - skew (ps)
     - hold cells
     - hold SS / FF (ps)
   * - cts-2
     - 9,799
     - 368.3
     - 160.0
     - 29,869
     - 11.0 / 5.1
   * - cts-3
     - 2,864
     - 348.4
     - 79.4
     - 30,296 (limit)
     - -25.0 / -16.0
   * - cts-4
     - 2,864
     - 325.2
     - 64.7
     - 15,017
     - 10.0 / 5.0
   * - cts-6
     - 8,785
     - 375.7
     - 92.7
     - 20,951
     - 19.9 / 10.0
   * - final-2, extracted
     - 2,737
     - 333.1
     - 79.4
     - 30,978
     - 19.0 / 6.9

Runs cts-6 and final-2 were made on the netlist of 667ed6d, the others on that of d1e9320. Final-2
took the tree limits of cts-4 and a hold margin of 10 ps, raised from 5 ps after extraction had
left the fast corner 3 ps short (see the routing record). Its hold cells are those of the tree stage
(22,626) and of the routing stage (8,352).

Not checked here: the shift mode, in which sign-off times the scan paths at 100 MHz, and the port
skew check of sign-off. The PHY input registers at the south edge are the latest in the tree. In
final-2 the latest of them (``g_channel[1].u_rx.input_data[144]``) is clocked 41 ps after the mean
of all registers, while sign-off holds registers on port paths to 5% of the period (44 ps) or 30 ps
of the mean.

Run final-6 (commit 9d13352, rebuilt unchanged at 2f6ec27) keeps the same tree settings. At SS on
extracted wires the registers' clock pins arrive between 268.9 and 338.1 ps and the macros' between
258.9 and 297.9 ps, so insertion is 338.1 ps and skew 79.2 ps (``make clock-report``). The macro
clocks stay early, inside the register spread, and the fakeram hold of 50 ps is met by hold cells:
22,634 inserted at the tree stage (2,196 of the 3,780 macro inputs are driven by one) and 27,428 on
global routes, most of them on scan inputs. The final netlist holds 48,282 hold cells of 197,947.
Hold at FF is +6.1 ps.

Run final-9 (commit 8f86572) keeps the tree settings on the new grid, input buffers and scan enable
tree, and misses both limits by a little: insertion 351.1 ps and skew 86.2 ps at SS on extracted
wires. The 99th percentile of the registers is 326.5 ps; the latest pin is an outlier:

.. code-block:: text

   9   44.2  128.8   59.3 1133.2 ^ clkbuf_leaf_429_clk/Y (BUFx4_ASAP7_75t_SL)
   9    9.1   36.2   55.7 1188.9 ^ clkbuf_leaf_875_clk/Y (BUFx4_ASAP7_75t_SL)
                36.3    1.1 1190.0 ^ u_rsp_xbar.b_skid_valid[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The tree builder had put a BUFx4 on a net of 44 fF, whose 129 ps of slew cost the branch about 25 ps.
Run clk-1 rebuilt the same commit with BUFx4 left out of the tree's buffer list: insertion 319.3 ps and
skew 65.1 ps, both met, with setup +41.1 ps at SS and hold +14.4 ps at SS and +4.4 ps at FF by the
flow's timing, routing clean and one global-route edge two tracks over. Its tree stage inserted 20,753
hold cells (2,202 of the 3,780 macro inputs driven by one). The change was not taken into this
layout, because the whole sign-off run whole-2 judges final-9; it is the first fix for the next
layout.

Run final-10 (commit 9438439) takes clk-1's buffer list into main, with buffers on the two AHB-Lite
outputs that logic drives as the only other change. ``make clock-report`` on its routed database gives
insertion 325.3 ps and skew 71.3 ps at SS on extracted wires (registers 269.0 to 325.3 ps, macros 254.0
to 279.7 ps), both met. The flow's timing gives setup +29.8 ps at SS and hold +13.4 ps at SS and +4.7 ps
at FF; the ECO stage swapped no cell.
