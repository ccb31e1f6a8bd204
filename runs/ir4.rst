=====================================================
Run ir-4: the static drop of rail ends beside macros
=====================================================

Sign-off's drop analysis read 1.44% on VDD and 1.66% on VSS on flow run 28
(runs full4 and release2) and 2.37% and 1.64% on flow run 29 and its copies
(runs full6, rel-1475 and rel11-1475). The specification gives the block 2% of
the requirements' 3% and the die grid 1%, so the released 1.475 GHz layout
left the die grid 0.63% instead of 1%. This run found why the drop rose, and
changed the power grid so that no layout depends on where the placer happens
to put a clock buffer.

Both layouts were built again on this machine at 8 threads, flow run 28 from
a checkout of commit ``70e0b7d`` and flow run 32 from commit ``5fdefed``
(release 1.1), and ``signoff run --only power,ir -j 4`` was run on each, with
its own output folder:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS in the flow
     - Power (mW)
     - VDD
     - VSS
   * - flow run 28, rebuilt
     - +15.18 ps, as recorded
     - 223.6
     - 1.4389% (10.1 mV)
     - 1.6630% (11.6 mV)
   * - flow run 32 (release 1.1), rebuilt
     - +6.52 ps, as recorded
     - 223.4
     - 2.3709% (16.6 mV)
     - 1.6426% (11.5 mV)

The figures equal the recorded ones. The grid, the feed points and the power
are the same in both, and the average drop is 1.1 mV on VDD and 1.2 mV on VSS,
so the worst figure is local. The worst points of both layouts lie at the end
of a row, where the row stops at a macro's halo and the M1 and M2 rails stop
with it. The M5 straps stand at fixed x every 5.4 um, so the last strap of a
rail can lie several microns inside the row, and the stub beyond it is fed
from one side only:

.. list-table::
   :header-rows: 1

   * - Layout and rail
     - Worst point
     - Row end
     - Stub to the first strap
   * - 28, VDD
     - 10.1 mV at ``clkbuf_3_3__f__021211_`` (139.5, 145.0)
     - east end at 140.72 um, at module 1's return-buffer column
     - 4.15 um
   * - 28, VSS
     - 11.6 mV at ``clkbuf_leaf_281__021211_`` (160.1, 203.6)
     - west end at 159.62 um, beside module 1's column pair
     - 3.76 um
   * - 32, VDD
     - 16.6 mV at ``_105406_`` (94.1, 51.6), beside ``clkbuf_leaf_164`` and
       ``clkbuf_leaf_17`` (94.6 and 94.9 um)
     - west end at 93.64 um, at module 0's write-combine column
     - 5.14 um (the strap at 93.37 um stands 0.26 um outside the row)
   * - 32, VSS
     - 11.5 mV at ``clkbuf_leaf_27__021225_`` (127.3, 164.2)
     - west end at 126.68 um
     - 4.30 um

The grid of run 28 had 3,487 rail ends more than 2.7 um from their first
strap (2,848 over 3.5 um and 956 over 4.5 um), and so had run 32's. Which
cells land in such a stub is up to the placer and the tree: in flow run 29 the
hold repair's moves and the ECO left two leaf clock buffers 0.5 to 1.3 um from
the end of the longest stub, and the drop at them rose from about 10 mV to
16.6 mV. Nothing in the grid changed between the two runs, so the fault was
there in release 1.0 too and only showed in 1.1.

Fix
---

The power-grid stage now gives each rail end whose first M5 strap of either
rail lies more than 1.35 um inside the row a pair of straps of its own, 0.1 um
inside the end and at least 0.3 um from the regular straps, and keeps each such
pair only along the rows that it serves, plus half an M6 pitch at both ends.
It then checks every rail of the built grid and stops where a stub is still
longer than 1.35 um or where a piece of an added pair has no via to M6. At the
end of a 1.35 um stub a cell sees the same rail resistance as one midway
between two straps 5.4 um apart.

Tries, on the netlist of the unpacker fix:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - pairs 0.1 um from the regular straps
     - pdngen dropped one strap of three pairs without a message; the stage's
       own check stopped it at a 5.29 um stub (the check's failing case)
   * - pairs 0.3 um from the regular straps, full core height
     - longest stub 1.03 um; the router then oscillated between 10 and 60
       markers at the west edge of the synchronizer fence of module 1, which
       one of the added pairs crossed; stopped
   * - as above, each pair trimmed to the rows that it serves
     - longest stub 1.03 um; the markers stayed at the fence's west edge,
       where no added pair runs, and the fence held 64 registers more than
       before (see below); stopped
   * - as above, with the return engine's awaited flags kept out of the fence
     - longest stub 1.03 um, 12 pairs; the 1.475 GHz route closed with only
       the notch markers (flow run 33d); the released layouts keep these pairs
       (``runs/flow.rst``)

The fence is the floorplan's region for each module's fill-done toggles, their
synchronizers and the pick registers. Its pattern took every register of the
return engine's part, so the awaited flags of the unpacker fix joined it, and
their wires to the unpacker's synchronizers left it at the west edge where the
router stalled. The floorplan now leaves them out, and the fences hold 625
registers each, as before.

Results
-------

``signoff run --only power,ir,goals -j 4`` on the first layouts with the pairs
(flow runs 33e and 1600-5e), with the bar of 2% that both grades'
configurations now set by a goal on ``ir_drop_pct``, and the whole sign-off
runs rel12-1475 and rel12-1600 on the released layouts (flow runs 33 and
1600-5):

.. list-table::
   :header-rows: 1

   * - Layout
     - Power (mW)
     - VDD
     - VSS
   * - 33e (1.475 GHz)
     - 226.7
     - 0.873% (6.11 mV)
     - 0.895% (6.26 mV)
   * - 1600-5e (1.6 GHz)
     - 229.0
     - 0.875% (6.12 mV)
     - 0.896% (6.27 mV)
   * - 33 (1.475 GHz), run rel12-1475
     - 225.1
     - 0.873% (6.11 mV)
     - 0.894% (6.26 mV)
   * - 1600-5 (1.6 GHz), run rel12a-1600
     - 229.3
     - 0.874% (6.12 mV)
     - 0.896% (6.27 mV)

The worst points are the metadata macros of module 1 (VDD) and module 0
(VSS) in every row.

The drop now lies where the grid's own analysis of run ir-3 put it, at the
6 um tall metadata macros, and no row end is among the worst points. The
goal ``ir_drop_pct`` (at most 2) passed on both. The block uses less than
0.9% of its 2%, and the die grid keeps its full 1% (7 mV).

Not run here: the same analysis on flow runs 29 to 31 and 1600-1 to 1600-4,
whose grids equal run 32's, and a drop analysis at another feed pitch.
