Flow runs
=========

One line per flow run, as the flow's stages reached them. Setup WNS and TNS are core_clk at SS
and hold WNS the worst clock at FF, in ps. The router's count includes two markers for every pin at
the notch (2,064 in all), which the sign-off command's routing check does not find. The records
of these runs, with the tool's own report lines, are in tools/flow_runs.md.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Note
   * - 8
     - 2026-12-23 22:28
     - place
     - +21.3
     - 0
     - -278.7 (ring, not repaired)
     -  
     -  
     - 22,386
     - ideal clocks
   * - 9
     - 2026-12-23 22:41
     - cts
     - +0.95
     - 0
     - -298.3 (tx), core -57.3
     -  
     -  
     - 23,209
     - macros hung directly on leaf nets
   * - 10a
     - 2026-12-23 22:52
     - cts
     - +7.5
     - 0
     - -252.9 (ring), core -51.5
     -  
     -  
     - 23,179
     - own buffers for macros, setup then hold
   * - 10b
     - 2026-12-23 22:58
     - cts
     - -6.7; crossing -348.6
     - -6.7
     - +8.1
     -  
     -  
     - 23,179
     - hold first with delay cells
   * - 11
     - 2026-12-23 23:02
     - global route (stopped)
     - -211.7
     - -23,798
     - -3.5
     - 0
     -  
     -  
     - stop at -68
   * - 11b
     - 2026-12-23 23:07
     - global route (stopped)
     - -166.7 after repair
     - -4,286
     - +7.2
     - 0
     -  
     -  
     - crossing -380 held the repair back
   * - 12a
     - 2026-12-23 23:12
     - global route (stopped)
     - -69.7 after repair
     - -7,278
     - ring -182.5
     - 0
     -  
     -  
     - crossings kept, close_reachable
   * - 12b
     - 2026-12-23 23:17
     - global route (stopped)
     - -109.7 after repair
     - -2,134
     - +8.4
     - 0
     -  
     - 23,100
     - hand padding; stop at -100
   * - 12c
     - 2026-12-23 23:19
     - detailed route (fill failed)
     -  
     -  
     -  
     - 0
     - 1,085 (1,032 at notch pins)
     -  
     - ROUTE_STOP_SLACK=-200 given on the command line
   * - 12d
     - 2026-12-23 23:40
     - global route (stopped)
     - -109.7 after repair
     - -2,134
     - +8.4
     - 0
     -  
     -  
     - stop bar back at -100; make finish reran the stage
   * - 13
     - 2026-12-23 23:49
     - final (routed, GDS, pictures)
     - +1.3 (extracted)
     - 0
     - +4.5 (core, FF)
     - 0
     - 1,204 (1,032 at notch pins)
     - 23,438
     - repair on extracted wires; first route -57.0 / -324
   * - 14
     - 2026-12-24 00:09
     - detailed route (scratch copy, pins inside the die)
     - -135.5 at global route
     -  
     -  
     - 0
     - 2,064 (all at notch pins)
     -  
     - not in the repository
   * - 15
     - 2026-12-24 00:25
     - final (routed, GDS, pictures)
     - +0.9 (extracted)
     - 0
     - +4.5 (core, FF)
     - 0
     - 1,061 (1,032 at notch pins)
     - 23,438
     - committed scripts; clock-pin slew TT 54.2 ps
   * - 16
     - 2026-12-24 00:54
     - route (build_r3)
     - -22.7 (extracted)
     - -244.6
     - -0.8 (core, FF)
     - 0
     - 2,110 (2,064 at notch pins)
     - 23,745
     - falling-edge scan group, pins flush inside the die, rx lane inputs free of hold cells; sign-off routing FAIL, 51 markers and 30 shorts in module 1's fence channel, none at the notch
   * - 17
     - 2026-12-24 01:06
     - route (build_r3)
     - +9.1 (extracted)
     - 0
     - +5.7 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     - 23,305
     - module 1 fence on the corner side; global route 0.0 after repair; sign-off routing PASS; 9 lanes outside (rx skew 40.3)
   * - 18
     - 2026-12-24 01:25
     - route (build_r3)
     - -172.2 (extracted)
     - -1,594
     - +3.4 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     -  
     - rx and tx lane cells held at the pins; trees and tx broke, taken back
   * - 19
     - 2026-12-24 01:38
     - final (build_r3)
     - +8.9 (extracted)
     - 0
     - +3.9 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     - 23,400
     - rx capture registers held at the pins; rx skew 6.2, 5 tx lanes outside; sign-off routing PASS; scan-sim PASS on the final netlist
   * - 20
     - 2026-12-24 04:01
     - final (build_r4)
     - +1.1 (extracted)
     - 0
     - +4.9 (core, FF)
     - 0
     - 2,686 (2,064 at notch pins)
     - 23,532
     - netlist with the macro clock gates (85,460 cells), box 217.62 um; 622 markers on M6 beside module 1's macro pins; core skew 59.4
   * - 21
     - 2026-12-24 05:50
     - final (build_r5)
     - +16.7 (extracted)
     - 0
     - +9.5 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     -  
     - tx launch registers at their pins on one branch per module, toggles' first stages beside them
   * - 23
     - 2026-12-24 06:09
     - final (build_r5)
     - +23.0 (extracted)
     - 0
     - +8.5
     - 0
     - 2,069 (5 in macro slots)
     -  
     - with the port buffers, placed scan-enable tree and the new grid; 5 markers in the 0.1 um slots between macros
   * - 24
     - 2026-12-24 06:21
     - final (build_r5)
     - +13.2 (extracted)
     - 0
     - +6.9 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     -  
     - slots between macros closed on M1 to M3; tx ports left to their inverters
   * - 25
     - 2026-12-24 06:38
     - final (build_r5)
     - +8.8 (extracted)
     - 0
     - +9.1 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     -  
     - root muxes held, 14 shift-mode delay cells at SI pins; shift hold on the routed wires -29.5 ps into macros, -16 ps at SI pins
   * - 26
     - 2026-12-24 06:52
     - final (build_r5)
     - +8.8 (extracted)
     - 0
     - +9.1 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     - 23,522
     - shift ECO: 6 delay cells, shift hold -123.8 to +9.1 ps; 9 tx lanes over the skew budget (84.3 ps), core skew 61.9
   * - 27
     - 2026-12-24 07:08
     - final (build_r6)
     - +12.4 (extracted)
     - 0
     - +7.7 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     - 23,482
     - lanes held before the placement's repairs: every lane inside its budget (tx skew 13.7), core skew 45.0; shift ECO -156.6 to +6.4 ps; whole sign-off run full3
   * - 28
     - 2026-12-24 10:51
     - final (build_r8)
     - +15.2 (extracted, after the ECO)
     - 0
     - +11.9 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     - 23,814
     - scan inputs timed on their chains' clocks, shift hold padded at D pins fed by inputs, route hold margin 15 ps; shift ECO +1.2 to +9.4 ps; whole sign-off run full4
   * - 29
     - 2026-12-25 01:05
     - final (1.475 GHz)
     - +6.9 (extracted, after the ECO)
     - 0
     - +14.5 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     - 23,757
     - files of commit 49be711: intake compares in thirds, hold cells off setup paths within 25 and 15 ps, setup ECO (1 cell swapped); route stage +4.5 ps
   * - 1600-1
     - 2026-12-25 01:15
     - final (1.6 GHz)
     - +0.9 (extracted, after the ECO)
     - 0
     - +12.9 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     - 23,848
     - files of commit 49be711 at GRADE=1600; route stage -12.3 ps at u_intake.s0_wr_parity[3] and 2 shorts on M6, which the ECO's detailed route cleared; setup ECO swapped 5 cells
   * - 30
     - 2026-12-25 06:38
     - final (1.475 GHz)
     - +6.9 (extracted, after the ECO)
     - 0
     - +14.5 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     - 23,757
     - files of commit e66568c in a clean checkout with an empty build folder; same files as run 29 up to routing; the ECO's slew step swapped u_core_reset.u_select_inv to LVT (``runs/slew1.rst``)
   * - 1600-2
     - 2026-12-25 07:01
     - final (1.6 GHz)
     - +0.9 (extracted, after the ECO)
     - 0
     - +12.9 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     - 23,848
     - files of commit e66568c at GRADE=1600, same checkout; same files as run 1600-1 up to routing; the slew step swapped u_tx_rd_reset.u_select_inv to LVT
   * - 31
     - 2026-12-25 15:14
     - final (1.475 GHz)
     - +6.5 (extracted, after the ECO)
     - 0
     - +12.2 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     - 23,757
     - files of commit 40428fd in a clean checkout with an empty build folder; same route as run 30; the clock ECO gave the intake's leaf buffer clkbuf_leaf_224__021225_ SLVT (u_intake.s0_wr_addr[20] 42.8 to 32.2 ps off the core port registers' mean) and split no leaf (worst register clock pin 51.5 ps at TT); the table is now read after extraction (``runs/eco_clock1.rst``)
   * - 1600-3
     - 2026-12-25 15:35
     - final (1.6 GHz)
     - +1.5 (extracted, after the ECO)
     - 0
     - +8.6 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     - 23,848
     - files of commit 40428fd at GRADE=1600, same checkout; same route as run 1600-2; the clock ECO split the toggle synchronizers' leaf clknet_leaf_118__021225_ inside the fence (74.0 to 50.2 ps at TT)
   * - 32
     - 2026-12-25 19:44
     - final (1.475 GHz)
     - +6.5 (extracted, after the ECO)
     - 0
     - +12.2 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     - 23,757
     - files of commit 0c25a5f in a clean checkout with an empty build folder, for release 1.1; the synthesis netlist, the route DEF and the final DEF equal run 31's (md5 equal), and so do the ECO's report lines
   * - 1600-4
     - 2026-12-25 20:02
     - final (1.6 GHz)
     - +1.5 (extracted, after the ECO)
     - 0
     - +8.6 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     - 23,848
     - files of commit 0c25a5f at GRADE=1600, same checkout, side by side with run 32 at 8 threads each; the synthesis netlist, the route DEF and the final DEF equal run 1600-3's (md5 equal)
   * - 33a
     - 2026-12-26 07:06
     - final (1.475 GHz)
     - +9.7 (extracted, after the ECO)
     - 0
     - +13.6 (core, FF)
     - 0
     - 2,159 (95 away from the notch)
     - 24,130
     - files of commit 2a98e2e (the unpacker fix) with the flow of release 1.1: the floorplan sized the box at 218.70 um for the larger netlist, 95 markers between module 1's notch pins and the VSS straps above them (``runs/ir4.rst``)
   * - 33b
     - 2026-12-26 07:31
     - detailed route (stopped)
     -  
     -  
     -  
     - 0
     - 10 to 60, oscillating
     -  
     - outline frozen at 217.62 um, M5 pairs added at the rail ends over the full core height: markers at the west edge of module 1's synchronizer fence, which a pair crossed
   * - 33c
     - 2026-12-26 07:48
     - detailed route (stopped)
     -  
     -  
     -  
     - 0
     - about 30, oscillating
     -  
     - pairs trimmed to the rows that they serve; the markers stayed at the fence's west edge, and the fence held 689 registers with the awaited flags
   * - 33d
     - 2026-12-26 07:58
     - final (1.475 GHz)
     - +15.1 (extracted, after the ECO)
     - 0
     - +8.7 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     -  
     - awaited flags out of the fences: the route closed, but the shift mode missed hold by 24.5 ps after the ECO on three paths from the core into tx (scan_clk reached the link domains' muxes 330 ps after the core's over two INVx1 and a BUFx4)
   * - 33e
     - 2026-12-26 08:15
     - final (1.475 GHz)
     - +15.9 (extracted, after the ECO)
     - 0
     - +3.6 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     -  
     - scan_clk's repeaters to the root muxes given INVx8 and BUFx12f: shift hold +5.4 ps after the ECO; the lane table put module 1's rx lane 15 at 194 ps of skew (six capture registers not held at their pins); sign-off's drop analysis 0.873% and 0.895% (``runs/ir4.rst``)
   * - 1600-5e
     - 2026-12-26 08:13
     - final (1.6 GHz)
     - +7.0 (extracted, after the ECO)
     - 0
     - +15.0 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     -  
     - the same files at GRADE=1600; sign-off's drop analysis 0.875% and 0.896%
   * - 33f
     - 2026-12-26 08:41
     - final (1.475 GHz)
     - +20.1 (extracted, after the ECO)
     - 0
     - +9.9 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     -  
     - every rx capture register held at its pin, 6 buffers before them taken off; every lane inside, skew at most 9.7 ps
   * - 1600-5f
     - 2026-12-26 08:52
     - final (1.6 GHz)
     -  
     - 0
     -  
     - 0
     - 2,068 (4 away from the notch)
     -  
     - the same at GRADE=1600: the route stage left 6 markers at the west edge of module 1's synchronizer fence, and the ECO's detailed route 4
   * - 1600-5g
     - 2026-12-26 09:45
     - eco (stopped)
     -  
     - 0
     -  
     - 0
     - 2,066 to 2,068
     -  
     - the ECO routed the nets at the markers again: two rounds on the marked nets alone left 2, and a round with the nets of the cells within 1 um stalled at 2 to 4 for 12 minutes
   * - 33i, 1600-5i
     - 2026-12-26 09:58
     - final (both grades)
     - +6.9 and -11.7 (extracted, after the ECO)
     - 0
     - +14.9 and +10.4
     - 0
     - 2,064 (all at notch pins)
     -  
     - a soft blockage of 1 um at the west edge of module 1's fence, the fence moved 1 um east: routes closed, but 130 cells stood in the strip and the 1.6 GHz grade missed setup
   * - 33j
     - 2026-12-26 10:07
     - final (1.475 GHz)
     - +5.2 (extracted, after the ECO)
     - 0
     - +10.9 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     - 24,107
     - a hard blockage over the fence's west 1 um up to the first fixed cell (27.1 um), the fence unchanged: no ECO round needed; shift hold +9.4 ps
   * - 1600-5j
     - 2026-12-26 10:05
     - final (1.6 GHz)
     - +1.4 (extracted, after the ECO)
     - 0
     - +14.4 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     - 24,416
     - the same at GRADE=1600: no ECO round needed; shift hold +10.0 ps; the setup ECO gave 32 cells a faster threshold voltage
   * - 33
     - 2026-12-26 10:17
     - final (1.475 GHz)
     - +5.2 (extracted, after the ECO)
     - 0
     - +10.9 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     - 24,107
     - files of commit 6366492 in a clean checkout with an empty build folder, for release 1.2; the route and final DEFs equal run 33j's (md5 equal); every lane inside (setup at least 70.5 ps, hold 99.7 ps, skew at most 14.1 ps)
   * - 1600-5
     - 2026-12-26 10:16
     - final (1.6 GHz)
     - +1.4 (extracted, after the ECO)
     - 0
     - +14.4 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     - 24,416
     - files of commit 6366492 at GRADE=1600, same checkout, side by side with run 33 at 8 threads each; the route and final DEFs equal run 1600-5j's; every lane inside (setup at least 72.5 ps, hold 75.0 ps, skew at most 25.7 ps)
   * - 1600-6
     - 2026-12-26 13:26
     - final (1.6 GHz)
     - +1.4 (extracted, after the ECO)
     - 0
     - +14.4 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     - 24,416
     - run 1600-5's route with the ECO stage of commit 8c61531, in the working build: its new round found one net with two V1 cuts 20.1 nm apart corner to corner (clknet_leaf_261__021483_) and routed it again, leaving no pair; setup and hold moved by at most 0.03 ps; lane table unchanged
   * - 33k
     - 2026-12-26 13:29
     - final (1.475 GHz)
     - +5.2 (extracted, after the ECO)
     - 0
     - +10.9 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     - 24,107
     - run 33's route with the same ECO stage: no cut pair found, final DEF equal to run 33's byte for byte
   * - 1600-6r
     - 2026-12-26 14:04
     - final (1.6 GHz)
     - +1.4 (extracted, after the ECO)
     - 0
     - +14.4 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     - 24,416
     - files of commit f021f4f in a clean checkout with an empty build folder, 8 threads, 6 min 55 s; synthesized netlist, final netlist and final DEF equal run 1600-6's
   * - 33r
     - 2026-12-26 14:15
     - final (1.475 GHz)
     - +5.2 (extracted, after the ECO)
     - 0
     - +10.9 (core, FF)
     - 0
     - 2,064 (all at notch pins)
     - 24,107
     - files of commit f021f4f in the same clean checkout, after run 1600-6r, 8 threads, 8 min 38 s; synthesized netlist, final netlist and final DEF equal run 33's
