=========================================================
Run rel12a-1600: the 1.6 GHz grade's release 1.2 sign-off
=========================================================

``make signoff GRADE=1600 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` in the
clean clone of commit ``6366492`` in which flow runs 33 and 1600-5 were built,
fast-forwarded to ``cbbe1f6``. It started at 11:03 on 2026-12-26, the only
whole sign-off on the machine until then, and was stopped at 12:00, while its
two timing audits were still running, so that the 1.475 GHz grade's second
release run could start; the command wrote no verdict line and no report.
Every check that had ended passed but one::

    PASS  lock, size, structure, placement, design, bench, coverage,
          crossings, grid, lvs, macros, electrical, parasitics, corners,
          slack, power, gatesim, ir, routing, rtl, equiv, mutants
    FAIL  drc          3 of 4 items passed, 1089 s
        fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1
        instances-both with a 5 nm M2 end-cap : 23nm' at (161.69, 198.62) in
        ameland_d2d; stock blocks have none
        note: the deck ran on 97 of the die's 484 windows; --seed draws others

Not judged: clocks, sdc, constrained, exceptions, goals and record. The
record check would have failed, as it did on the 1.475 GHz grade (run
rel12a-1475), on the two figures of the constraint audits, which run
rec13-1600 (``signoff run --only exceptions,constrained --record``, 11:11 to
12:17) renewed in commit ``df68ea3``; both checks passed there. A run of the
clocks check alone, started at 12:00 beside the 1.475 GHz grade's release run,
had not ended when this record was written.

The DRC marker
--------------

Two V1 cuts of the clock net ``clknet_leaf_261__021483_`` stand at
(161.676, 198.639) and (161.703, 198.603) um in the final DEF, 27 nm apart in
x and 36 nm in y, each at the end of an M2 branch of the same net. The deck
wants 23 nm corner to corner between two V1 cuts that both have a 5 nm M2
end-cap. The router's technology rules hold no such spacing within one net,
and its own marker count at this place is 0. The deck runs on a seeded draw
of 97 of the 484 windows, and the same draw judged the 1.475 GHz layout of the
same flow without a marker; other windows of either layout were not judged.
The row ``ameland_d2d_1600:drc:rule/V1.S.2`` in ``signoff/pending`` lists it.
No ECO for it was written in this session: a fresh route of the net with the
same pin access points would likely place the same two cuts, and a step that
finds such pairs from the routed wires and moves one access point is still to
be written.

The figures that did end:

.. list-table::
   :header-rows: 1

   * - Figure
     - rel12a-1600
   * - functional setup, worst (SS)
     - +10.2 ps from ``wr_addr[5]`` into the intake's S0 (run rec12-1600 on
       the same layout); +94.0 ps at TT, +134.8 ps at FF
   * - functional hold, worst (FF)
     - +12.8 ps
   * - shift hold
     - +9.8 ps at FF, +17.4 ps at TT, +31.1 ps at SS
   * - static drop
     - 0.874% on VDD and 0.896% on VSS at 229.3 mW
   * - mutants
     - the same four survivors as at 1.475 GHz, and mutant 105 proved
       equivalent
   * - bench
     - 42.667 GB/s tx and 42.669 GB/s rx on the workload; fill latency
       counted 8; repeat_fill passes

Own checks
----------

The make was stopped before its own checks. ``make clock-check GRADE=1600``
on the same layout in the working build folder::

    clock: slow core_clk insertion_max = 345.3 ps (limit 380) pass
    clock: slow core_clk skew = 46.0 ps (limit 60) pass
    clock: slow module1 insertion_plus_route = 44.9 ps (limit 515.0) pass
    clock: slow worst-phase fill latency 9 core edges
    clock: PASS, table in build/1600/reports/clock_check.txt

and ``make lane-table GRADE=1600``: ``lane: PASS, every lane inside its
budget``. ``make checks GRADE=1600`` passed on the placed design. The scan
simulation, the shift and functional-mode proofs, the four-state simulation
and equivalence were not run on this layout in this session.
