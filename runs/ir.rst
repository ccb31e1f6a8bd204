Runs ir-1 to ir-3: the power grid for 3% of static drop
=======================================================

Sign-off run full2 measured 46.8% on VDD and 48.4% on VSS at 402 mW, fed at
19 and 12 points of a 50 um bump pitch on 1.6 um M8 and M9 straps at 25 um.
Its power by class was this:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Class (run full2)
     - mW
   * - Clock
     - 13.5
   * - Sequential
     - 25.4
   * - Combinational
     - 17.2
   * - Macro, with 105.0 of added macro power
     - 345.6
   * - Total
     - 401.7
   * - Leakage, within the classes above
     - 4.8

The macros spent their power on clock edges, which the RTL now gates, so the
grid was redesigned for the power that follows (235 mW, see the Power grid
section of the specification).

Cause
-----

In the current file of run full2 the largest currents are 55.8 mA in an M9
strap at a feed point and 26.3 mA in M8, against 13.6 mA in M7 and 6.3 mA in
M6. Summing current times resistance from the feed points along the 1.6 um
straps puts 312 mV of the worst 328 mV in M9 and M8 alone. The drop map is
smooth over the whole L for the same reason: the current of each feed point
spreads through thin straps whose crossings are 25 um apart.

The flow's own analysis (``make ir``) splits the drop by layer. It sets the
resistance of the layers from the top down to nearly nothing, one group after
the other, and the worst drop that each step removes is that group's share.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst VDD drop removed (mV)
     - Run ir-1, earlier grid
     - Run ir-2, new grid
   * - Feed points, M9, V8, M8
     - 72.6
     - 0.3
   * - V7, M7, V6
     - 10.0
     - 1.5
   * - M6, V5, M5
     - 7.4
     - 3.7
   * - V4 to V2 stacks, M3, M4
     - 0.5
     - 0.4
   * - M1, V1, M2 rails
     - 1.1
     - 1.1

Fix
---

M8 and M9 became 2.0 um straps at 6 um per rail, VDD and VSS interleaved,
with V8 arrays at every crossing. The macros' own M5 straps became 0.312 um
wide, which took the macro columns from 1.70% to 1.07% on the grid alone. The
die grid lands on every M9 strap at a 12 um pitch per rail. That is run ir-2
(commit ``8fe476e``). Macro M6 straps at 2.7 um over every macro gained 0.01%
in the flow's analysis and were left out to keep M6 for signals. The feed
pitch was swept on the placed design of run ir-2:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Feed pitch (um)
     - Points per rail
     - VDD (%)
     - VSS (%)
   * - 12
     - 477, 486
     - 1.00
     - 1.06
   * - 18
     - 318, 324
     - 1.03
     - 1.08
   * - 24
     - 229, 252
     - 1.06
     - 1.19
   * - 36
     - 159, 162
     - 1.16
     - 1.46

The flow's solver reads lower than sign-off's where M8 and M9 carry the drop.
On the layout of run full2, with the instance power and the feed points of
that run, it read 23.8% on VDD where sign-off read 46.8%, and 13 mV where
sign-off read 46 mV at the best-fed corner. OpenROAD's ``analyze_power_grid``
on the same inputs read 46.8%, as sign-off did. So each grid was also solved
by OpenROAD on the placed design, with the powers that ``make ir`` writes to
``build/ir/power.tsv`` and the same feed points as squares of the strap's
width. On run ir-2 that put the worst drop at the two metadata macros, 1.31%
on VDD and 1.43% on VSS, against 0.9% at the two-port macros. A metadata
macro is 6 um tall, so the core's M6 crosses it once a rail. In run ir-3 such
short macros get M6 straps of their own at 2.7 um, and OpenROAD's worst fell
to 0.86% and 0.89%. The flow's figure stayed at 1.00% and 1.06%, so on the
new grid it reads above OpenROAD's.

Results
-------

