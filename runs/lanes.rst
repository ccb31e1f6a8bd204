Lane runs: tx lane branches, toggle routes and macro clock gates
================================================================

These runs started from copies of the synthesis, floorplan, grid and placement
of the baseline run in build_r4 (the netlist with a clock gate in front of
every macro clock pin) and reran placement and the tree stage at four threads.
The last run, lanes-11, went on through routing. Its flow scripts are those of
commit ``a04d21c`` and its clock check that of ``f387926``. The before figures
come from the same checks on the tree stage of build_r4 and on the routed
layout of flow run 19 (build_r3, the netlist before the clock gates).

TX lanes
--------

In flow run 19 the tx lanes' setup margin at SS was only 8 ps at the tree
stage, since the forwarded clock left from the registers' level with nothing
to stand in for the registers' clock to output. The repairs had already sized
the registers and output inverters of a lane differently (27.7 and 33.0 ps of
skew at the tree stage), and at the router they put delay cells and buffers
on some bits, which spread five lanes by 31 to 49 ps. In lanes-9, with the lanes already
balanced, the router's hold repair still put HB2 and HB3 cells between some
lane registers and their output inverters, although every lane met hold by
over 90 ps, and seven lanes missed their skew by up to 94 ps.

The placement step (flow/lane_place.tcl) now finds each tx data port's
register by a timing query and puts it beside its pin, 2 um inside the core
edge, with its output inverter at the edge in the row of the pin. Every data
inverter gets the forwarded-clock inverter's cell. The register's output net,
the inverter and the port net are kept from the repairs, and the tree stage
keeps the registers from resizing once the tree is built. The scan chain
and any other load of the register's output move behind a buffer of their
own (PLACE_LANE_BUFFER), so that hold repair on the shift path stays free.

The tree stage moves each module's 256 lane registers onto one buffer beside
the middle of its lanes. The buffer is held while the tree is built, because
the builder copies it for parts of the lanes otherwise (lanes-2). The builder
then grows one subtree under it and balances it against the rest of the tx
tree. Each forwarded-clock inverter hangs on the nearest leaf net of its
module's branch, behind CTS_FORWARD_STAGES (2) buffers that stand in for the
registers' clock to output, so that the data is centred in its window.

Fill-done toggles
-----------------

The route from a toggle to its first synchronizer stage was 57.6 and 64.5 ps
at SS in build_r4. It is mostly the inverter that the toggle's single output
needs, an RVT INVx1 that also drives the unpacker's logic outside the fence,
which had pushed the inverter out of it. The placement step now puts each
first stage beside its toggle, with the inverter between them inside the
fence. Where the inverter also drives other logic (57 of 128), the first stage
gets a copy of its own. The inverters are kept from the repairs, because the
tree stage's repair merged one copy with its twin again (lanes-6). The
budget split of the plan stands.

Macro clock gates
-----------------

With the clock gates, the builder hangs each gate's clock pin above the
register level by the gate's own delay, and the macros' clock lands within
22 ps of the registers they talk to. Hanging each gate by hand above the
nearest leaf buffer fed only by buffers (lanes-8) put gates up to 210.8 um
from that leaf, because 7,200 of the 19,382 registers sit behind the core's
own clock gates, so such a leaf is often far from a macro. The clock-pin slew reached
251 ps on core_clk and 333 ps on tx_clk there, so that was taken back, and
the old code that hung macro pins on buffers of their own is gone. The clock
check now records, for every macro clock pin, its late arrival less the mean
at the registers that launch into its port or capture from it, and the
macro inputs that a hold cell drives.

Report lines of lanes-11
------------------------

::

    place: 512 tx launch registers held beside their pins, 512 with a buffer for their other loads
    place: 128 first synchronizer stages beside their toggles, 57 with an inverter of their own
    cts: 256 tx0 lane registers on a branch of their own at 99.82 52.97 um
    cts: u_tx0_forward.u_inv hung on the net of leaf buffer clkbuf_leaf_4_tx0_branch_0_net, 10.2 um away, through 2 buffers
    detailed route violations after the repair on extracted wires: 2064
    lane: PASS, every lane inside its budget
    clock: PASS, table in build/reports/clock_check.txt

