====================================================
Run rel-1600: the 1.6 GHz grade's whole sign-off
====================================================

``make signoff GRADE=1600 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` in a clean
clone of commit ``e66568c`` whose build folder was empty before flow run
1600-2 was built in it (``runs/flow.rst``). It ran from 07:03 to 09:34, the
only whole sign-off on the machine in that time. ``--record`` was chosen
because ``runs/signoff.csv`` had no row for the grade, so that a run with the
release bars could not have passed its record check. The 20 figures it wrote
are in ``runs/signoff.csv`` from commit ``2781969`` on.

The verdict::

    SIGNOFF FAIL ameland_d2d_1600 (not signed off): 27 passed; failed: clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

    FAIL  clocks       20 of 22 items passed, 9070 s
            fail slew/func/TT: 79.875 ps (at most 60), u_return.part[1].u_toggle_sync.bits[41].u_first/CLK; 50 of 19396 pins over
            fail slew/shift/TT: 79.875 ps (at most 60), u_return.part[1].u_toggle_sync.bits[41].u_first/CLK; 50 of 19396 pins over
    PASS  electrical   13 of 13 items passed, 1386 s
    PASS  slack        42 of 42 items passed, 1394 s
    PASS  ir           2 of 2 items passed, 1898 s
    PASS  drc          3 of 3 items passed, 2835 s
    PASS  mutants      2 of 2 items passed, 2965 s
    PASS  exceptions   3 of 3 items passed, 9070 s
    PASS  constrained  19 of 19 items passed, 9071 s
    PASS  sdc          25 of 25 items passed, 9090 s
    PASS  goals        7 of 7 items passed, 0 s

The other checks that passed are lock, size, design, placement, structure,
bench, coverage, grid, crossings, lvs, parasitics, corners, power, routing,
macros, equiv, gatesim and rtl. The main figures: functional setup +13.1 ps at
SS, hold +8.1 ps at FF (+9.4 ps at TT), shift hold +10.1 ps at TT and
+10.2 ps at FF, drop 1.37% on VDD and 1.26% on VSS at 227.6 mW, mutants 90%
of all and 95% in control, electrical worst slew 274.2 ps (``runs/slew1.rst``).

The clock slew miss
-------------------

The check holds the slew at every register's clock pin to 60 ps at TT. No
earlier run of this grade reached this check: release-1600's audits had not
ended when its session did. 50 pins fail, all of them in module 1's toggle
synchronizers, which the floorplan fences beside its return buffer. On the
1.475 GHz layout the worst clock pin reads 50.1 ps at TT (run recA's timing
session), on the same synchronizers. A scratch session of the layout tool on
flow run 1600-2 (extracted wires, SS) traced the worst pin to the leaf net
``clknet_leaf_118__021225_``: a BUFx12f in LVT drives 60 sinks, 30 of them the
synchronizers, over 67 um of wire, and the flow reads 88.9 ps at the far pin.
The tree builder's 60 ps target (``CTS_MAX_SLEW``) is judged on its estimated
wires, and ``make clock-check`` records the clock-pin slew with no limit, so
neither saw it. Three more leaves carry 31 to 45 sinks into the same fence.

Both items stand in ``signoff/pending`` for this grade. A fix needs a new
layout, for example leaves split or strengthened in the fence by the ECO, or a
lower target at the tree stage, and then a whole run of this grade; neither
was made in this session.

Own checks
----------

``make -k verify checks``, which ``make signoff`` runs after the sign-off
command, passed on flow run 1600-2: clock check (fill latency 9 in the worst
phase at SS and FF, the sum within the 515 ps budget), lane table, scan shift,
shift proof, si proof, four-state reset, equivalence, utilization, SLVT share,
floorplan, scan and feed points.

The audits' time
----------------

The audits (sdc, constrained, exceptions) ran from 07:26 to 09:34. They trace
each port once before and once after the exceptions, and their rate follows
the kind of port: the tx outputs went at over 100 ports a minute, the rx and
write inputs at 15 to 40, most slowly after the exceptions. From 07:26 to
07:45 the machine also ran another sign-off's checks. The audits of run
release-1600 did not end in more than two and a half hours on a machine that
two sign-offs and the flows shared.
