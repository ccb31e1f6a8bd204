=====================================================
Run full6: the 1.475 GHz grade's whole sign-off again
=====================================================

The intake change (commit ``052f592``) and the hold and ECO changes of the flow
reach the 1.475 GHz grade too, so its layout (flow run 29, files of commit
``49be711``) needs a whole sign-off of its own. This run is ``signoff run
signoff/ameland_d2d.toml -j 12 --record``, started at 02:57 in the working
checkout while the last two audit sessions of run release-1600 were still
running. ``--record`` was chosen because the layout's figures moved by more
than the record check's 2% from ``runs/signoff.csv`` (setup +10.8 ps against
+22.5 ps), and the record and release flags cannot be combined.

``make verify`` and ``make checks`` ran beside it on the same layout and all
passed: clock check (core insertion 351.3 ps and skew 58.5 ps at SS, fill
latency 8 core edges with the 9th spare at both corners), lane table, scan
shift through 16 chains (4,108 bits), shift proof, si proof, four-state reset,
equivalence of the final netlist with the RTL, utilization (65.6% placed),
SLVT share (15.7%), floorplan, scan and feed points.

Of the 23 sign-off checks that had ended, electrical failed and 22 passed::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst link[0].u_rx_core_reset.u_select/B2 0.3257 ns (at most 0.32),
            link[0].u_rx_pin_reset.u_select/B2 0.3234 ns (at most 0.32)
            fail slew/shift/SS: the same 3 pins

The pins are the scan_mode inputs of module 0's rx reset selects, which the
scan_mode net reaches without a repeater on this layout; the 1.6 GHz layout
passes the same check. The fix, a repeater on that net or a slew margin in the
placement's repair, needs another flow run and was not made; both items stand
in ``signoff/pending``. The checks that passed include slack (42
of 42: functional setup +10.8 ps at SS, hold +12.3 ps at FF, shift hold
+10.1 ps at FF), ir (2.37% on VDD, 1.64% on VSS), lvs, drc, routing, gatesim,
equiv, bench, coverage and mutants. The constraint audits, clocks, goals and
record had not ended when the session ended, so the run has no verdict, and
``runs/signoff.csv`` was not rewritten.
