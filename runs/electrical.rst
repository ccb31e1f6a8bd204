Electrical runs: port buffers, the scan enable tree and hold padding
===================================================================

Run full2 left two electrical items open. 578 ports met logic with no buffer
between, because the flow buffered no port and hold repair put its delay cells
straight on the fabric inputs. 34 clock-gate SE pins of ``u_hazard`` had a slew of
343 ps at SS against 320 ps, because the scan enable tree took 32 loads a buffer
in stripe order, so that one buffer drove gates spread across a region. Hold
repair of flow run 15 also took 9,441 delay cells, about 9% of the cells.

The runs start from the synthesis, floorplan and power grid of flow run build_r4
(the netlist with the macro clock gates) and were made in the build folder
h_flowe at four threads. Flow run build_r4, at the commit before these changes,
is the baseline. The h_flowe figures below are from the last commit of this
record, through placement, the tree stage, routing and the final views; the
layout tool gave the same layout for the same inputs each time.

Port buffers
------------

Every data port gets a BUFx4 SLVT buffer before placement: ``buffer_ports`` for
the inputs and outputs, and ``insert_buffer`` for the ports that it leaves out
(``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out``). The placement
legalizes each buffer in the nearest row to its pin after the first global
placement and holds it there as a firm, untouched cell; all 2,003 lie within
8.9 um of their pins. The net between a pin and its buffer is closed to hold
cells, so hold repair works behind the buffers, and no delay cell sits on such a
net after the tree stage.

The clock ports get no buffer of their own. Each clock input keeps the root
buffer that the tree builder puts between its pin and its clock mux
(``CTS_ROOT_BUFFER``), and each forwarded clock keeps the inverter that drives
it, which the tree stage hangs on the lane registers' leaf net. A buffer behind
that inverter would be taken for the port's driver by the tree stage and would
drop the inversion. ``scan_clk``, which is a clock only in the shift mode, has
a BUFx4 port buffer like the data ports.

The rx capture registers are still held at their pins, now behind their input
buffers. ``make lane-table`` on the tree stage reads an RX skew of at most 6.0 ps
at SS and 3.5 ps at FF (build_r4: 4.9 and 8.7 ps), well within the 30 ps budget.
The input buffer takes about 30 ps of the RX setup margin, which stays at
544.8 ps or more at SS (build_r4: 574.9 ps), and adds 13 ps of hold margin
(131.6 ps).

Scan enable tree
----------------

The tree is built after the incremental placement. The loads are the scan
flops' SE pins and the SE pins of the 240 clock gates in the RTL that take
``scan_en``; the 70 macro clock gates have SE tied low and are no loads. Loads
are clustered by recursive halving, at most 24 a cluster within 30 um of width
plus height, and each cluster is driven from its centre by a buffer sized for
its pins and an estimate of its wire. The buffers are clustered again over twice
the span until one is left, and a wire longer than 40 um gets repeaters. A clock
gate's load is taken at the centre of the registers that it clocks, because the
tree stage moves the gate there. The repairs leave the tree alone.

The timing estimate leaves out the wires of constant nets, and the constraints
hold ``scan_en`` constant, so the placement reports the tree's slew with the
enable free for once. Measured in the same way, the old tree of build_r4 reached
310.5 ps at an SE pin after placement, and sign-off read 343 ps on the routed
layout of run full2.

::

    scan: scan enable tree of 5 levels and 1192 buffers, 41 of them repeaters, over 19414 loads, in place of 13 buffers; largest load 55.8 fF
    place: worst slew at a scan enable pin 124.8 ps, link[0].u_unpacker.capture[252]$_DFF_P_/SE
    place: worst slew at a scan enable buffer 67.7 ps, scan_enable_1_59_buffer/A

After the tree stage the worst SE slew at SS is the same 124.8 ps, at an rx
capture register that the lane step moves to its pin after the tree is built.

Hold padding
------------

``make hold-classes`` counts the delay cells of a layout by what they repair.
On the baseline's tree stage, 3,513 of its 6,258 delay cells padded chain hops.
An analysis of that database found that a hop between two flops on one leaf
buffer needed almost no delay cell (3 cells over 9,018 such hops), while hops to
a sibling leaf took 1,565 and hops across far branches 1,938. The stripe order
put only half of the consecutive flops under one leaf.

The chains are now ordered along a Hilbert curve within each domain, with the
flops behind one clock gate kept together, and each chain begins at the flop of
its first domain nearest its scan input's pin. 16,053 of the 19,158 hops now
share a leaf buffer (5 delay cells); hops to a sibling leaf take 574 and hops
across far branches 595. The padding of the ends that the last repair leaves now
takes the shortest delay cell, before the free pin with the most setup slack:
one run had put a 113 ps cell on a fabric input path and lost 98.7 ps of
core_clk setup.

