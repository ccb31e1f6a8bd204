Run full1: first whole sign-off on the routed layout
====================================================

``signoff run signoff/ameland_d2d.toml -j 6`` on the layout of flow run 15
(commit ``26a6d81``: routed, GDS merged, 105,106 cells without fill and taps),
with the testbench as it stood during the run. It took 73 minutes and
up to 18 GB. The report is in ``build/signoff/full1``.

What passed
-----------

lock, design, size (84,635 cells of the 170,000 ceiling), placement, macros,
grid, antenna (the kit has no antenna rules), corners, coverage, drc (the
deck ran on 97 of 484 windows, and no rule beyond those that stock blocks
break has a marker), gatesim on the synthesized netlist, and setup, hold,
recovery and removal in the functional mode at SS, TT and FF. The failing
items of these checks were only pending rows that had nothing left to cover.

What failed, and why
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Report line
     - Cause and fix
   * - rtl, structure, crossings, equiv, power, ir, gatesim on the final netlist
     - ``ERROR: Cannot add cell `\clock_hang_0' because a signal with the same
       name was already created``
     - The clock-tree stage named each macro's own clock buffer and its output
       net alike. The nets are now ``clock_hang_N_net`` and the hold pads'
       nets ``hold_pad_net`` (commit ``7b8441c``). None of these checks ran.
   * - parasitics
     - ``54 of 108565 loaded nets have no or partial parasitics:
       clock_hang_0 ...``
     - The same name clash.
   * - routing, lvs
     - 32 markers on M6 at x 108 to 126 um, y 125 to 160 um
       (Lef58EolKeepOut 9, Lef58SpacingEndOfLine 2, Metal_Spacing 2, Short
       19), and 18 to 19 shorts
     - All lie on the west side of module 1's return buffer, where global
       routing asked for 145% of the tracks. Module 1's fenced pick registers
       sit between its return-buffer columns, so their nets to the corner
       cross the macro columns on M6. The router's own count (1,061) also
       holds 1,032 markers at the notch pins that sign-off's checker does not
       find.
   * - electrical
     - ``67 ports meet logic with no buffer or pad between: rd_addr[0] ...``
     - Hold repair put delay cells straight on fabric inputs, whose minimum
       input delay is 0.
   * - slack, shift mode
     - setup -224.6 ps at SS from core_rst_n, removal -34.4 ps, hold -333.3 ps
       from ``u_ring.snap_ack`` to ``u_link.u_sync.bits[9].u_first/D``
       (294 endpoints)
     - The reset pins were timed in shift, where no shifting register sees
       them: the shift constraints now hold them inactive. The hold misses
       are D pins of crossing endpoints, all on scan_clk in this mode. With
       scan_en high the scan flops take SI, and the timer does not apply the
       flops' scan-enable condition. They stay open.
   * - mutants
     - ``76.667 % (at least 85), 23 of 30 caught``
     - Survivors in the hazard compare bits, the wait clears of the send
       queue, the snapshot acknowledge and the unpacker's framing. They get
       better tests.

Figures
-------

=================================  ==========================
Figure                             Value
=================================  ==========================
bench_tx_gbyte_per_s               42.667
bench_rx_gbyte_per_s               42.669
bench_fill_latency_cycles          8
bench_random_rx_gbyte_per_s        40.839 (record only)
cells (synthesized)                84,635
func setup, hold at SS, TT, FF     no negative slack
router markers (sign-off)          32, all on M6
=================================  ==========================

Not checked in this run: rtl, structure, crossings, equiv, power and ir
(blocked by the name clash), and the sdc, constrained, exceptions and clocks
checks, whose timing audit of the shift mode at SS had not finished after 60
minutes (``openroad had not finished after 60 minutes``). The configuration
now sets ``patience = 8``. The run ended ``SIGNOFF FAIL``; apart from the
items above, its failures were pending rows with nothing left to cover, and
the macro area goal passed.
