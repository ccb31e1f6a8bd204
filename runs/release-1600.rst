=================================================
Run release-1600: the 1.6 GHz grade's release run
=================================================

``make signoff GRADE=1600 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on the
files of commit ``49be711``, in the working checkout whose ``build/1600`` held
flow run 1600-1, built by ``make final GRADE=1600`` from the same files. It
started at 01:20 and was not a clean checkout with an empty build folder: the
two flows and the two whole runs would not have fitted the session one after
the other. The commits after ``49be711`` change only documents, ``runs/`` and
the README.

Every check that had ended when this record was written passed::

    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        7 of 7 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed

The worst slack of each mode, read from the slack check's reports:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - SS
     - TT
     - FF
   * - func setup
     - +13.1 ps
     - +94.9 ps
     - +100.9 ps
   * - func hold
     - +15.8 ps
     - +9.4 ps
     - +8.1 ps
   * - shift setup
     - +434.4 ps
     - +448.3 ps
     - +455.6 ps
   * - shift hold
     - +21.1 ps
     - +10.1 ps
     - +10.2 ps

The static drop read 1.37% on VDD and 1.26% on VSS. The power check's instance
table sums to 122.6 mW for the cells; the macros' power comes from the limits.
Mutants: 27 of 30 and 19 of 20 in control, with the same four survivors as the
1.475 GHz grade.

The sign-off command's three constraint audits (sdc, constrained and
exceptions) and the clocks, goals, levels, faults and record checks had not
ended at 04:10, after the audits' two sessions (functional and shift mode, SS)
had run for more than two hours each, where the whole run on release 1.0's
layout had taken 83 to 89 minutes. The session ended before the run did, so
the run has no verdict and the grade is not signed off by it.

The project's own checks ran on the same layout beside the run, since ``make
signoff`` starts them only after the sign-off command ends: ``make verify
GRADE=1600`` passed the clock check (core insertion 329.7 ps and skew 33.3 ps
at SS, fill latency 9 core edges at SS and FF with the sum of insertion
difference and route at most 13.9 ps against 515 ps), the lane table, the scan
shift through 16 chains (4,108 bits), the shift and si proofs, the four-state
reset and equivalence of the final netlist with the RTL, and ``make checks
GRADE=1600`` passed utilization (65.8% placed), the SLVT share (15.1%), the
floorplan, scan and feed points. ``make handoff GRADE=1600`` built and read
back every view (232 s).