All flow runs price the design in the same way: 178.4 mW of macros (the
timer's Liberty power with each macro clock pin at its enable's duty, plus the
limits' macro power) and 56.2 mW of cells shared by area, 234.6 mW in all.
Run ir-1 is the earlier grid on the placement of the gated netlist, run ir-2
the new grid on its own placement, and run ir-3 the grid with the metadata
macros' M6 straps (commit ``0ae79d9``).

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 10 14 36

   * - Run
     - Power (mW)
     - VDD (%)
     - VSS (%)
     - Solver
     - Worst place
   * - full2
     - 401.7
     - 46.8
     - 48.4
     - sign-off
     - module 0's arm
   * - ir-1
     - 234.6
     - 13.06
     - 13.38
     - flow
     - module 0's write-combine macros (88.4, 44.2) and (88.4, 16.1)
   * - ir-2
     - 234.6
     - 1.00
     - 1.06
     - flow
     - ``link[0].u_return_buffer.data[3]`` (55.5, 16.1) and
       ``link[1].u_wcb.data[6]`` (178.9, 167.0)
   * - ir-2
     - 234.6
     - 1.31
     - 1.43
     - OpenROAD
     - ``link[0].u_miss.u_meta`` (8.4, 67.4) for both
   * - ir-3
     - 234.6
     - 1.00
     - 1.06
     - flow
     - as in run ir-2
   * - ir-3
     - 234.6
     - 0.86
     - 0.89
     - OpenROAD
     - ``link[1].u_miss.u_meta`` (84.5, 156.2) and ``link[0].u_wcb.data[7]``
       (79.9, 16.1)

``make ir`` printed this for run ir-3::

    ir: macros 178.4 mW, cells 56.2 mW over 14078 um2 (0% of it not placed), total 234.6 mW
    ir: VDD worst drop 7.01 mV (1.00%) at (55.4800, 16.0800) on link\[0\].u_return_buffer.data\[3\].u_ram.u_macro
    ir: VSS worst drop 7.41 mV (1.06%) at (178.9240, 167.0400) on link\[1\].u_wcb.data\[6\].u_ram.u_macro

The routed design of run ir-3 gave the same figures (``IR_STAGE=route``).
OpenROAD put the standard cells of run ir-3 at 2.85 mV on VDD and 3.07 mV on
VSS at most, and 0.5 mV of the drop in M8 and M9. Its largest current in an
M9 strap was 2.1 mA in run ir-2, close to the 2.2 mA a feed point that the
specification derives for the macro columns.

``doc/ir_map.png`` is the drop map of run ir-3 (``make ir-map``), VDD on the
left and VSS on the right, from no drop in blue to 1.2% in red. Each macro
shows as a dot, where its supply pins were read, in a black outline.

Routing resources
-----------------

Global routing of the placed designs of runs ir-1 and ir-2, before the clock
tree, had no overflow. The supply straps take this share of the tracks in
run ir-3:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - Over the L, before
     - Over the L, after
     - Over the macros, before
     - Over the macros, after
   * - M5
     - 7.3%
     - 10.4%
     - 11.7%
     - 25.1%
   * - M6
     - 12.7%
     - 12.7%
     - 13.0%
     - 13.2%
   * - M7
     - 11.0%
     - 11.1%
     - 14.6%
     - 14.6%

The router's M5 resource fell from 1,161,893 to 1,112,234 (4.3%) and its M5
usage rose from 27.84% to 27.96%. Placement itself changed with the grid:
setup at placement read -25.3 ps on core_clk at SS in run ir-3, against
+35.2 ps on the earlier grid's placement. The later stages repaired it. Runs
ir-2 and ir-3 went through the clock tree, routing and the final stage:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Routed layout
     - Earlier grid
     - ir-2
     - ir-3
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Router markers, after repair
     - 2,271, 2,686
     - 2,064, 2,066
     - 2,064, 2,064
   * - core_clk setup at SS (ps)
     - +1.1
     - +0.4
     - +16.0
   * - core_clk hold at FF (ps)
     - +4.9
     - +9.0
     - +2.9

The router's count includes its 2,064 markers at the notch pins, so the new
grid added none.

Sign-off groups
---------------

Sign-off's grid group passed on the placed design of run ir-2 (7 of 7 items).
On the final layout of run ir-3, with the block's configuration, the grid
(7 of 7), macros (11 of 11), routing (6 of 6) and drc (3 of 3) groups passed.
The deck ran on 97 of the die's 484 windows and found no class of marker
beyond those that stock blocks break, so the new V4 to V8 arrays brought no
new rule into play there.

Not checked
-----------

Sign-off's drop analysis was not run, so the figures here are the flow's and
OpenROAD's. Placement changed with the grid, and the slack above is the
flow's own.
