===============================================
Run study1600: the released netlist at 625.0 ps
===============================================

The synthesized netlist of commit ``7ecc4e3`` (the 1.475 GHz grade's, 85,460
cells) was placed, given its trees and routed with core_clk constrained at
625.0 ps, with the flow of commit ``16068c8``::

    make route GRADE=1600 BUILD=build/study1600 -o build/study1600/synth/ameland_d2d.v

after the synthesis folder of the 1.475 GHz build had been copied in. Placement
(ideal clocks) gave +23.2 ps of core_clk setup at SS, and the tree stage, after
its repairs, +0.1 ps. The route stage's own table gave -23.8 ps at SS (TNS
-52.5 ps) and +12.9 ps of hold at FF, with no overflow and the 2,064 notch
markers alone.

The tables below are ``make path-classes`` on these databases (one corner a
session, SS, estimated wires at the tree stage and extracted wires after
routing). A class counts the core_clk setup ends under the slack named, each by
its worst path. The last column is the delay of the hold repair's cells (the
delay cells and the buffers that the repair names ``hold``) on the five worst
paths of the class, with their count.

Tree stage, ends under 25 ps:

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - Class
     - Ends
     - Worst (ps)
     - Hold repair on the worst paths, ps (cells)
   * - hazard cycle
     - 9
     - +8.4
     - 0, 0, 0, 0, 0
   * - return pick
     - 2
     - +18.0
     - 80.9 (1), 0
   * - reset fanout
     - 0
     -
     -
   * - core-side macro read
     - 0
     -
     -
   * - macro write enables
     - 0
     -
     -
   * - fabric inputs into S0
     - 9
     - -0.5
     - 103.1 (3), 34.7 (1), 43.6 (1), 39.9 (1), 34.0 (1)
   * - fabric outputs
     - 0
     -
     -
   * - crossing bounds
     - 0
     -
     -
   * - other
     - 58
     - +0.1
     - 0, 0, 0, 0, 0

Routed, ends under 25 ps (3 ends fail, all fabric inputs into S0):

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - Class
     - Ends
     - Worst (ps)
     - Hold repair on the worst paths, ps (cells)
   * - hazard cycle
     - 4
     - +12.5
     - 91.5 (2), 81.9 (2), 0, 0
   * - return pick
     - 71
     - +0.9
     - 41.0 (1), 66.8 (2), 93.1 (1), 71.2 (2), 0
   * - reset fanout
     - 8
     - +4.5
     - 88.4 (3), 77.0 (2), 0, 45.0 (1), 0
   * - core-side macro read
     - 0
     -
     -
   * - macro write enables
     - 0
     -
     -
   * - fabric inputs into S0
     - 9
     - -19.2
     - 65.1 (2), 65.7 (2), 38.4 (1), 31.5 (1), 33.9 (1)
   * - fabric outputs
     - 0
     -
     -
   * - crossing bounds
     - 0
     -
     -
   * - other
     - 53
     - +7.9
     - 60.3 (2), 71.5 (2), 0, 70.6 (2), 0

The worst paths of each routed class::

    hazard_cycle      12.5  91.5  2  u_intake.s0_rd_addr[26] -> u_hazard.s1_rd_wcb_hit[76]
    return_pick        0.9  41.0  1  u_return.part[1].cand[22] -> u_return.part[1].cand[12]
    return_pick        1.0  66.8  2  u_return.part[1].cand[22] -> u_return.part[1].cand[8]
    return_pick        2.8  93.1  1  u_hazard.part[1].miss_queued[8] -> link[1].u_return_buffer.data[4] raddr_in[5]
    reset_fanout       4.5  88.4  3  u_core_reset.delay_n[1] -> link[1].u_queue.rd_above[51]
    reset_fanout      10.6   0.0  0  u_core_reset.delay_n[1] -> u_return.part[1].above[57]
    fabric_inputs_s0 -19.2  65.1  2  rd_addr[26] -> u_intake.s0_rd_parity[1]
    fabric_inputs_s0 -12.9  65.7  2  wr_addr[16] -> u_intake.s0_wr_parity[1]
    fabric_inputs_s0  -6.6  38.4  1  wr_addr[3] -> u_intake.s0_wr_parity[0]
    other              7.9  60.3  2  u_hazard.part[1].miss_queued[1] -> link[1].u_queue.rd_pick[57]

