Crossbar arbitration order
==========================

Runs synth-4, place-8, final-7 and eco-2, commits 8a1f46d (RTL), 8c2de9b (bench) and 2d9e97f (ECO
stage).

The interface specification now gives the order in which a port takes responses from several
channels: channel 0 first after reset, then the channel after the one last served. A new bench run
(``test=backlog`` with ``+order``) holds an R burst or a B on every channel for one port and releases
them in one cycle. On the RTL of 9d13352 it failed at once:

.. code-block:: text

   BENCH FAIL cycle 749: port 0 R order from channels 1111: response 0 came from channel 2,
   expected channel 0

Both crossbars rank each requester by its distance from the pointer, written as
``2'(q - int'(first))``. The size cast keeps the sign of the ``int``, so the compare was signed and
the order from pointer f was f+2, f+3, f, f+1. The requester served last then comes second, and two
busy requesters can hold off a third. The request crossbar had the same code. Both now take the
distance as a two-bit unsigned value, and the run passes with the order check on.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - cells (synthesis)
     - placed WNS at SS (ps)
     - routed setup at SS before the ECO (ps)
     - router violations
   * - place-7, final-6
     - 9d13352
     - 133,380
     - -4.5
     - -3.7
     - 0
   * - place-8, final-7
     - 8c2de9b
     - 131,512
     - 0.0
     - +7.1
     - 3

The new netlist met setup at placement. Detailed routing of final-7 stopped at its iteration limit
with three violations at one place on M4 (end-of-line spacing between nets ``_044793_`` and
``_082475_``). The ECO stage now takes out the wires of the nets in the router's report and routes
only those again, with every other wire kept: both nets routed clean in 17 s. The same stage made
eight threshold swaps for margin (+7.1 to +11.3 ps at SS). Hold at FF stays at +7.7 ps.

The mutation check on the bench of 8c2de9b (sign-off ``mutants``) caught
27 of 30 over all modules and 19 of 20 in control logic. The drain check of the backlog run covered
only channels 0 and 2, so a walker mutant on channel 3 lived; it now drains all four channels at
once and fails on whichever channel carries that mutant. The survivor left over all modules changes
the lock table's DECERR code from 4 to 6, which no channel uses either, so the two designs behave
alike at the ports.

Not checked here: the sign-off timing of this database, which the whole sign-off run reports.
