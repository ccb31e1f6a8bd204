=======================================================
Run rel-1475: the 1.475 GHz grade's release sign-off
=======================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` at commit
``2781969``, in the clean clone of commit ``e66568c`` whose build folder was
empty before flow run 30 was built in it. The clone was moved from ``e66568c``
to ``2781969`` before the run; the commits between them change only
``runs/``, ``tools/flow_runs.md``, two documents and the 1.6 GHz grade's rows
in ``signoff/pending``, none of them an input of a flow stage, so ``make``
rebuilt nothing. ``runs/signoff.csv`` at that commit holds the grade's figures
of run recA (``signoff run --only bench,size,placement,power,routing,slack,
electrical --record`` on the same layout) and, for the four figures of what the exceptions cover, those
that run full4 recorded on release 1.0's layout (7,524 excepted and 87,036
timed ends, 35 exceptions; run rel-1600 read 7,524, 87,092 and 35 on the
other grade's netlist). The run started at 09:37, the
only whole sign-off on the machine in its time.

The run ended at 11:52 (8,107 s)::

    SIGNOFF FAIL ameland_d2d (not signed off): 28 passed; failed: clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults

    FAIL  clocks       20 of 22 items passed, 8103 s
            fail port_skew/func/SS/core_clk: 0.039909 ns (at most 0.033895), u_intake.s0_wr_addr[20]$_DFF_P_/CLK at 0.3218, mean 0.2819; 1 of 987 port registers over
            fail port_skew/func/TT/core_clk: 0.034455 ns (at most 0.033895), u_intake.s0_wr_addr[20]$_DFF_P_/CLK at 0.2437, mean 0.2092; 1 of 987 port registers over
    PASS  electrical   13 of 13 items passed, 1346 s
    PASS  slack        42 of 42 items passed, 1362 s
    PASS  ir           2 of 2 items passed, 2160 s
    PASS  record       22 of 22 items passed, 0 s

Every other check passed: lock, size, design, placement, structure, bench,
grid, coverage, crossings, lvs, macros, parasitics, corners, power, gatesim,
mutants, equiv, drc, rtl, routing, exceptions, constrained, sdc and goals. The
figures equal run recA's: functional setup +10.8 ps at SS, hold +12.3 ps at
FF, shift hold +10.1 ps at FF, drop 2.37% on VDD at 223.4 mW, mutants 90% of
all and 95% in control, clock-pin slew 50.1 ps at TT.

The failing item holds the registers on core port paths within 5% of the
period (33.9 ps) of their mean clock arrival. One register, the S0 address
register of bit 20 (``u_intake.s0_wr_addr[20]``), is clocked 39.9 ps after
the mean at SS and 34.5 ps at TT; at FF it passes at 31.2 ps. The S0
registers came with the intake change of commit ``052f592``, and no earlier
whole run of this layout reached this check: run full6's audits had not ended.
On the 1.6 GHz layout the worst core port register is 16.1 ps off (run
rel-1600). Both items now stand in ``signoff/pending``. The cause in the tree
(a late leaf, or a hold or trim cell on the clock side) was not traced in this
session; a fix needs a new layout and a whole run.

Own checks
----------

``make signoff`` starts ``make -k verify checks`` after the sign-off
command. That step was stopped at the end of the session and has no result
in this run. The same targets ran on the same layout and files at commit
``e66568c`` (07:45 to 07:54) and all passed: clock check (core insertion
351.3 ps and skew 58.5 ps at SS, fill latency 8 with the 9th spare), lane
table, scan shift through 16 chains, shift proof, si proof, four-state reset,
equivalence, utilization, SLVT share, floorplan, scan and feed points.