Results
-------

Skew and route rows give the worst lane or bit of module 0 / module 1, and
the margin rows the least setup / least hold over both modules, in ps. The
tree-stage columns are on estimated wires, the routed ones on extracted
wires.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - build_r4, tree
     - lanes-11, tree
     - run 19, routed
     - lanes-11, routed
   * - tx skew, SS
     - 22.0 / 18.2
     - 5.2 / 6.2
     - 41.4 / 49.1
     - 4.5 / 5.8
   * - tx skew, FF
     - 13.6 / 8.3
     - 3.6 / 3.8
     - 19.3 / 25.9
     - 2.5 / 3.7
   * - tx setup / hold, SS
     - 18.0 / 146.3
     - 94.3 / 90.6
     - 5.3 / 147.8
     - 93.9 / 88.4
   * - tx setup / hold, FF
     - 66.3 / 136.7
     - 106.0 / 113.8
     - 58.8 / 143.4
     - 106.1 / 111.9
   * - rx skew, SS
     - 4.1 / 4.9
     - 7.5 / 2.4
     - 5.6 / 6.2
     - 6.1 / 9.9
   * - lanes outside their budget
     - 0
     - 0
     - 5
     - 0
   * - toggle to first stage, SS
     - 57.6 / 64.5
     - 26.6 / 29.4
     - 67.1 / 92.1
     - 26.5 / 31.7
   * - toggle to first stage, FF
     - 26.9 / 30.3
     - 12.5 / 14.1
     - 30.9 / 44.6
     - 12.5 / 15.2
   * - rx over core insertion, SS
     - -30.8 / -27.3
     - -35.9 / -23.5
     - -46.7 / -25.7
     - -33.2 / -30.0
   * - macro pin skew, SS, core / tx / rx0 / rx1
     - 21.8 / 14.0 / 10.7 / 9.2
     - 12.9 / 11.5 / 14.1 / 6.2
     - 83.6 / 27.9 / 4.7 / 9.0
     - 19.4 / 17.5 / 11.3 / 8.2
   * - macro pin skew, FF, core / tx / rx0 / rx1
     - 11.0 / 14.8 / 6.7 / 7.8
     - 10.0 / 6.0 / 8.2 / 8.1
     - 46.7 / 28.8 / 9.2 / 7.5
     - 14.8 / 9.5 / 6.4 / 6.5
   * - macro inputs on hold cells (of 4,900)
     - 77
     - 77
     - 93
     - 85
   * - macro clock-gate enable setup, SS
     - +25.5
     - +43.9
     -
     - +30.9
   * - core_clk setup SS / hold FF
     - +1.5 / +3.9
     - +10.9 / +9.9
     - +8.9 / +3.9
     - +16.7 / +9.5
   * - tx_clk setup SS / hold FF
     - +139.7 / +10.0
     - +187.4 / +10.1
     - +87.4 / +8.7
     - +161.9 / +10.1
   * - hold cells
     - 6,258
     - 5,930
     - 8,980
     - 8,250
   * - cell and macro area (um2)
     - 23,215
     - 23,264
     - 23,400
     - 23,570

TNS is 0 in every group at both corners in lanes-11, at the tree stage and
routed. The router's 2,064 markers all lie at the notch pins. Run 19's macro
figures are those of its hang buffers, since its netlist has no clock gates.
The enable setup is the worst of the 70 macro clock gates.

Open and unchecked
------------------

lanes-10 (lane nets held, scan chain not yet split) missed tx_clk hold by
8.5 ps at FF on scan paths from lane registers, which the held nets kept from
repair, and routed with two shorts between four nets beside module 1's return
buffer (x 93 um, y 128 to 130 um), so extraction refused it. lanes-11 routed
without them, but the shorts were not traced to a cause. On the routed
netlist of lanes-11, ``make scan-sim`` gave ``SCAN PASS 4106 bits checked
through 16 chains``, ``make equivalence`` passed (``route netlist equals the
RTL``) and ``make checks`` passed. The checks ran on the routed database of
the layout tool, not on the final views, and the sign-off command was not
run. Shift-mode timing of the split scan paths is not timed by the flow.
