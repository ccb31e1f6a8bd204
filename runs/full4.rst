Run full4: whole sign-off on flow run 28
========================================

``signoff run --record`` on the layout of flow run 28, built from the files of
commit ``18f25c3``. The run took 87 minutes at ``-j 4``. Every check passed,
and the verdict was ``SIGNOFF FAIL`` only because six pending rows named items
that no longer failed: functional setup and hold, shift-mode hold, gate
simulation, the constraint audit and the record. The rows were taken off the
pending list, and the figures that the run wrote went into ``runs/signoff.csv``.

Three changes since run full3 closed the timing and constraint items.

* The functional constraints time each scan input on the clock of the register
  that starts its chain, as they already did for the scan outputs. Chain 15
  starts on rx1_clk, and the crossing bound from core_clk had left no room for
  the shift mode's delay cells before its first SI pin (-196 ps in full3).
* Shift-mode hold repair also pads the D pins of paths from the fabric inputs,
  whose hold checks stay in that mode now that their exception is gone. This
  also clears the port_hold item of the constraint audit.
* The route stage repairs functional hold with a 15 ps margin in place of 5 ps,
  since sign-off read wr_addr[11] to u_intake 13 ps worse than the flow.

Worst slack by mode and corner, from the run's slack items:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +22.5
     - +16.6
   * - func TT
     - +132.7
     - +12.6
   * - func FF
     - +179.5
     - +5.3
   * - shift SS
     - +1,232
     - +19.1
   * - shift TT
     - +1,815
     - +15.1
   * - shift FF
     - +2,019
     - +8.6

Excerpt of the run's report::

    PASS  electrical   13 of 13 items passed, 1065 s
    FAIL  slack        42 of 45 items passed, 1068 s
            fail pending/setup/func/*: nothing fails under the pending row ameland_d2d:slack:setup/func/*: remove the row
    PASS  power        7 of 7 items passed, 2175 s
    PASS  ir           2 of 2 items passed, 2418 s
    FAIL  gatesim      18 of 19 items passed, 2619 s
            fail pending/*: nothing fails under the pending row ameland_d2d:gatesim: remove the row
    PASS  drc          3 of 3 items passed, 3738 s
    PASS  mutants      2 of 2 items passed, 4102 s
    FAIL  constrained  19 of 20 items passed, 5215 s
            fail pending/*: nothing fails under the pending row ameland_d2d:constrained: remove the row
    PASS  clocks       22 of 22 items passed, 5215 s
    ir    drop/VDD: 1.4393 % (at most 3), 10.1 mV
    ir    drop/VSS: 1.6639 % (at most 3), 11.6 mV
    power total: 223.8 mW on the run test=workload,seed=1, mode func, corner TT
    mutants all: 90 % (at least 85), 27 of 30 caught
    coverage lines: 99.729 % (at least 90), branches: 97.546 % (at least 90)

The gate simulation passed from every start state on this layout, where flow
run 27's final netlist had failed 7 of 9 runs from the random start seed1. No
change in this run explains that, so the cause of the earlier failure is still
open and is listed in the README.

The hand-off views of the same layout were built and read back by
``make handoff`` (every readback group within 0.00 ps of its reference).
