Hold margin at FF: flow against sign-off
========================================

The ECO stage swaps cells on hold paths at FF to a slower flavour of the same footprint until the
flow's own timing reads 12 ps or more. On the layout of final-11 the flow read +12.0 ps at FF, and
sign-off read +8.5 ps in runs whole-6 and whole-7. We looked for the 3.5 ps.

Cause
-----

Both name the same worst path, from ``ahb_haddr[12]`` to ``u_regs.request_address[12]``. The flow's
path was reported with the expanded clock (script in the record of trial hold-1 below) and compared
stage by stage with sign-off's report of the FF corner:

.. list-table::
   :header-rows: 1

   * - part of the path at FF
     - flow (ps)
     - sign-off (ps)
     - effect on slack (ps)
   * - reference register clock (port budget)
     - 159.9
     - 160.5
     - +0.6
   * - input port to D pin
     - 57.4
     - 58.8
     - +1.4
   * - capture clock at the flop
     - 193.0
     - 198.5
     - -5.5
   * - slack
     - 12.0
     - 8.5
     - -3.5

The libraries, derates and the ports' driver agree. The capture clock differs from the second tree
level down (``clkbuf_2_0_0_clk`` alone gives 3.2 ps), and there the net's load differs:
``clknet_2_0_0_clk`` carries 20.43 fF in the flow's SPEF and 21.54 fF in sign-off's, with 7.09
against 8.23 fF of coupling. Sign-off extracts the DEF with the open extractor, the kit's rules file
and the kit's via resistances. The layout tool's own extraction, from its database or from the same
DEF, gives other values net by net (377.8 pF in all against 350.5 pF). Running the open extractor on
the final DEF of final-11 with the kit's rules and ``setRC.tcl`` gave a SPEF equal to sign-off's in
every line but the date.

Fix
---

``flow/extract.tcl`` now runs the open extractor on the routed DEF and on the final DEF, and the
ECO stage, the final timing and the clock report read its SPEF. The final timing also reads each
corner in a session of its own, as sign-off does. The ECO margin stays at 12 ps.

Trial hold-1
------------

The ECO and final stages of commit ea1fafd were run on a copy of final-11's routed database, and
sign-off's ``slack`` check was run on the result (``signoff run ... --only slack``).

.. list-table::
   :header-rows: 1

   * - figure at FF (hold) or SS (setup)
     - final-11 (flow)
     - whole-7 (sign-off)
     - hold-1 (flow)
     - hold-1 (sign-off)
   * - hold at FF before the ECO
     - 4.7
     -
     - 1.2
     -
   * - hold swaps
     - 31
     -
     - 50
     -
   * - hold at FF after the ECO, ECO stage
     - 12.0
     -
     - 9.5
     -
   * - hold at FF, final timing
     - 12.0
     - 8.5
     - 7.0
     - 8.5
   * - hold at SS
     - 18.7
     - 19.6
     - 19.6
     - 19.6
   * - setup at SS
     - 29.7
     - 30.6
     - 30.6
     - 30.6

With sign-off's parasitics the flow read 1.2 ps before the ECO, which is what the earlier 4.7 ps
less the 3.5 ps predicts. The ECO then swapped 50 cells and left three endpoints under 12 ps where no
swap keeps the 60 ps setup reserve. The worst of them is the same AHB-Lite path, which stays at
8.5 ps in sign-off, because its two cells are an RVT input buffer and a slew buffer whose setup
slack is below the reserve.

The path is read three ways now. The port budgets hang on the register whose clock arrival is
nearest the mean at every corner loaded:

- the ECO stage loads both corners, takes a register at 164.1 ps at FF and reads 12.1 ps,
- the final timing loads FF alone, takes a register at 159.0 ps and reads 7.0 ps,
- sign-off takes a register at 160.5 ps and reads 8.5 ps.

The open timer, run on the final DEF with FF alone, also reads 7.0 ps, so the last 1.5 ps is not the
tool. It was not found. The flow's final figure is now 1.5 ps below sign-off's, where it was 3.5 ps
above. The ECO stage's own figure still reads port paths high, because it needs both corners in one
session to keep the setup reserve at SS.

Run whole-8, ``make signoff`` on a clean checkout of e516a17, rebuilt the same final DEF as trial hold-1
and read hold at FF +8.5 ps on the same path in both modes, where the flow's final timing of the run read
+7.0 ps.

Not checked: the other hold paths under 12 ps were not compared one by one with sign-off.

Probe ff-order-1: the order of parasitics and constraints
---------------------------------------------------------

The final timing reads the constraints, and with them picks the reference register of the port
budgets, before it reads the SPEF, so the pick is made on the database's wire estimate. Probe
ff-order-1 timed whole-8's final database at FF alone (the same final DEF, on a copy of commit f3db8d9)
with the SPEF read first, and once more also read again after the constraints:

.. list-table::
   :header-rows: 1

   * - session
     - reference register
     - its early arrival at FF, ps
     - hold of ``ahb_haddr[12]``, ps
   * - final timing, constraints before the SPEF
     - (not recorded)
     - 159.0
     - 7.0
   * - SPEF first, and again after the constraints
     - ``u_rsp_xbar.r_skid[0][144]``
     - 162.4
     - 9.5
   * - sign-off (run whole-8, its effective SDC)
     - ``u_req_xbar.skid[0][220]``
     - 160.5
     - 8.5

Reading the SPEF first moves the pick, but to a third register, and the figure to 1.0 ps above
sign-off's. Reading the SPEF once more after the constraints gave the same 9.5 ps. The session
gives a mean clock arrival of 175.0 ps at FF (late); the four sessions so far took four registers,
whose early arrivals lie between 159.0 and 164.1 ps, so the hold of a port path moves by up to
5 ps with the pick. How many registers lie near the mean was not counted. The flow keeps its order,
whose figure lies below sign-off's, and the cause of the remaining difference in the pick was not
found.
