========================================================
Run rel11-1600: the 1.6 GHz grade's release 1.1 sign-off
========================================================

``make signoff GRADE=1600 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` in the
clean clone of commit ``0c25a5f`` of run rel11-1475, whose build folder was
empty before flow runs 32 and 1600-4 were built in it (``runs/flow.rst``). The
sign-off command started at 22:00 on 2026-12-25, when run rel11-1475's had
ended, and ran until 23:59 (7,148 s to its last check), the only whole
sign-off on the machine in that time; run rel11-1475's own checks ran beside
it until 22:05. The command's version line read ``signoff 1.6d``.

Flow run 1600-4 is the same layout as flow run 1600-3: the synthesis
netlist, the route DEF and the final DEF have equal md5 sums, and the ECO
wrote the same lines (``net clknet_leaf_118__021225_ (74.0 ps at 51 pins
over): 30 of 59 sinks moved to eco_clock_split_0``).

The verdict::

    SIGNOFF PASS ameland_d2d_1600: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

    PASS  exceptions   3 of 3 items passed, 7134 s
    PASS  clocks       22 of 22 items passed, 7135 s
    PASS  constrained  19 of 19 items passed, 7136 s
    PASS  sdc          25 of 25 items passed, 7148 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s

Every other check passed too: lock, size, design, structure, placement, bench,
grid, coverage, crossings, lvs, macros, electrical, parasitics, slack,
corners, gatesim, power, drc, routing, mutants, ir, rtl and equiv. The
report's ``release`` field reads true. The constraint audits ran from 22:18
to 23:59.

The clock items read::

    slew/func/TT pass 49.064 ps (at most 60), u_hazard.s1_wr_miss_hit[114]$_SDFF_PP0_/CLK; 0 of 19396 pins over
    port_skew/func/SS/core_clk pass 0.010917 ns (at most 0.03125), u_hazard.part[1].entry[51].wcb_line[18]$_DFF_P_/CLK at 0.2934, mean 0.2825; 0 of 986 port registers over
    port_skew/func/TT/core_clk pass 0.0091677 ns (at most 0.03125), u_hazard.part[0].wcb_queued[41]$_SDFF_PP0_/CLK at 0.2189, mean 0.2098; 0 of 986 port registers over

as in run rel2-1600 on flow run 1600-3.

The main figures, with run rel2-1600's on flow run 1600-3 in brackets:

.. list-table::
   :header-rows: 1

   * - Figure
     - rel11-1600
   * - functional setup, worst (SS)
     - +4.8 ps at ``u_intake.s0_wr_parity[3]`` from ``wr_addr[25]`` (the
       same); +95.6 ps at TT, +142.2 ps at FF
   * - functional hold, worst (FF)
     - +6.3 ps from ``rd_addr[23]`` into ``u_intake.s0_rd_parity[3]`` (the
       same); +8.4 ps at TT, +15.9 ps at SS
   * - shift hold
     - +8.2 ps at FF (the same), +10.1 ps at TT, +18.0 ps at SS
   * - static drop
     - 1.37% on VDD and 1.26% on VSS at 227.6 mW (the same)
   * - electrical
     - worst slew 274.2 ps at SS against 320 ps (the same)
   * - mutants
     - 90% of all (27 of 30) and 95% in control (19 of 20) (the same)
   * - bench
     - 42.667 GB/s tx and 42.669 GB/s rx on the workload, 42.667 and
       42.082 GB/s random (the same); fill latency counted 8

The record check compared the run's setup and hold with those that run
rel-1600 recorded: setup 4.8 ps against 13.1 ps and hold 6.3 ps against
8.1 ps, both within 2% of the period (12.5 ps).

Own checks
----------

``make -k verify checks``, which ``make signoff`` runs after the sign-off
command, passed and ended at 00:02 on 2026-12-26: clock check (core insertion
329.8 ps and skew 33.4 ps at SS, fill latency 9 in the worst phase at SS and
FF with the sum at most 13.5 ps against 515 ps), lane table (every lane
inside), scan shift through 16 chains (4,108 bits), shift proof, si proof,
four-state reset, equivalence of the final netlist with the RTL,
utilization (65.8% over the L, placed), SLVT share (15.1% placed), floorplan, scan and feed points (477 and 486
points, none missing or extra). The clock check's table and the lane table
equal, byte for byte, those that the same checks wrote on flow run 1600-3 in
the clean checkout of run rel2-1600.

Not shown by this run
---------------------

The run reads the macros through typical-only views, so timing and power
through them are estimates. The record check compares with the figures that
run rel-1600 wrote to ``runs/signoff.csv``, since this run did not write the
record (``--record`` was not given).