.. list-table:: Delay cells at the tree stage
   :header-rows: 1

   * - Class
     - build_r4
     - h_flowe
   * - chain hops
     - 3,513
     - 1,189
   * - fabric inputs
     - 1,335
     - 1,307
   * - macro pins
     - 105
     - 104
   * - crossings
     - 1
     - 0
   * - lanes
     - 0
     - 0
   * - other inputs (the ring's ports)
     - 625
     - 595
   * - outputs
     - 10
     - 8
   * - ring domain
     - 528
     - 549
   * - within a domain
     - 141
     - 185
   * - total
     - 6,258 (5.8% of the cells)
     - 3,937 (3.7%)

The fabric inputs took from 660 to 1,307 delay cells in the runs of this record,
so only the chain hops show a change of cause. The fabric inputs and the ring's
ports and domain follow from the constraints: a fabric input may change 0 ps
after the mean clock arrival, so a short path from its pin needs the hold time,
uncertainty and margin in delay cells, and ring_clk has 300 ps of hold
uncertainty. The macro clock-pin skew is the tree stage's.

Timing
------

Worst slack in ps from each stage's timing table: setup at SS and hold at FF, with
ideal clocks at placement, and on the extracted wires after routing.

.. list-table::
   :header-rows: 1

   * - Stage and check
     - Group
     - build_r4
     - h_flowe
   * - placement, setup
     - core_clk
     - +35.2
     - +36.2
   * - placement, setup
     - tx0_fwd_clk, tx1_fwd_clk
     - +45.0, +45.6
     - +9.8, +21.2
   * - placement, setup
     - rx0_clk, rx1_clk
     - +90.4, +121.1
     - +145.0, +100.8
   * - placement, hold
     - core_clk
     - -14.4 (TNS -7,070)
     - -19.2 (TNS -451)
   * - tree stage, setup
     - core_clk
     - +1.5
     - +1.1
   * - tree stage, setup
     - path delay
     - +16.8
     - +37.5
   * - tree stage, setup
     - tx0_fwd_clk, tx1_fwd_clk
     - +18.0, +24.6
     - -6.1, +22.3
   * - tree stage, setup
     - rx0_clk, rx1_clk
     - +79.8, +73.8
     - +98.5, +96.2
   * - tree stage, hold
     - core_clk
     - +3.9
     - +5.1
   * - routed, setup
     - core_clk
     - +1.1
     - +11.6
   * - routed, setup
     - tx0_fwd_clk, tx1_fwd_clk
     - +4.6, +16.8
     - -5.6, +0.1
   * - routed, hold
     - core_clk
     - +4.9
     - +2.7

Both routes ended with no global route overflow. The router's own count was
2,686 markers on build_r4 and 2,064 on h_flowe, the same number as flow run 19,
whose markers all lay at the notch pins; those of h_flowe were not sorted by
place.

Sign-off
--------

``signoff run --only electrical`` on the final views (output so_electrical in the
h_flowe folder) passed every slew, capacitance and port item in both modes at
SS, TT and FF. It failed only because the two pending rows of these items had
nothing left to cover, and they are removed.

::

    slew/func/SS | pass | 0 pins over; worst u_core_clock.u_mux/A2 0.2783 ns (at most 0.32)
    port_buffers | pass | 0 ports meet logic with no buffer or pad between

``signoff run --early`` on the placement passed sdc, constrained, exceptions and
the taps.

Open items
----------

The worst slew of the layout, 278.3 ps at SS, is at the clock muxes' select
pins behind ``scan_mode``. Like ``scan_en``, that net is a constant in both
modes, so no repair sees its slew, and the tree stage adds loads to it when it
copies the muxes. A trial with the clock roots' buffer cell at ``scan_clk``
moved the placement, and the electrical check then found 19 pins over 320 ps on
these nets, up to 369.3 ps at ``clone_6_u_tx_clock_u_mux/B2`` (output
so_electrical2), so that change was taken back. The select nets need a repair
of their own after the tree is built, with the case analysis lifted.

Each TX data output now passes its buffer, about 30 ps at SS, ahead of the pin,
while the forwarded clock keeps its inverter alone. In the lane table of the tree
stage lane 4 of module 0 misses setup against the forwarded clock by 6.1 ps at
SS, and the worst TX skew is 29.9 ps (build_r4: every lane inside, with at least
18.0 ps of setup and 22.0 ps of skew); the routed layout reads -5.6 ps. The runs
of this record gave tx0_fwd_clk -6.1 to +35.8 ps of setup at the tree stage from
one placement to the next, with the lane registers' clock arrival. A matching
buffer on the forwarded clocks would need the tree stage to hang the inverter
behind it. A BUFx6f port buffer, 10 ps faster at the pins' load, was tried once
and moved tx0_fwd_clk to +2.3 ps and tx1_fwd_clk to +4.0 ps, so it was not kept.

The 1,189 delay cells that still pad chain hops sit on hops between leaves, which
only a stitch after the tree can avoid. The sign-off slack and routing checks
were not run on these layouts.
