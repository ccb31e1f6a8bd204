run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
sizing-64,c32adc9,synthesis,-325,,,,,20594.5,ENTRIES 64: 89687 cells (estimate slack)
sizing-60,c32adc9,synthesis,-351,,,,,,ENTRIES 60: 85077 cells (estimate slack)
place-1,c32adc9,placement,7.4,0,-14.7,,,35635,ENTRIES 64; core_clk SS ideal clocks; hold FF before repair
flow-13,ff527ed,final,1.3,0,4.5,0,1204,23438,extracted by the layout tool; router count includes 1032 notch-pin markers
flow-15,26a6d81,final,0.9,0,4.5,0,1061,23438,whole sign-off run full1 on this layout: 32 sign-off routing markers on M6
flow-final2,working tree after 26a6d81,final,9.1,0,5.7,0,2064,22379,pins inside the die; sign-off run full2: routing and lvs clean
flow-19,86957e0,final,8.9,0,3.9,0,2064,23400,fence on the corner side; sign-off routing item passes; rx lane skew 6.2 ps
ci-local,2906cb7,final,8.88,0,3.9,0,2064,,"make ci end to end at 8 threads: function OPEN (mutants 25 of 30), route gate, early, checks and equivalence pass"
flow-r4,4a7e7f7,final,1.12,0,4.87,0,2686,23532,netlist with the macro clock gates; 6258 delay cells at the tree stage
flow-h_flowe,1230335,final,11.64,0,2.70,0,2064,23662,port buffers and placed scan enable tree; sign-off electrical items pass; 3937 delay cells at the tree stage
flow-20,4a7e7f7,final,1.12,0,4.87,0,2686,23532,macro clock gates; 622 markers on M6 beside module 1's macro pins
pir20,4a7e7f7,power and ir,,,,,,,sign-off power 223.5 mW and drop 25.3% VDD 26.2% VSS on the old grid (was 402 mW and 46.8/48.4%)
flow-26,f7c4757,final,8.8,0,9.1,0,2064,23522,shift ECO; 9 tx lanes over the skew budget
flow-27,0e5d8c9,final,12.38,0,7.70,0,2064,23482,lanes held before the repairs; lane table and clock check pass; whole sign-off run full3
full3,0e5d8c9,whole sign-off,-196.3,,-5.6,0,2064,,"SIGNOFF FAIL: gatesim (seed1), slack (scan_in[15] setup, 2 hold), constrained port_hold; ir, sdc, clocks, mutants, drc pass"
flow-28,18f25c3,final,15.18,0,11.87,0,2064,23814,scan inputs on their chains' clocks; D-pin shift hold pads; route hold margin 15 ps
full4,18f25c3,whole sign-off,22.5,,5.3,0,2064,,every check passed; FAIL only on six stale pending rows (removed); figures recorded in runs/signoff.csv
full5,3a64fd4,make signoff (clean checkout),22.5,,5.3,0,2064,,SIGNOFF PASS: 28 passed; lock not applicable outside the project folder; own checks pass
release1,f717d6e,whole sign-off --release,22.5,,5.3,0,2064,,SIGNOFF PASS: 29 passed with the release bars; lock passes in the working copy; first whole run on the bench of tbfix1
release2,70e0b7d,make signoff --release,22.5,,5.3,0,2064,,"SIGNOFF PASS: 29 passed with the release bars on the bench of mut4; every own check passes, si-proof included"
mut4,54bb3d6,bench gatesim coverage mutants,,,,,,,"late far end catches mutant 101: all 27 of 30, control 19 of 20; coverage 100% lines"
fn1600,16068c8,bench coverage mutants,,,,,,,1.6 GHz grade's function group at 624.97 ps: bench 17 of 17 with fill latency 8; 27 of 30 mutants and 19 of 20 in control
study1600,16068c8,route,-23.82,-52.5,12.85,0,2064,,released netlist at 625.0 ps; sign-off slack -26.4 ps at 4 S0 parity ends and hold +8.0 ps
hold1,working tree after 16068c8,route,-26.07,-50.7,11.80,0,2064,,hold cells off setup paths within 25 and 15 ps; fabric inputs into S0 -21.6 ps
hold2,b5ea0a2,route,-11.24,-28.4,14.64,0,2064,,as hold1 with trim cells; only the fabric inputs into S0 under 0 (-12.8 ps)
hazard1,working tree after 16068c8,cts,-29.28,-29.3,-14.82,,,,hazard table's registers held in one block; 958 ends under 25 ps against 76
fn2-1475,052f592,bench coverage mutants,,,,,,,"intake change: bench 17 of 17 and coverage pass; 27 of 30 and 19 of 20 mutants, the same four survivors"
fn2-1600,052f592,bench coverage mutants,,,,,,,intake change at 624.97 ps: bench 17 of 17 and coverage pass; 27 of 30 and 19 of 20 mutants
flow-29,49be711,final,6.86,0,14.53,0,2064,23757,1.475 GHz grade; route stage +4.47 ps; ECO swapped 1 cell
flow-1600-1,49be711,final,0.94,0,12.87,0,2064,23848,"1.6 GHz grade; route stage -12.28 ps and 2 M6 shorts, cleared by the ECO"
release-1600,49be711,make signoff --release (1.6 GHz),13.1,,8.1,0,2064,,23 checks passed and none failed; the constraint audits had not ended when the session did; no verdict
full6,49be711,whole sign-off --record (1.475 GHz),10.8,,12.3,0,2064,,22 checks passed; electrical failed (3 scan_mode pins 325.7 ps slew against 320); make verify and checks pass; audits not ended; no verdict
flow-30,e66568c,final,6.86,0,14.53,0,2064,23757,1.475 GHz grade from a clean checkout and an empty build folder; same files as flow-29 up to routing; the slew ECO swapped u_core_reset.u_select_inv to LVT
flow-1600-2,e66568c,final,0.94,0,12.87,0,2064,23848,1.6 GHz grade from the same clean checkout; same files as flow-1600-1 up to routing; the slew ECO swapped u_tx_rd_reset.u_select_inv to LVT
recA,e66568c,sign-off --only bench size placement power routing slack electrical --record (1.475 GHz),10.8,,10.1,,,,"on flow-30: all 7 checks passed, electrical 13 of 13 (worst slew 301.4 ps); 16 figures recorded"
exc1475,e66568c,sign-off --only exceptions --record (1.475 GHz),,,,,,,"on flow-29, stopped after 100 min in the functional audit (its shift audit had not started at -j 2); no figure written"
exc1600,e66568c,sign-off --only exceptions --record (1.6 GHz),,,,,,,"on flow-1600-1, stopped after 55 min in the functional audit (its shift audit had not started at -j 2); the grade's whole run records instead"
rel-1600,e66568c,make signoff GRADE=1600 SIGNOFF_FLAGS=--record (clean checkout),13.1,,8.1,0,2064,,"on flow-1600-2: SIGNOFF FAIL, 27 passed, clocks failed (50 clock pins of module 1's toggle synchronizers at up to 79.9 ps against 60 ps at TT); 20 figures recorded; own checks pass"
rel-1475,2781969,make signoff SIGNOFF_FLAGS=--release (clean checkout),10.8,,12.3,0,2064,,"on flow-30: SIGNOFF FAIL, 28 passed, clocks failed (port skew of u_intake.s0_wr_addr[20], 39.9 ps at SS and 34.5 ps at TT against 33.9); record 22 of 22 passed; own checks stopped at the session end"
flow-31,40428fd,final,6.52,0,12.19,0,2064,23757,"1.475 GHz grade from a clean checkout and an empty build folder; same route as flow-30; the clock ECO gave clkbuf_leaf_224__021225_ SLVT, taking u_intake.s0_wr_addr[20] from 42.8 to 32.2 ps off the core port registers' mean; timing table read after extraction"
flow-1600-3,40428fd,final,1.48,0,8.60,0,2064,23848,"1.6 GHz grade from the same clean checkout; same route as flow-1600-2; the clock ECO split clknet_leaf_118__021225_ inside the fence (worst register clock pin 74.0 to 50.2 ps at TT)"
rel2-1600,40428fd,make signoff GRADE=1600 SIGNOFF_FLAGS=--release (clean checkout),4.8,,6.3,0,2064,,"on flow-1600-3: SIGNOFF PASS ameland_d2d_1600, 29 passed; clock-pin slew 49.1 ps at TT, core port skew 10.9 ps at SS; record 22 of 22; own checks pass"
flow-32,0c25a5f,final,6.52,0,12.19,0,2064,23757,"1.475 GHz grade for release 1.1, from a clean checkout and an empty build folder; synthesis, route and final DEF equal flow-31's"
flow-1600-4,0c25a5f,final,1.48,0,8.60,0,2064,23848,"1.6 GHz grade for release 1.1, same checkout; synthesis, route and final DEF equal flow-1600-3's"
rel11-1475,0c25a5f,make signoff SIGNOFF_FLAGS=--release (clean checkout),12.8,,12.3,0,2064,,"on flow-32: SIGNOFF PASS ameland_d2d, 29 passed; core port skew 29.4 ps at SS against 33.9; clock-pin slew 50.1 ps at TT; record 22 of 22; own checks pass"
rel11-1600,0c25a5f,make signoff GRADE=1600 SIGNOFF_FLAGS=--release (clean checkout),4.8,,6.3,0,2064,,"on flow-1600-4: SIGNOFF PASS ameland_d2d_1600, 29 passed; clock-pin slew 49.1 ps at TT, core port skew 10.9 ps at SS; record 22 of 22; own checks pass"
flow-33a,2a98e2e,final,9.66,0,13.56,0,2159,24130,"unpacker fix with release 1.1's flow: the floorplan sized the box at 218.70 um; 95 router markers between module 1's notch pins and VSS straps"
ir-4,5fdefed,sign-off --only power ir (1.475 GHz),,,,,,,"flow runs 28 and 32 rebuilt: 1.4389% and 2.3709% on VDD with the same grid; worst points at rail ends up to 5.1 um beyond their last M5 strap"
flow-33b,working tree after 9d20543,route (stopped),,,,0,,,"frozen outline, full-height rail-end pairs: 10 to 60 markers at the west edge of module 1's fence"
flow-33c,working tree after 9d20543,route (stopped),,,,0,,,"pairs trimmed to their rows; about 30 markers at the fence's west edge, the fence holding the awaited flags"
flow-33d,working tree after 9d20543,final,15.06,0,8.68,0,2064,,"awaited flags out of the fences; shift hold -24.5 ps after the ECO (scan_clk 330 ps late at the link domains' muxes)"
flow-33e,working tree after 9d20543,final,15.93,0,3.64,0,2064,,"scan_clk repeaters strongest: shift hold +5.4 ps; module 1 rx lane 15 at 194 ps of skew; sign-off drop 0.873% and 0.895%"
flow-1600-5e,working tree after 9d20543,final,7.01,0,15.02,0,2064,,"the same at 1.6 GHz; sign-off drop 0.875% and 0.896%"
flow-33f,96ab4e9,final,20.13,0,9.92,0,2064,,"every rx capture register held at its pin; every lane inside, skew at most 9.7 ps"
flow-1600-5f,96ab4e9,eco,,,,0,2068,,"the route stage left 6 markers at the west edge of module 1's fence and the ECO 4"
flow-1600-5g,working tree after 96ab4e9,eco (stopped),,,,0,2066,,"the ECO routed the marked nets again: 4 to 2 in two rounds, then stalled"
flow-33i,working tree after 96ab4e9,final,6.94,0,14.87,0,2064,,"soft blockage at the fence's west edge, fence moved 1 um east; 130 cells in the strip"
flow-1600-5i,working tree after 96ab4e9,final,-11.66,,10.44,0,2064,,"the same at 1.6 GHz: setup missed after the ECO"
flow-33j,working tree after 96ab4e9,final,5.15,0,10.85,0,2064,24107,"hard blockage over the fence's west 1 um: no ECO round needed; shift hold +9.4 ps"
flow-1600-5j,working tree after 96ab4e9,final,1.41,0,14.35,0,2064,24416,"the same at 1.6 GHz; shift hold +10.0 ps"
flow-33,6366492,final,5.15,0,10.85,0,2064,24107,"clean clone and empty build folder; route and final DEF equal flow-33j's"
flow-1600-5,6366492,final,1.41,0,14.35,0,2064,24416,"same checkout at GRADE=1600; route and final DEF equal flow-1600-5j's"
rec12-1475,6366492,"sign-off --only bench,size,placement,routing,power,slack --record (1.475 GHz)",19.1,,10.2,0,2064,,"on flow-33: 6 passed; figures renewed in runs/signoff.csv"
rec12-1600,6366492,"sign-off --only bench,size,placement,routing,power,slack --record (1.6 GHz)",10.2,,12.8,0,2064,,"on flow-1600-5: 6 passed; figures renewed"
mut1475,6366492,"sign-off --only coverage,mutants (1.475 GHz)",,,,,,,"lines 100%, branches 97.9%; mutants 27 of 30 and 19 of 20, the same survivors 0, 2, 9 and 100, and 105 proved equivalent"
rel12a-1475,cbbe1f6,make signoff SIGNOFF_FLAGS=--release (clean checkout),19.1,,10.2,0,2064,,"on flow-33: SIGNOFF FAIL, 28 passed, record failed on excepted_endpoints 7910 against 7524 and timed_endpoints 88876 against 87036; own checks pass"
rec13-1475,cbbe1f6,"sign-off --only exceptions,constrained --record (1.475 GHz)",,,,,,,"on flow-33: both pass; the two audit figures renewed (commit 7506f34)"
rel12a-1600,cbbe1f6,make signoff GRADE=1600 SIGNOFF_FLAGS=--release (clean checkout),10.2,,12.8,0,2064,,"on flow-1600-5: stopped during the timing audits at 12:00; every ended check passed but drc, one marker of V1.S.2 at (161.69, 198.62) on two V1 cuts of clknet_leaf_261__021483_"
rec13-1600,cbbe1f6,"sign-off --only exceptions,constrained --record (1.6 GHz)",,,,,,,"on flow-1600-5: both pass; the two audit figures renewed (commit df68ea3)"
rel12-1475,7506f34,make signoff SIGNOFF_FLAGS=--release (clean checkout),19.1,,10.2,0,2064,,"on flow-33: SIGNOFF PASS ameland_d2d, 29 passed, record 22 of 22; drop 0.873% and 0.894%; core port skew 21.0 ps at SS; clock-pin slew 45.1 ps at TT; own checks pass"
rel13-1600,f021f4f,make signoff GRADE=1600 SIGNOFF_FLAGS=--release (clean checkout),10.2,,12.8,0,2064,,"on flow-1600-6: SIGNOFF PASS ameland_d2d_1600, 29 passed, drc 4 of 4, record 22 of 22; drop 0.875% and 0.896%; core port skew 25.2 ps at SS; clock-pin slew 45.0 ps at TT; own checks pass"
rel13-1475,f021f4f,make signoff SIGNOFF_FLAGS=--release (clean checkout),19.1,,10.2,0,2064,,"on flow-33r (equal to flow-33): SIGNOFF PASS ameland_d2d, 29 passed, record 22 of 22; drop 0.873% and 0.894%; core port skew 21.0 ps at SS; clock-pin slew 45.1 ps at TT; own checks pass"
