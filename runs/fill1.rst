=============================================================
Run fill1: a repeated fill must leave the waiting lines alone
=============================================================

The interface specification, section Collisions, drops a fill for an index
that awaits no fill and counts it in STATUS fill_dropped, and nothing else may
change. On release 1.1's RTL a repeated fill overwrote the data of a line that
was already filled and waited for return credits: the unpacker wrote every
fill into the return buffer at the header's index before the core judged the
event, so the core dropped and counted the repeat while the row already held
its data.

Test
----

The bench run repeat_fill (seed 10) holds the L2's return credits after four
lines of the other module have returned, lets two or three reads of one module
fill and wait, and has the far end send one waiting line's fill again with
other data, 1 to 46 ns after the line's own fill: each waiting line in turn, at
five delays, in both modules, 50 cases. Each case reads STATUS fill_dropped
over the ring, which must rise by one, then returns the credits, and every
waiting read must return its own line with ret_error 0.

.. list-table::
   :header-rows: 1

   * - RTL
     - Grade
     - Simulator
     - Result
   * - release 1.1 (commit ``5fdefed``)
     - 1.475 GHz
     - Poppy, Verilator
     - ``BENCH FAIL``: 31 and 30 of 50 cases returned the repeat's data
   * - release 1.1 (commit ``5fdefed``)
     - 1.6 GHz
     - Poppy, Verilator
     - ``BENCH FAIL``: 30 of 50 cases in both
   * - unpacker fix (commit ``2a98e2e``)
     - both
     - Verilator, in the sign-off command's bench check
     - ``BENCH PASS``, and the other nine runs pass

The second or third waiting line lost its data at every delay. The first
waiting line, already held in the macro outputs, kept it, except once at
1.475 GHz in Poppy, where a repeat 1 ns after its fill gave it the repeat's
first half. fill_dropped counted every repeat on both RTLs.

Fix
---

The return engine registers each module's awaited flags (valid, sent and not
got). The unpacker synchronizes them on its forwarded clock, writes a fill
header's row only if the index's flag is set and no fill has written the row
since the flag rose, holds the row until the flag falls, and flips the
fill-done toggle for every fill as before (specification, sections Data flow
and Hand-over and returns). The fill latency, the fourth core edge after the toggle
and the hazard cycle are unchanged: the latency run's checks pass, and the
figure bench_fill_latency_cycles stays 8 at both grades.

Not covered by the run: a repeat that overlaps the original fill's header, a
repeat after the line has returned and its index is reused, lines with writes
on them, and one waiting line alone. The bound on which the fix rests (the
awaited flag crosses into the rx clock before the read's own fill can arrive)
is argued in the specification and not proved.
