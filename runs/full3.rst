Run full3: whole sign-off on flow run 27
=======================================

``make signoff`` on the layout of flow run 27 (commit ``0e5d8c9``), whose final
DEF a clean checkout's ``make final`` at 8 threads rebuilt bit for bit. The run
took 83 minutes at ``-j 4`` and ended ``SIGNOFF FAIL``: 25 checks passed,
gatesim, slack and constrained failed, and record stayed open.

Passed: lock, size, design, structure, grid, crossings, placement, lvs, bench,
macros, coverage, power (223.8 mW), parasitics, electrical, corners, routing,
ir, equiv, rtl, drc, mutants, clocks, exceptions, sdc and goals. Shift-mode
setup, hold and removal pass at SS, TT and FF.

Failed::

    fail setup/func/SS: -0.19628 ns, scan_in[15] to link[1].u_unpacker.credit_gray[0]$_DFFE_PP_/SI
    fail hold/func/FF: -0.005644 ns, wr_addr[11] to u_intake.s0_wr_parity[0]$_DFF_P_/D; 2 endpoints
    fail port_hold: 656 ports are timed against a clock for setup, with hold cut
    fail final/test=random,seed=2: fails from seed1: adapter left INIT after 2 INIT_ACK flits (at 4.677 ns)

The scan_in path is bounded at one core period as a crossing into rx1_clk, and
the shift ECO's seven delay cells there exceed it. The port_hold item comes
from the shift constraints' hold exception on the fabric inputs. The gate
simulation fails only from one random start state, on 7 of 9 runs; its cause
was not found in this session.

Own checks after the run (``make verify checks`` in the same make call, and in
a clean checkout): clock-check, lane-table, scan-sim, shift-proof, fourstate,
equivalence, utilization, SLVT share, floorplan and scan pass.
