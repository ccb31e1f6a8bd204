==========================================================
Run rel12-1475: the 1.475 GHz grade's release 1.2 sign-off
==========================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` in a clean clone whose
build folder was empty before flow runs 33 and 1600-5 were built in it from
commit ``6366492`` (``runs/flow.rst``). The command's version line read
``signoff 1.6d``, and each whole sign-off was the only one on the machine in
its time.

First attempt (rel12a-1475)
---------------------------

At commit ``cbbe1f6``, from 10:30 to 11:03 on 2026-12-26 (34 min with the own
checks)::

    SIGNOFF FAIL ameland_d2d (not signed off): 28 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, levels, faults

    FAIL  record       20 of 22 items passed
        fail excepted_endpoints 7910, recorded as 7524 (within 0.02)
        fail timed_endpoints 88876, recorded as 87036 (within 1.74e+03)

Runs rec12-1475 and rec12-1600 had renewed the figures of the bench, size,
placement, routing, power and slack checks, but not those of the constraint
audits, which were expected within 2%. The unpacker's 256 new synchronizer
stages and 128 written-row registers add ends under the shift mode's hold
exceptions and timed ends: 5.1% and 2.1% more. Runs rec13-1475 and rec13-1600
(``signoff run --only exceptions,constrained --record``) renewed them, and
commit ``7506f34`` holds the result for this grade. Every other check and every own check
passed in this attempt, with the figures below.

Second attempt
--------------

At commit ``7506f34``, from 12:00 to 12:38 on 2026-12-26, with the 1.6 GHz
grade's partial runs rec13-1600 (until 12:17) and a clocks run beside it::

    SIGNOFF PASS ameland_d2d: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

    PASS  record       22 of 22 items passed

The report's ``release`` field reads true. Every figure below equals the
first attempt's.

The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - rel12-1475
   * - functional setup, worst (SS)
     - +19.1 ps from ``rd_addr[1]`` into the intake's S0; +116.6 ps at TT,
       +165.9 ps at FF
   * - functional hold, worst (FF)
     - +10.2 ps into an SI pin of the return engine; +20.4 ps at TT,
       +30.6 ps at SS
   * - shift hold
     - +10.1 ps at FF, +17.5 ps at TT, +30.6 ps at SS
   * - clock-pin slew at TT
     - 45.1 ps
   * - core port registers off their mean clock arrival
     - 21.0 ps at SS, 18.6 ps at TT, 17.2 ps at FF (limit 33.9 ps)
   * - static drop
     - 0.873% on VDD and 0.894% on VSS at 225.1 mW (goal at most 2%)
   * - electrical
     - worst slew 271.3 ps at SS against 320 ps
   * - mutants
     - 90% of all (27 of 30) and 95% in control (19 of 20), the same four
       survivors as before
   * - bench
     - 42.667 GB/s tx and 42.669 GB/s rx on the workload, 42.525 and
       42.58 GB/s random; fill latency counted 8; repeat_fill passes

Own checks
----------

``make -k verify checks`` after the command, on flow run 33::

    clock: slow core_clk insertion_max = 339.9 ps (limit 380) pass
    clock: slow core_clk skew = 42.6 ps (limit 60) pass
    clock: slow worst-phase fill latency 8 core edges, the 9th spare
    clock: fast worst-phase fill latency 8 core edges, the 9th spare
    lane: PASS, every lane inside its budget
    SCAN PASS 4106 bits checked through 16 chains
    shift-proof: PASS, 9 exceptions over 9900 pins and 2 reset registers
    si-proof: PASS, 21 exceptions read, 126 cells and pins proved to carry no data in this mode
    FOURSTATE PASS 19760 samples of the control outputs, none unknown, tx data INIT
    equivalence: PASS, final netlist equals the RTL
    PASS: utilization / PASS: vt share / PASS: floorplan / PASS: scan / feed-points: PASS

Not run in this record: a drop analysis at another feed pitch, and gate-level
simulation beyond the command's own gatesim runs.
