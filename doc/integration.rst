===============================
Ameland-D2D integration notes
===============================

``ameland_d2d`` is one hardened block per cache stack, eight on the server
compute die. It is an L-shaped block whose south-east quarter is notched out
for the link PHY. The L2 connects on the west edge, the ring, core clock and
scan on the north edge, and the PHY at the notch, module 0 on its vertical edge
and module 1 on its horizontal edge. These notes give what you must provide
around the block and what it hands over. The ports and their behaviour are
specified in the Ameland-D2D interface specification.

PHY view
========

The PHY is a black box to the block. Its view, ``views/d2d_phy.v``, declares
module ``d2d_phy`` with the PHY side of both link modules, the ports in bump
order and with the directions of the PHY. Each lane is one 16-bit port, so
rxm_lanel connects to bits 16l+15 to 16l of rxm_data and txm_lanel to the same
bits of txm_data.

Along each notch edge, from the notch corner outward, the bumps are RX lane l
and then TX lane l for lanes 0 to 15, bit 0 of each lane first. The module's rx
clock and forwarded clock lie between lanes 7 and 8, in that order. The tx
clock and its reset lie at the notch corner ahead of module 0's lanes, because
the tx tree starts there, and each module's rx reset ends its edge.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Edge
     - Bumps
     - Order from the notch corner
   * - notch, vertical
     - 517
     - tx_clk, tx_rst_n, lanes 0 to 7 of module 0, rx0_clk, tx0_fwd_clk,
       lanes 8 to 15, rx0_rst_n
   * - notch, horizontal
     - 515
     - lanes 0 to 7 of module 1, rx1_clk, tx1_fwd_clk, lanes 8 to 15,
       rx1_rst_n

``views/bump_order.csv`` lists every bump with its edge, its position from the
corner, the adapter's port and bit, the PHY's port and bit, the direction at
the adapter, its kind and its lane. ``scripts/bump_order.py`` generates both
files, and ``scripts/bump_order.py --check`` fails when a committed view
differs from what it generates. The pin placement of the block reads the same
order.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 48

   * - Clock
     - Source
     - Frequency
     - You must provide
   * - core_clk
     - fabric PLL
     - 1.475 GHz
     - a clock at the north pin, asynchronous to every other clock
   * - tx_clk
     - PHY
     - 1.0 GHz
     - a clock at the notch corner, asynchronous to the core
   * - rx0_clk, rx1_clk
     - PHY
     - 1.0 GHz
     - each module's forwarded clock from the chiplet, asynchronous to each
       other and to every other clock
   * - ring_clk
     - chip configuration
     - 100 MHz
     - a clock at the north pin, asynchronous to every other clock
   * - scan_clk
     - test controller
     - 200 MHz
     - the shift clock, used only while scan_mode is 1

The block drives tx0_fwd_clk and tx1_fwd_clk, tx_clk inverted, beside each
module's TX data. Every clock that a reset reaches must run while the reset is
asserted, so the PHY must supply tx_clk, rx0_clk and rx1_clk during a core
reset.

Resets and credits
==================

You provide core_rst_n and ring_rst_n at the north edge and tx_rst_n, rx0_rst_n
and rx1_rst_n from the PHY. Each is active low, may be asserted at any time,
and must be held for at least its minimum length in the Ameland-D2D interface
specification, section Resets. scan_mode may change only while every functional
reset is asserted.

The L2's return buffer and its credit logic must be reset together with
core_rst_n, because the block restarts with 8 return credits after it and keeps
no state across it.

Far end
=======

The chiplet must follow the far-end rules of the Ameland-D2D interface
specification, section Far end. They cover its answer to INIT, the order in
which it applies entries, its write credits and how quickly it must answer to
keep the links at the full rate.

PHY timing
==========

The lane windows below hold at the block's pins. The PHY must meet the RX
window, and the block meets the TX window.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Ports
     - Window at the pins
   * - rx0_data, rx1_data
     - data changes only between 350 and 550 ps after each rising edge of the
       module's rx clock
   * - tx0_data, tx1_data
     - data is valid from 350 ps before to 350 ps after each rising edge of
       the module's forwarded clock
   * - every lane
     - the arrival of data against clock over the lane's 16 flops spreads by
       at most 30 ps

Inside the block every link tree and the core tree keep their insertion delay
under 380 ps, and the core tree keeps its skew under 60 ps. The fabric ports
(rd\_, wr\_ and ret\_) are budgeted at 300 ps of input and output delay against
the mean core_clk arrival, and the ring ports at 4 ns against the mean ring_clk
arrival. In shift, every port is budgeted at 40% of the shift period. Every
port is driven by BUFx4_ASAP7_75t_L and loaded with 5 fF. The lane table
delivered with the block gives the setup and hold margin and the skew of every
RX and TX lane at both corners.

Power
=====

The block's supply pins are its M9 straps, 2.0 um wide at a 3.0 um pitch with
VDD and VSS alternating. Its static drop is held to 2% per rail (14 mV of
0.7 V) at the workload's power of 235 mW (335 mA per rail), and was 1.06% in
the flow's analysis and 0.89% in OpenROAD's (run ir-3). Your die grid must
keep its own drop from the bumps to the block's feed points within 1% (7 mV)
for the 3% of the requirements to hold across both levels.

Your die grid must land on the block at its feed points:

* Straps of each rail cross the block from west to east every 12 um, VDD at
  y = 4.08 + 12k um and VSS at y = 10.08 + 12k um in the block's coordinates.
* Each strap lands with a via array on every M9 strap of its own rail that it
  crosses, so each rail is fed every 6 um along x and every 12 um along y.
* Each landing carries about 2.2 mA over the macro columns and 0.7 mA on
  average.

The power-grid stage writes every landing to
``build/pdn/ameland_d2d.feed_points.toml`` (477 for VDD and 486 for VSS), and
the same points stand in the block's sign-off configuration as
``[power] sources``. If your grid lands at another pitch, give the block's
drop analysis your points, since the block's figure holds for these points
only. A 24 um pitch raised the block's drop from 1.06% to 1.19% in the flow's
analysis of run ir-2.

Hand-off views
==============

``make handoff`` builds these views from the routed database into ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - GDS
     - the routed layout merged with the cells and macros
   * - LEF
     - the abstract with the L outline, pins and blockages
   * - Liberty
     - the block's timing at the slow and fast corners
   * - netlist
     - the routed Verilog netlist with the scan chains stitched
   * - SPEF
     - the extracted parasitics at both corners
   * - SDC
     - the constraints of the ``func`` and ``shift`` modes
   * - PHY view
     - ``views/d2d_phy.v`` and ``views/bump_order.csv``
   * - lane table
     - setup and hold margin and skew of every lane at both corners
