Run tbfix1: the far ends listen once the reset has acted
========================================================

The testbench's far ends judged the tx lanes from time zero. Until the first
reset reaches the lane registers, at the third tx edge after the pins fall,
the packer runs from its power-up state. From some random start states it
sends one INIT and then an idle header. The far end's flight set-up padded that
single INIT into a run, entered its INIT state, and then failed the adapter for
leaving INIT after no INIT_ACK.

This is how flow run 27's final netlist failed gate simulation from the random
start seed1 in run full3, at 4.3 to 6.7 ns. Forcing any one of the tx pin
reset's delay flops, the tx read reset's delay flops, module 0's INIT_ACK
synchronizer or the packer's INIT count to its reset value at time zero made
that run pass. The synthesized netlist failed in the same way from 59 of 1,000
random starts (tests credits, latency, order and ring), three of them at the
same times as the final netlist's seed1. The RTL was not changed.

The far ends now listen from the third tx edge after the first fall of a tx
or core reset pin. Run tbfix1 was ``signoff run --only
bench,gatesim,coverage,mutants -j 3`` with that bench on flow run 28's
netlists:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 17 of 17 items passed
   * - coverage
     - 3 of 3 items passed
   * - gatesim
     - 18 of 18 items passed, synthesized and final netlist from three random
       starts and from all ones
   * - mutants
     - 27 of 30 caught (90%), 18 of 20 in control logic, the same survivors
       as run full5

The random test's throughput figures changed, because its far ends now see
the link from a defined start: tx 42.667 to 42.525 GB/s and rx 40.839 to 42.58
GB/s. The sustained-throughput target is judged on the workload run, whose
figures did not change (42.667 tx, 42.669 rx). A ``--only bench --record`` run
renewed the bench figures in ``runs/signoff.csv``. The whole sign-off was not
repeated with this bench.
