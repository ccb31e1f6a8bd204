================================================
Run rel13-1475: the 1.475 GHz grade's sign-off
================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` in a clean clone of
commit ``f021f4f``, after flow runs 1600-6r and 33r had built both layouts
there from an empty build folder. It ran from 14:34 to 15:15 on 2026-12-26,
the only whole sign-off on the machine in that time, and the own checks
followed until 15:16. The layout, flow run 33r, equals flow run 33 byte for
byte in its final DEF, final netlist and synthesized netlist, since the ECO
stage's new cut step found no pair on it.

Result
------

::

    PASS  drc          3 of 3 items passed, 916 s
    PASS  ir           2 of 2 items passed, 944 s
    PASS  constrained  19 of 19 items passed, 2446 s
    PASS  clocks       22 of 22 items passed, 2446 s
    PASS  exceptions   3 of 3 items passed, 2446 s
    PASS  sdc          25 of 25 items passed, 2447 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ameland_d2d: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

Every other check passed as well. The figures equal those of run rel12-1475
on the same layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - rel13-1475
   * - functional setup, worst
     - +19.1 ps at SS, +93.2 ps at TT, +100.0 ps at FF
   * - functional hold, worst
     - +10.2 ps at FF
   * - shift hold
     - +10.1 ps at FF, +17.5 ps at TT, +30.6 ps at SS
   * - core port registers off their mean clock arrival
     - 21.0 ps at SS, 18.6 ps at TT, 17.2 ps at FF (limit 33.9 ps)
   * - clock-pin slew at TT
     - 45.1 ps (limit 60 ps)
   * - static drop
     - 0.873% on VDD and 0.894% on VSS at 225.1 mW (goal 2%)
   * - mutants
     - 27 of 30 and 19 of 20, survivors 0, 2, 9 and 100
   * - bench
     - 42.667 GB/s tx and 42.669 GB/s rx on the workload; fill latency
       counted 8

The drc check judged the same 97 of the die's 484 windows as every run.

Own checks
----------

All passed on flow run 33r::

    clock: slow core_clk insertion_max = 339.9 ps (limit 380) pass
    clock: slow core_clk skew = 42.6 ps (limit 60) pass
    clock: slow worst-phase fill latency 8 core edges, the 9th spare
    lane: PASS, every lane inside its budget
    SCAN PASS 4106 bits checked through 16 chains
    shift-proof: PASS, 9 exceptions over 9900 pins and 2 reset registers
    si-proof: PASS, 21 exceptions read, 126 cells and pins proved to carry
      no data in this mode
    FOURSTATE PASS 19760 samples of the control outputs, none unknown
    equivalence: PASS, final netlist equals the RTL
    PASS: utilization, vt share, floorplan, scan; feed-points: PASS
