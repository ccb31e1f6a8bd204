===========================================
Run hazard1: the hazard table as one block
===========================================

The specification placed the hazard table as one compact block beside the
intake, and the layout spreads it over the corner quarter, with each module's
entries reaching toward that module's arm (run study1600, picture). This run
held the table's registers in one block and compared the tree stage with run
hold1's, which has the same netlist, constraints (core_clk at 625.0 ps) and
flow, the table left to the placer.

Before the first global placement, the placement script put every register
named ``u_hazard.*`` (8,811) into an inclusive region of 64 x 102 um in the
corner quarter, east of the intake's column and clear of module 1's fence::

    set hazard_region [odb::dbRegion_create $block hazard]
    $hazard_region setRegionType INCLUSIVE
    odb::dbBox_create $hazard_region [expr {round(28 * $dbu)}] [expr {round(108 * $dbu)}] \
        [expr {round(92 * $dbu)}] [expr {round(210 * $dbu)}]
    set hazard_group [odb::dbGroup_create $hazard_region hazard]

A first try with the box reaching x = 108 um overlapped module 1's fence and
failed legalization (DPL-0036). The run used 6 threads, against 8 for run
hold1, so the two placements also differ by the placer's thread count.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Tree stage, SS
     - spread (hold1)
     - one block (hazard1)
   * - core_clk setup after placement, ideal clocks
     - +23.2 ps
     - +9.0 ps
   * - core_clk setup after the tree and repair
     - +0.1 ps
     - -29.3 ps
   * - core_clk hold at FF after repair
     - +1.8 ps
     - -14.8 ps
   * - ends within 25 ps of their limit (one corner a session)
     - 76
     - 958
   * - hazard-cycle ends within 25 ps, worst
     - 9, +8.4 ps
     - 287, +2.4 ps
   * - return-pick ends within 25 ps, worst
     - 1, +22.0 ps
     - 82, +2.0 ps

The block made the hazard cycle itself slower, and it moved the return
engine, the intake and module 1's miss tracker out of the corner, whose paths
then came close to their limit as well. The table stays spread, and the
specification's floorplan and core period sections say why. The region was
not committed.
