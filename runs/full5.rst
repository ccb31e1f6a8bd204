Run full5: make signoff from a clean checkout
=============================================

``make signoff`` in a fresh clone of commit ``3a64fd4`` with an empty build
folder, at 8 threads for the flow and ``-j 4`` for the sign-off. It rebuilt
every stage from synthesis, ran the whole sign-off and then the project's own
checks, in 96 minutes. The final DEF and netlist are bit for bit those of flow
run 28.

The verdict::

    SIGNOFF PASS ameland_d2d: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone that stands apart from the
project's other folders, where there is no lock to compare. In the working copy
the lock check passed (run full4). The record check compared the run's 22 main
figures with ``runs/signoff.csv`` and passed.

Excerpt of the report::

    PASS  electrical   13 of 13 items passed, 852 s
    PASS  slack        42 of 42 items passed, 854 s
    PASS  power        7 of 7 items passed, 1546 s
    PASS  ir           2 of 2 items passed, 2104 s
    PASS  gatesim      18 of 18 items passed, 2539 s
    PASS  drc          3 of 3 items passed, 3613 s
    PASS  mutants      2 of 2 items passed, 4002 s
    PASS  clocks       22 of 22 items passed, 5131 s
    PASS  constrained  19 of 19 items passed, 5131 s
    PASS  sdc          25 of 25 items passed, 5133 s
    PASS  record       22 of 22 items passed, 0 s
    slack setup/func/SS: 0.022452 ns, u_return.part[1].last_pick[9] to u_return.part[1].above[56]
    slack hold/func/FF: 0.005343 ns, wr_addr[20] to u_intake.s0_wr_parity[1]
    slack hold/shift/FF: 0.008554 ns, wr_addr[20] to u_intake.s0_wr_parity[1]
    ir    drop/VDD: 1.4393 % (at most 3), drop/VSS: 1.6639 % (at most 3)
    mutants all: 90 % (at least 85), 27 of 30 caught

The slack, drop and mutant figures equal run full4's. The own checks that
``make signoff`` runs after the sign-off passed::

    clock: PASS, table in build/reports/clock_check.txt
    lane: PASS, every lane inside its budget
    scan: PASS, build/netlist/final.v
    shift-proof: PASS, 9 exceptions over 9386 pins and 2 reset registers
    FOURSTATE PASS 19760 samples of the control outputs, none unknown, tx data INIT
    equivalence: PASS, final netlist equals the RTL
    PASS: utilization
    PASS: vt share
    PASS: floorplan
    PASS: scan

``signoff run --release`` was not run. A whole run takes about 90 minutes
here, and it did not fit before the release.
