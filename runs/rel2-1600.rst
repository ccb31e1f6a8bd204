=======================================================================
Run rel2-1600: the 1.6 GHz grade's whole sign-off with the release bars
=======================================================================

``make signoff GRADE=1600 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` in a clean
clone of commit ``40428fd`` whose build folder was empty before flow runs 31
and 1600-3 were built in it (``runs/flow.rst``). The sign-off command ran from
15:43 to 18:13, the only whole sign-off on the machine in that time; the two
grades' ``make handoff`` ran in the same checkout from 15:44 to 15:50. The
command's version line read ``signoff 1.6d``.

The verdict::

    SIGNOFF PASS ameland_d2d_1600: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

    PASS  clocks       22 of 22 items passed, 8942 s
    PASS  exceptions   3 of 3 items passed, 8942 s
    PASS  constrained  19 of 19 items passed, 8943 s
    PASS  sdc          25 of 25 items passed, 8946 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s

Every other check passed too: lock, size, design, placement, structure, bench,
coverage, crossings, grid, lvs, macros, parasitics, electrical, slack, power,
corners, gatesim, ir, equiv, mutants, routing, drc and rtl.

The items that run rel-1600 failed on flow run 1600-2 now read::

    slew/func/TT pass 49.064 ps (at most 60), u_hazard.s1_wr_miss_hit[114]$_SDFF_PP0_/CLK; 0 of 19396 pins over
    slew/shift/TT pass 49.064 ps (at most 60), u_hazard.s1_wr_miss_hit[114]$_SDFF_PP0_/CLK; 0 of 19396 pins over

The worst clock pin is no longer in the toggle synchronizers' fence, whose
leaf the ECO split (``runs/eco_clock1.rst``). The core port registers read
10.9 ps off their mean at SS and 9.2 ps at TT and FF, against 31.25 ps.

The main figures, with run rel-1600's on flow run 1600-2 in brackets:

.. list-table::
   :header-rows: 1

   * - Figure
     - rel2-1600
   * - functional setup, worst (SS)
     - +4.8 ps at ``u_intake.s0_wr_parity[3]`` from ``wr_addr[25]`` (+13.1 ps)
   * - functional hold, worst (FF)
     - +6.3 ps (+8.1 ps); +8.4 ps at TT, +15.9 ps at SS
   * - shift hold
     - +8.2 ps at FF, +10.1 ps at TT, +18.0 ps at SS
   * - static drop
     - 1.37% on VDD and 1.26% on VSS at 227.6 mW (the same)
   * - electrical
     - worst slew 274.2 ps at SS against 320 ps (the same)
   * - mutants
     - 90% of all and 95% in control (the same)
   * - bench, random rx throughput
     - 42.082 GB/s (the same); fill latency counted 8

The record check compared the run's main figures with those that run
rel-1600 wrote to ``runs/signoff.csv``: setup 4.8 ps against 13.1 ps and hold
6.3 ps against 8.1 ps, both within 2% of the period (12.5 ps). The worst
setup end is now the fabric input path into the S0 parity register, whose
budget counts from the mean arrival of the core port registers; the next,
+13.1 ps, runs from the send queue's skid index into its FIFO. The split leaf
clocks 30 registers a few picoseconds earlier.

Own checks
----------

``make -k verify checks``, which ``make signoff`` runs after the sign-off
command, passed on flow run 1600-3 and ended with exit 0 at 18:16: clock
check (core insertion 329.8 ps and skew 33.4 ps at SS, fill latency 9 in the
worst phase at SS and FF with the sum at most 13.5 ps against 515 ps), lane
table, scan shift through 16 chains (4,108 bits), shift proof, si proof,
four-state reset, equivalence of the final netlist with the RTL, utilization
(65.8% placed), SLVT share, floorplan, scan and feed points.

Not shown by this run
---------------------

The 1.475 GHz grade had no whole sign-off in this session: its layout of these
files (flow run 31) differs from flow run 30 in the ECO's SLVT clock buffer of
the intake, and only its own checks and hand-off ran on it. Release 1.1 needs
both grades' release runs at one commit.
