Run full2: sign-off of the layout checks after the name fix
===========================================================

The layout was rebuilt with ``make final`` after the clock-hang and hold-pad
nets were named apart from their cells (commit ``7b8441c``) and with every pin
placed wholly inside the die, flush with its edge. The core to ring bound was
one ring period and the shift constraints held the reset pins inactive. The
run was ``signoff run -j 6 --only`` with the logic, layout, deck and timing
checks, without the testbench, coverage, mutants and the constraint audits,
which run full1 covers. Placement, clock trees and routing ran at 8 threads.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - rtl, equiv
     - pass, compared with scan_en = 0 and the scan outputs left out
   * - structure, crossings
     - pass (4 lockup latches listed)
   * - routing, lvs, drc
     - pass. The router's own count is 2,064, all at the notch pins, which
       sign-off's checker does not mark.
   * - parasitics, corners, gatesim, power
     - pass. Power is 402 mW on the workload, an estimate because the macros
       have typical views only.
   * - slack
     - functional mode passes at SS, TT and FF. Shift mode misses hold by
       311 ps on 541 D pins of crossing endpoints and removal by 7 to 18 ps
       on two asynchronous pins.
   * - electrical
     - 34 clock-gate SE pins at 343 ps against 320 ps, and 578 ports with no
       buffer before their logic
   * - ir
     - 46.8% on VDD and 48.4% on VSS against 3%

The drop map is smooth over the whole L, 9% at the best-fed corner and 47%
at the far end of module 0's arm, so it comes from the grid and the feed
density, not from a break. At 8.5 W per mm2 the 50 um feed pitch on 1.6 um
M8 and M9 straps is far too sparse. Timing at the layout tool's extraction
was core_clk setup +9.1 ps at SS and hold +5.7 ps at FF.

Not run here: bench, coverage, mutants, sdc, constrained, exceptions, clocks
and goals.
