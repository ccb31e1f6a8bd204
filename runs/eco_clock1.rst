==========================================================
Run eco-clock1: the clock ECO for clock slew and port skew
==========================================================

The whole runs rel-1600 and rel-1475 (``runs/rel-1600.rst``,
``runs/rel-1475.rst``) each failed one item of the clocks check: the slew at
50 register clock pins of the 1.6 GHz layout (79.9 ps against 60 ps at TT),
and the clock arrival of one core port register of the 1.475 GHz layout
(39.9 ps after the mean at SS against 33.9 ps). This run traced both in
scratch sessions of the layout tool on the routed databases of flow runs 30
and 1600-2 (equal to runs 29 and 1600-1 up to routing), wrote the ECO steps
of commit ``f559c0c`` and ran the ECO stage on those databases. Flow runs 31
and 1600-3 then built both grades from a clean checkout of commit
``40428fd`` (``runs/flow.rst``).

The slew at the toggle synchronizers (1.6 GHz)
----------------------------------------------

The worst pins hang on the leaf net ``clknet_leaf_118__021225_``. Its driver,
a BUFx12f in LVT, stands at (91.5, 138.0) um, just west of the fence
``sync1`` (92.8 to 107.8 um by 124.9 to 155.4 um), since the tree's buffers
join no fence group; its 59 sinks, the synchronizers and the return pick's
registers of module 1, fill the fence. In the flow's extraction the driver's
output slew was 56.8 ps at SS and the far pins 88.9 ps, so the wire, not the
driver, makes the slew: the tree stage judged its 60 ps target on wires
estimated on M5, while the router takes the leaf on M4 to M7 with stacks down
to every pin.

The new first step of the ECO stage (``flow/eco_clock.tcl``) reads the kit's
typical libraries alone, times every register clock pin on the extracted
wires, and splits each clock net with a pin over the limit less a margin: a
copy of its driver on the same input net takes the half of the sinks farthest
from the driver, stands at their centre, joins the sinks' fence where they
share one, and is legalized among the other cells, which are locked; only the
nets whose pins changed are routed again. The flow read 74.0 ps at TT at the
pin where sign-off read 79.9 ps (5.9 ps under), and on flow run 30 51.5 ps
where sign-off read 50.1 ps (1.4 ps over); the margin is 8 ps.

Tries, in scratch folders, on the 1.6 GHz routed database:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - margin 10 ps, all clock input pins (clock gates and the tree's own
       buffers too)
     - 6 nets split at 1.6 GHz and 42 at 1.475 GHz, where the upper tree's
       buffer inputs read up to 90 ps at TT; sign-off holds the registers'
       clock pins, so the step now reads only those
   * - margin 10 ps, registers' clock pins, the copy legalized freely
     - leaves clknet_leaf_118 and clknet_leaf_247 split, worst pin 49.4 ps;
       the router left 3 markers beside the new cell outside the fence (a
       corner spacing and an end-of-line keep-out on M4 against VSS), and a
       second round that rerouted the marked nets raised them to 6
   * - as above, the copy in the fence's group
     - routed with the notch markers alone, worst pin 49.4 ps
   * - margin 10 ps on the 1.475 GHz layout
     - split clknet_leaf_194 (51.5 ps) in the same fence; the ECO's setup
       before its swaps fell from +4.46 to +1.42 ps, because the split clocks
       the return pick's registers earlier
   * - margin 8 ps (commit ``f559c0c``)
     - 1.6 GHz: only clknet_leaf_118 split (30 of 59 sinks), worst pin
       50.2 ps, the notch markers alone; 1.475 GHz: no split, worst pin
       51.5 ps
   * - ``CLOCK_SLEW_LIMIT=49 ECO_CLOCK_SLEW_MARGIN=0``, a bad setting
     - stopped: ``eco_clock: register clock pins at TT still over 49.0 ps on
       _021626_`` (exit 2), a net that a clock gate drives, which the step
       does not split

The late S0 address register (1.475 GHz)
----------------------------------------

The flow's own count of the core port registers (the first registers after
the fabric inputs and the last before the fabric outputs, 958 against the
sign-off's 987) put ``u_intake.s0_wr_addr[20]`` 42.8 ps after their mean at
SS (sign-off 39.9 ps) and 34.8 ps at FF (sign-off 31.2 ps); the next latest
was 13.4 ps. Its clock path runs three buffers below ``clkbuf_3_2__f``
(BUFx12, 57.8 fF over 244 um), through ``clkbuf_leaf_27`` (BUFx12f, which
also clocks the return buffer's read gates) and ``clkbuf_leaf_224`` (BUFx8,
15 sinks): the tree hung it on a deeper branch than the other intake
registers.

The functional setup step of the ECO (``flow/eco_setup.tcl``) now measures
the core port registers' clock arrivals against their mean at SS and FF, and
for each register over 5% of the core period less 5 ps gives the buffers on
its clock path a faster threshold voltage of the same footprint, from its
leaf towards the root, keeping a swap only where the register gains, the worst
port register's offset grows past neither its value before nor the target, and the design's worst setup and hold
keep their slack or the margins. It stops if a register is still over the
limit. On flow run 30's routed database it gave ``clkbuf_leaf_224__021225_``
SLVT (42.8 to 32.2 ps); the swaps above it were taken back, and the worst
hold at FF went from +14.53 to +12.19 ps. With ``ECO_PORT_SKEW_SHARE=0.01
ECO_PORT_SKEW_MARGIN=-100`` it stopped: ``eco_setup: a core port register is
clocked 32.2 ps off the mean, over 6.8 ps`` (exit 2).

The timing table
----------------

The ECO stage's table read the constraints before extraction, so its
reference register for the fabric ports' budgets was picked on estimated
wires: on the 1.6 GHz ECO database it read -12.35 ps at
``u_intake.s0_wr_parity[3]`` where the ECO session, which extracts first,
read +1.48 ps. The table now extracts first (+1.48 ps). The hand-off's
constraints session did the same and its read-back then failed three
core_clk groups; commit ``67c259c`` extracts there first as well, and both
grades' hand-off passes (226 and 278 s).

What this run does not show
---------------------------

The margins are the flow's offsets from sign-off on one pin of each layout;
only whole sign-off runs on flow runs 31 and 1600-3 show the items pass. The
step splits no net that a clock gate drives, and the port-skew step only
speeds late registers; an early one only stops the stage.
