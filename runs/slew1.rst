=====================================================
Run slew1: the mode ports' nets under the slew limit
=====================================================

Run full6 failed the electrical check at 1.475 GHz on three pins, the
scan_mode inputs of module 0's rx reset selects (325.7 ps at SS against the
Liberty's 320 ps, in both modes). Run full6's record calls the net the
scan_mode net; it is the net after the core reset's select inverter
(``u_core_reset.u_select_inv``, an INVx2 in RVT), which drives eleven select
inputs and a repair buffer over 149 um of wire (37 fF).

Cause
-----

scan_mode and scan_en are held by case analysis in both modes (0 in the
functional constraints, 1 in the shift constraints), so the timer sees no
transition on their nets. Every repair of the flow works under one of these
constraint sets, and none saw these nets' slew. The electrical sign-off judges
them all the same. A scratch session of the layout tool on each grade's routed
database (flow runs 29 and 1600-1, extracted wires, SS) read:

=====================================  ===================  ====================
Reading at SS                          1.475 GHz (run 29)   1.6 GHz (run 1600-1)
=====================================  ===================  ====================
with the functional case analysis      126.2 ps             (met)
case analysis on scan_mode lifted      347.2 ps             332.2 ps
sign-off, run full6 / release-1600     325.7 ps             312.0 ps
=====================================  ===================  ====================

With the case analysis lifted, the flow reads about 20 ps above sign-off at the
worst pin of both layouts, so it is the stricter of the two. On the 1.475 GHz
layout the inverter in LVT gave 297.3 ps, in SLVT 268.6 ps, and INVx3, INVx4
and INVx5 in RVT gave 262.4, 225.5 and 205.1 ps.

Fix
---

The functional ECO stage (commit ``e66568c``) now lifts the case analysis on
scan_mode and scan_en, lists the pins within 10 ps of the limit that are on
nets which the case analysis holds constant, and gives each such net's driver
the next faster threshold voltage of the same footprint, in place, until the
pin is within the limit less the margin. A threshold swap needs no wire to
move. Paths through these nets are not timed in either mode, so no setup or
hold path changes. The stage stops if a pin of these nets is still over the
limit.

Results
-------

Flow runs 30 (1.475 GHz) and 1600-2 (1.6 GHz) rebuilt both grades with this
stage from a clean checkout of commit ``e66568c`` and an empty build folder.
Every stage up to routing gave the same files as flow runs 29 and 1600-1, and
the ECO swapped one inverter in each (``u_core_reset.u_select_inv`` at
1.475 GHz, ``u_tx_rd_reset.u_select_inv`` at 1.6 GHz, both INVx2 from RVT to
LVT). The flow's worst slew on these nets after the swap is 297.3 ps and
284.3 ps, and the timing tables after the ECO equal those of runs 29 and
1600-1.

The sign-off command's electrical check then passed on both layouts, in both
modes:

==========================  =====================================  ==============================
Run                         Worst slew at SS (func and shift)      Check
==========================  =====================================  ==============================
recA, 1.475 GHz, run 30     301.4 ps at ``hold26061/A``            electrical 13 of 13 passed
rel-1600, 1.6 GHz, 1600-2   274.2 ps at ``_102926_/Y``             electrical 13 of 13 passed
==========================  =====================================  ==============================

Run recA is ``signoff run signoff/ameland_d2d.toml --only
bench,size,placement,power,routing,slack,electrical --record -j 6`` on flow
run 30, run rel-1600 the 1.6 GHz grade's whole sign-off
(``runs/rel-1600.rst``). The worst pin at 1.475 GHz is now a hold cell's
input on a timed net, which the repairs see; the mode ports' pins lie below
these worst figures on both layouts.
