Run release2: make signoff with the release bars
=================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` in the working copy at
commit ``70e0b7d``, on the layout of flow run 28, with the lock beside the
project. It is the first whole run on the bench of run mut4 (the late far end)
and the first with the scan input proof among the own checks. The flow's
stages were up to date, so make reran only the final stage's writing, and the
DEF and netlist it wrote are byte for byte those of the hand-off copy of flow
run 28. The sign-off took 83 minutes and the own checks 2 more.

The verdict::

    SIGNOFF PASS ameland_d2d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Excerpt of the report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 227 s
    PASS  coverage     3 of 3 items passed, 237 s
    PASS  slack        42 of 42 items passed, 634 s
    PASS  gatesim      18 of 18 items passed, 1144 s
    PASS  ir           2 of 2 items passed, 1558 s
    PASS  drc          3 of 3 items passed, 1716 s
    PASS  mutants      2 of 2 items passed, 1772 s
    PASS  sdc          25 of 25 items passed, 4764 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    slack setup/func/SS: 0.022452 ns; hold/func/FF: 0.005343 ns; hold/shift/FF: 0.008554 ns
    ir    1.4389 % VDD, 1.663 % VSS (at most 3)
    power 223.6 mW on the run test=workload,seed=1, mode func, corner TT
    mutants all 90 % (at least 85), 27 of 30; control 95 % (at least 70), 19 of 20
    coverage 100 % of lines (738 of 738), 97.853 % of branches (319 of 326)

The own checks that ``make signoff`` runs after it passed::

    clock: PASS, table in build/reports/clock_check.txt
    lane: PASS, every lane inside its budget
    scan: PASS, build/netlist/final.v
    shift-proof: PASS, 9 exceptions over 9386 pins and 2 reset registers
    si-proof: PASS, 21 exceptions read, 126 cells and pins proved to carry no data in this mode
    FOURSTATE PASS 19760 samples of the control outputs, none unknown, tx data INIT
    equivalence: PASS, final netlist equals the RTL
    PASS: utilization
    PASS: vt share
    PASS: floorplan
    PASS: scan

The lane check rewrote ``doc/lane_table.rst`` with a header that named no run,
and the same lanes. The committed table was kept, and an unnamed run now writes
the table to the reports folder.
