==========================================================
Run rel11-1475: the 1.475 GHz grade's release 1.1 sign-off
==========================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` in a clean clone of
commit ``0c25a5f`` whose build folder was empty before flow runs 32 and
1600-4 were built in it from that commit (``runs/flow.rst``). The sign-off
command ran from 19:45 to 22:00 on 2026-12-25 (8,076 s to its last check), the
only whole sign-off on the machine in that time; the 1.6 GHz flow run 1600-4
ran beside it until 20:02, and the two grades' ``make handoff`` from 20:03 to
20:07. The command's version line read ``signoff 1.6d``.

Flow run 32 is the same layout as flow run 31: the synthesis netlist, the
route DEF and the final DEF have equal md5 sums, and the ECO wrote the same
lines (``clock buffer clkbuf_leaf_224__021225_ of u_intake.s0_wr_addr[20]
given SL: 42.8 to 32.2 ps off the mean``).

The verdict::

    SIGNOFF PASS ameland_d2d: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

    PASS  clocks       22 of 22 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed, 8074 s
    PASS  sdc          25 of 25 items passed, 8076 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s

Every other check passed too: lock, size, design, structure, placement, bench,
grid, coverage, crossings, lvs, macros, gatesim, power, electrical,
parasitics, slack, corners, ir, drc, routing, mutants, equiv and rtl. The
report's ``release`` field reads true.

The clock items that run rel-1475 failed on flow run 30 now read::

    port_skew/func/SS/core_clk pass 0.029413 ns (at most 0.033895), u_intake.s0_wr_addr[20]$_DFF_P_/CLK at 0.3113, mean 0.2819; 0 of 987 port registers over
    port_skew/func/TT/core_clk pass 0.027854 ns (at most 0.033895), u_intake.s0_wr_addr[20]$_DFF_P_/CLK at 0.2371, mean 0.2092; 0 of 987 port registers over
    port_skew/func/FF/core_clk pass 0.027386 ns (at most 0.033895), u_intake.s0_wr_addr[20]$_DFF_P_/CLK at 0.1973, mean 0.1699; 0 of 987 port registers over
    slew/func/TT pass 50.087 ps (at most 60), u_return.part[1].u_toggle_sync.bits[25].u_second/CLK; 0 of 19396 pins over

The SLVT leaf buffer took ``u_intake.s0_wr_addr[20]`` from 39.9 ps to 29.4 ps
off the mean at SS (34.5 to 27.9 ps at TT). It is still the latest core port
register, 4.5 ps inside the limit. The flow's own count on the same layout
reads 32.2 ps against its 958 port registers, 2.8 ps over sign-off's, as on
flow run 30 (42.8 against 39.9).

The main figures, with run rel-1475's on flow run 30 in brackets:

.. list-table::
   :header-rows: 1

   * - Figure
     - rel11-1475
   * - functional setup, worst (SS)
     - +12.8 ps from ``scan_in[11]`` into an SI pin of the hazard table
       (+10.8 ps); +116.6 ps at TT, +173.9 ps at FF
   * - functional hold, worst (FF)
     - +12.3 ps into a write-address pin of a write-combining buffer macro
       (the same); +18.7 ps at TT, +24.1 ps at SS
   * - shift hold
     - +10.1 ps at FF (the same), +17.4 ps at TT, +24.1 ps at SS
   * - clock-pin slew at TT
     - 50.1 ps (50.1 ps in run recA)
   * - static drop
     - 2.37% on VDD and 1.64% on VSS at 223.4 mW (the same)
   * - electrical
     - worst slew 301.4 ps at SS against 320 ps
   * - mutants
     - 90% of all (27 of 30) and 95% in control (19 of 20) (the same)
   * - bench
     - 42.667 GB/s tx and 42.669 GB/s rx on the workload, 42.525 and
       42.58 GB/s random; fill latency counted 8

The record check compared the run's main figures with ``runs/signoff.csv``:
setup 12.8 ps against the recorded 10.8 ps, within 2% of the period
(13.6 ps), and 87,092 timed ends against 87,036, the count that run full4
recorded on release 1.0's netlist; every other figure equals its record.

Own checks
----------

``make -k verify checks``, which ``make signoff`` runs after the sign-off
command, passed and ended at 22:05: clock check (core insertion 339.8 ps and
skew 47.0 ps at SS, fill latency 8 in the worst phase at SS and FF with the
9th edge spare), lane table (every lane inside), scan shift through 16 chains
(4,108 bits), shift proof, si proof, four-state reset, equivalence of the
final netlist with the RTL, utilization (65.6% over the L, placed), SLVT
share (15.7% placed), floorplan, scan and feed
points (477 and 486 points, none missing or extra). The clock check's table
and the lane table equal, byte for byte, those that the same checks wrote on
flow run 31's layout in the working build folder.

Not shown by this run
---------------------

The run reads the macros through typical-only views, so timing and power
through them are estimates. The record check's setup figure is still run
recA's, since the run did not write the record (``--record`` was not given).