Sign-off's slack check on the routed study (``signoff run --only slack`` with
a scratch copy of the grade's configuration whose files point at this build)
agreed: 41 of 42 items passed, and setup at SS failed by 26.4 ps at 4 of 42,700
ends, all of them S0 parity registers fed by the fabric inputs (``rd_addr[26]``
to ``u_intake.s0_rd_parity[1]``). Hold held +8.0 ps at FF, on the ring's
counters, and the fabric inputs' hold paths were not among its 35 worst.

Nearly every class carries 30 to 90 ps of hold repair on its worst paths,
which is more than the whole deficit. In the failing class the two hold
buffers sit on the common tail of the S0 parity tree, just before the register,
where every bit's path to it passes. They are there because the S0 registers'
clock arrives 43 ps before the port budgets' reference register at SS and 30 ps
after it at FF (route, one corner a session): the port's window loses 43 ps of
setup at SS and needs 30 ps more hold at FF, and the repair paid the hold on
the tail, which costs every path twice its fast delay at SS.

.. image:: study1600_cts.png
   :width: 400
   :alt: the tree stage of run study1600

The picture is the tree stage. The hazard table's registers (orange) cover the
corner quarter and reach along module 1's arm to its write-combine macros.

Decisions
=========

Each fix was tried on the study's placement (the same netlist and constraints)
through routing, and judged by the route stage's table and ``make
path-classes`` on the extracted layout.

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 30

   * - Run
     - Change
     - core_clk setup SS, hold FF (route table)
     - Classes under 10 ps, extracted
   * - study1600
     - none
     - -23.8, +12.9 ps
     - fabric inputs into S0 -19.2 ps (65.1 ps of hold cells)
   * - hold1
     - the hold repair's cells taken off the paths within 25 ps (tree) and
       15 ps (global route) of their setup limit, and delay cells put on the
       branch of each hold path with the most setup slack
     - -26.1, +11.8 ps
     - fabric inputs -21.6 ps (52.1 ps), other -5.2 ps (u_return toggle copy
       to the link's drop counter)
   * - hold2
     - as hold1, with the slowest of four trim cells (HB1, BUFx2 in RVT, LVT
       and SLVT) behind which setup still keeps the margin
     - -11.2, +14.6 ps
     - fabric inputs -12.8 ps, return pick +0.1 ps, hazard cycle +7.8 ps,
       nothing else under 10 ps
   * - hazard1
     - the hazard table's registers held in one block (``runs/hazard1.rst``)
     - tree stage only: -29.3, -14.8 ps
     - 958 ends under 25 ps at the tree stage, against 76

The decisions, class by class:

* Hold repair first. The flow of run hold2 is kept for both grades: the tree
  stage and the global route take the hold repair's cells off paths within
  25 and 15 ps of their setup limit and trim hold on branches with setup to
  spare (``flow/hold.tcl``, ``move_hold_off_setup``). After it the return
  pick, the reset fanout and the hazard cycle keep their slack without an RTL
  change, so the pick's state was not retimed and the reset synchronizer's
  second stage was not replicated.
* Floorplan. The table stays where the placer puts it, since one block is
  slower (run hazard1), and the specification says so.
* Fabric inputs into S0. In run hold2 every branch of the S0 parity and
  bypass-compare trees carries its own hold cell, because the S0 registers'
  clock comes 27 ps before the mean at SS and 15 ps after it at FF, and every
  branch is short at FF and long at SS. Sign-off failed only these ends. The
  intake now registers the compares in thirds and the parities in quarters
  before S0 and finishes them after it, where their S1 paths had 76 to 420 ps
  to spare (commit ``052f592``). The grade's own layout judges that change.

The three runs hold1, hold2 and hazard1 used scratch build folders and the
flow of their commits' working trees; only hold2's flow was committed.

Outcome
=======

The grade's own flow (run 1600-1, files of commit ``49be711``: the intake
change, the hold change and an ECO that gives the cells of the setup paths
still under 5 ps a faster threshold voltage in place) ended with +0.9 ps of
setup at SS and +12.9 ps of hold at FF in the ECO stage's table, and the whole
sign-off's slack check passed all 42 items, +13.1 ps of functional setup at SS
and +8.1 ps of hold at FF (run release-1600). Its route stage alone read
-12.3 ps at ``u_intake.s0_wr_parity[3]``, the quarter parity of bits 29 to 23,
which still carries a hold cell of 60 ps on its branch, and left two shorts on
M6 beside module 1's fence, which the ECO's detailed route cleared.
