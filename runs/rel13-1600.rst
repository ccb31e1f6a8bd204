================================================
Run rel13-1600: the 1.6 GHz grade's sign-off
================================================

``make signoff GRADE=1600 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` in a clean
clone of commit ``f021f4f``, on the layout of flow run 1600-6 in the working
build folder. It ran from 13:33 to 14:32 on 2026-12-26, the only whole
sign-off on the machine in that time; the own checks followed until 14:33.
Flow run 1600-6r built the same layout from the files of ``f021f4f`` in
another clean checkout with an empty build folder, and its synthesized
netlist, final netlist and final DEF equal those signed off here.

Cause and fix
-------------

Run rel12a-1600 had failed drc on one marker of rule V1.S.2: two V1 cuts of
the clock leaf ``clknet_leaf_261__021483_`` at (161.676, 198.639) and
(161.703, 198.603) um, 20.1 nm apart corner to corner against 23 nm. The
router had joined two M2 tracks of the net through one flop's M1 clock pin,
and its technology rules space cuts only between nets. A scan of every VIA12
pair of one net in both final DEFs found this pair alone, and none on the
1.475 GHz layout.

The ECO stage now decodes each net's wires after its marker rounds, routes
again every net with two of its own VIA12 cuts closer than 23 nm corner to
corner, and stops the flow if a pair is left after three rounds. On flow run
1600-5's route it found the one net in its first round::

    round 1: nets with VIA12 cuts closer than 0.023 um corner to corner, at
      the first cut of each pair: clknet_leaf_261__021483_ {{161.676 198.639}}
    nets with VIA12 cuts too close after the ECO: 0
    nets of markers away from the notch after the ECO: 0

The fresh route of the net left its cuts at (161.676, 198.675) and
(161.892, 198.675) um. The ECO stage's table moved by at most 0.03 ps
(core hold at SS 33.81 to 33.78 ps), and the lane table did not change.

The stop was seen to fail on a bad setting: the same stage on flow run
1600-6's ECO database in a scratch folder with ``ECO_CUT_SPACING=0.06``
routed the nets with pairs under 60 nm again in each of three rounds, left
2,970 such nets after the third, and ended ``eco: nets with VIA12 cuts too
close after three rounds: ...`` with exit 1.

Result
------

::

    PASS  drc          4 of 4 items passed, 1058 s
        note: the deck ran on 97 of the die's 484 windows; --seed draws others
    PASS  clocks       22 of 22 items passed, 3435 s
    PASS  exceptions   3 of 3 items passed, 3435 s
    PASS  sdc          25 of 25 items passed, 3436 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ameland_d2d_1600: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults

Every other check passed as well: lock, size, structure, design, placement,
bench, coverage, grid, crossings, lvs, parasitics, electrical, slack,
corners, macros, power, gatesim, ir, routing, equiv, mutants, rtl and
constrained.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel13-1600
   * - functional setup, worst
     - +10.2 ps at SS, +94.0 ps at TT, +103.0 ps at FF
   * - functional hold, worst
     - +12.8 ps at FF
   * - shift hold
     - +9.8 ps at FF, +17.4 ps at TT, +31.1 ps at SS
   * - core port registers off their mean clock arrival
     - 25.2 ps at SS, 18.6 ps at TT, 14.5 ps at FF (limit 31.25 ps)
   * - clock-pin slew at TT
     - 45.0 ps (limit 60 ps)
   * - static drop
     - 0.875% on VDD and 0.896% on VSS at 229.3 mW (goal 2%)
   * - mutants
     - 27 of 30 and 19 of 20, the same four survivors as at 1.475 GHz
   * - bench
     - 42.667 GB/s tx and 42.669 GB/s rx on the workload; fill latency
       counted 8

The drc check judged 97 of the die's 484 windows, the same draw as in every
run; the scan of the ECO stage covers the whole die for this one pair rule,
and no other rule of the deck was checked outside those windows.

Own checks
----------

All passed on flow run 1600-6::

    clock: slow core_clk insertion_max = 345.2 ps (limit 380) pass
    clock: slow core_clk skew = 45.9 ps (limit 60) pass
    clock: slow module1 insertion_plus_route = 44.9 ps (limit 515.0) pass
    clock: slow worst-phase fill latency 9 core edges
    lane: PASS, every lane inside its budget
    SCAN PASS 4106 bits checked through 16 chains
    shift-proof: PASS, 9 exceptions over 9900 pins and 2 reset registers
    si-proof: PASS, 21 exceptions read, 126 cells and pins proved to carry
      no data in this mode
    FOURSTATE PASS 19760 samples of the control outputs, none unknown
    equivalence: PASS, final netlist equals the RTL
    PASS: utilization, vt share, floorplan, scan; feed-points: PASS

The fill window has no spare core edge at this grade: the toggle reaches the
rx domain's first stage 44.9 ps after the core's insertion against 515 ps,
and the worst phase counts 9 edges, the limit.
