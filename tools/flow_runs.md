# Flow run records, with the tools' own report lines

Runs of `make synth floorplan pdn place` in /work/main, 8 threads, on 2026-12-23. Build output in build/ (/var/cache).

## Run 1: polygon die area

Cause: the outline is a square with its south-east quarter notched out, and it was open whether the database and the router take a polygon die.

Result: they do. `initialize_floorplan -die_area {6 points} -core_area {6 points}` gives polygon-aware rows (IFP-1002, rows only in the L), the DEF carries a six-point DIEAREA, OpenROAD's read_def reads it (getDieAreaPolygon), pdngen draws no strap in the notch, and signoff's early placement check reads the DEF (taps judged on all 103,020 cells, PASS). As a safeguard for steps that work on the bounding box, the floorplan also puts a placement blockage over the notch and a routing obstruction on every layer from 0.5 um off the notch edges (at 0 um the obstruction touched the notch pins, PPL-0217).

Unchecked: detailed routing and DRC near the notch edges (later stage); the router's help says pins on a polygon's inner edges are marked by check_drc.

## Run 2: first synthesis of the real RTL

| Run | RTL time | Cells | Registers | Area incl. macros (um2) | SLVT share |
|---|---|---|---|---|---|
| first | 21:58 | 88,659 | 19,915 | 20,441.7 | 6.8% |
| latest | 22:18 | 89,687 | 20,299 | 20,594.5 | (19.7% after placement) |

Synthesis takes 10 to 30 s at 8 threads. The RTL changed several times during these runs, so numbers move by about 1%. The worst path that synthesis reports (-134 ps on tx0_fwd_clk) is the lane output against the forwarded clock with ideal clocks, which only the clock tree settles.

## Run 3: outline size

The box side follows from the netlist's area by query, each flop counted at its scan twin's area, for 63% of cells, taps and macros over the L core, rounded up to 0.54 um (two rows): 13,944 um2 of cells and 8,134 um2 of macros gave 219.78 um; the latest RTL (14,125 um2) gives 220.86 x 220.86 um, L core 35,635 um2. Utilization at the floorplan is 63.0%; after placement and repair it is 67.9%.

## Run 4: scan swap

`dbInst swapMaster` refuses DFFHQNx1 to SDFHx1 (ODB-0045 termSize, the twin has two more pins). The swap script creates the twin under a temporary name, moves CLK, D and QN over, destroys the flop and takes its name. 20,277 flops swapped; 314 instances without a twin kept (reset synchronizer flops DFFASRHQNx1, clock gates, macros).

## Run 5: first placement of the real netlist, metadata macro of module 1

| Run | Netlist | core_clk WNS (ps, SS) | core_clk TNS (ps) |
|---|---|---|---|
| META1 at the east edge | 88,659 cells | -107.1 | -11,531 |
| META1 at the arm's inner end | later RTL, 90,782 cells | +26.5 | 0 |

The worst paths ran from the module 1 metadata macro (then at the far east edge) and from the return pick logic to the return-buffer and metadata addresses, about 20 logic levels. The macro moved to the arm's inner end next to the corner quarter, pins west. The RTL changed between the two runs, so the gain is not the move's alone.

## Run 6: fences for the toggles, synchronizers and pick registers (R12)

Without guidance the placer put module 1's 64 fill toggles at x 47 to 56, y 200 to 211 um, in the corner quarter near the return register, 150 um from module 1's lanes and return buffer. Soft guides are not available: a region that holds cells is closed to all others (GPL-9040), and regions covering the whole L left no rows for ungrouped logic (GPL-0301). So only the registers of `link[m].u_unpacker.fill_toggle` and `u_return.part[m]` (649 per module, 237 um2) are fenced, at half density, beside each return buffer (module 0 west of its return-buffer pair, module 1 in the cell channel between its first two pairs).

| Same netlist (89,687 cells) | no fences | fences |
|---|---|---|
| core_clk WNS / TNS at SS (ps) | -42.0 / -667 | -26.1 / -527 |
| module 1 fill toggles (x, y um) | in the corner quarter | 128 to 141, 127 to 130 |
| module 1 toggle synchronizers | 157 to 213 (y) | 129 to 153 (y), beside the toggles |

Unchecked: the rx-to-core insertion difference itself, which needs the clock tree.

## Run 7: scan chain order

The first stitch sorted by stripe and then, stably, by x, so the sequence ran west to east over the whole height instead of stripe by stripe. With the sort keys in the right order each chain covers a compact band. Same netlist as run 6:

| | sort by x | stripes |
|---|---|---|
| incremental global placement after stitching | 26.6 s | 3.9 s |
| core_clk WNS / TNS at SS (ps) | -26.1 / -527 | +7.4 / 0 |
| chains, lengths | 16, 1,255 to 1,256 | 16, 1,255 to 1,256 |

## Run 8: placed design with the latest RTL (89,687 cells)

`make place` end to end: synthesis 15 s, floorplan 3 s, power grid 2 s, placement 40 to 80 s (first global placement 14 s, repair_timing 12 s). Peak memory 2 GB.

| Corner | Check | Clock | WNS (ps) | TNS (ps) | Ends |
|---|---|---|---|---|---|
| SS | setup | core_clk | 7.4 | 0 | 39,810 |
| SS | setup | tx_clk | 160.7 | 0 | 2,008 |
| SS | setup | rx0_clk | 136.7 | 0 | 1,262 |
| SS | setup | rx1_clk | 102.2 | 0 | 1,261 |
| SS | setup | tx0_fwd_clk / tx1_fwd_clk | 19.8 / 18.5 | 0 | 256 each |
| SS | setup | ring_clk | 4,608 | 0 | 246 |
| FF | hold | core_clk | -14.7 | -6,689 | |
| FF | hold | tx_clk, rx0_clk, rx1_clk | 11.1, 13.5, 13.3 | 0 | |
| FF | hold | ring_clk | -279.0 | -64,520 | |

Clocks are ideal and hold is not repaired at placement, since skew is unknown until the tree. The ring_clk hold misses are scan-in (SI) pins in the functional mode: the 300 ps hold uncertainty applies to SI arcs, which the kit's flops time whatever SE holds; the functional constraints should cut them (scan_en is held at 0 there). With earlier RTL the failing core_clk setup paths were the return pick into the return-buffer and metadata addresses (about 20 levels), the send queue into the entry FIFO, and the metadata macro's critical-half bit into ret_data; they now meet by 7 ps, which leaves no margin for the tree.

| Region | Core (um2) | Cells (um2) | Macros (um2) | Utilization |
|---|---|---|---|---|
| corner (north-west) | 11,956 | 6,760 | 254 | 58.7% |
| module 0 arm | 11,839 | 4,230 | 3,901 | 68.7% |
| module 1 arm | 11,839 | 4,085 | 3,979 | 68.1% |
| L | 35,635 | 15,075 | 8,134 | 65.1% |

SLVT is 13.2% of cells (LVT 26.6%, RVT 60.1%). Floorplan and scan checks pass: 16 chains of 1,255 to 1,256 flops, 4 lockup latches, 182 synchronizer first stages left out of the chains, scan enable tree with fanout 32 at most. Each check was also seen to fail on its bad case in tests/cases/. signoff's early run on the placed DEF: lock, placement (taps), constrained, exceptions and sdc pass, SIGNOFF PARTIAL, 4 min 20 s.

# Flow run records (clock tree, routing, final views)

Runs of `make cts route finish` in /work/main, 8 threads, 2026-12-23 from 22:40. Synthesis and placement reran at every stamp change, because the RTL (ENTRIES = 60, then further edits by the RTL owners) and tools/tools.mk changed during these runs: 85,077, then 84,595 and 84,601 synthesized cells. Figures of different runs therefore differ by a little more than the change under test.

## Run 9: macro clock pins hung on the register trees

Cause: the first tree build took the 54 macro clock pins that share a net with registers (write-combine read and write ports, return-buffer read ports, metadata) off the trees and hung each on the nearest leaf net after the build. Module 1's write-combine macros stand 60 to 90 um from any tx register, so all nine were hung on one tx leaf at up to 66 um, and core leaves near the module 0 arm took several macros each.

| | direct on the nearest leaf net | own buffer, fed from the nearest leaf buffer's input net |
|---|---|---|
| tx_clk latency at link[1].u_wcb.u_mask_ram rclk (SS) | 606.5 ps (registers 173 to 185) | 200.9 ps (registers 179 to 204) |
| core_clk latency at u_intake.s1_wr_addr (SS) | 370 ps | 258 to 288 for all registers |
| hold WNS after repair (FF) | -372 ps at link[1].u_wcb.u_mask_ram raddr_in[0] | see run 10 |

Fix: each hung macro pin gets a buffer of the leaf buffer's size beside it, fed from the net that feeds the nearest leaf buffer, so that the pin sits at the registers' level without loading their leaf. The forwarded-clock inverters first got the same treatment, which put tx0_fwd_clk 58 ps ahead of the lane registers at global route (setup -27.7 ps on tx0_data); they now hang directly on the lane registers' leaf net (an INVx2 pin), as the plan asks, and meet by +2 to +19 ps. Macro latencies still spread from 190 to 285 ps on core_clk, against 264 to 295 for its registers (unchecked beyond the timing that it gives).

## Run 10: hold repair after the tree

Cause: with setup repaired first, hold repair stalled ("RSZ-9481 The rows are packed where 3354 fixes of hold want their cells", every pass taken back for the setup it cost), and it used no delay cell although they were freed with unset_dont_use: laypnr takes them only under set_hold_only (now in tools/pnr_setup.tcl). The fabric inputs need 45 to 75 ps of padding each (input minimum delay 0 against the mean arrival, intake registers up to 45 ps after it, 5% derates), and the ring's 300 ps hold uncertainty needs chains of 7 to 9 HB4xp67 at SS (about 120 ps each there).

Fix: hold first, with -allow_setup_violations, then setup, then hold again, with the RVT delay cells (CTS_HOLD_CELLS) reserved for hold. That cleared hold (FF core_clk +9.8 ps) but broke the bounded core-to-ring crossings by 338 to 348 ps: the chains landed on the ring counters' last nets (u_ring.wcb_discards, fill_drops, link_downs), which the 677.9 ps set_max_delay from core_clk shares. The hold repair now keeps the nets of core_clk-to-ring_clk paths dont_touch (flow/hold.tcl, 195 to 259 nets), and pads by hand the one end it then leaves (u_ring.fill_drops[7], -242 ps, 15 to 16 HB4xp67 before the last free cell input).

| After the tree stage | setup first | hold first, crossings free | + crossings kept, hand padding |
|---|---|---|---|
| core_clk setup WNS SS | 7.5 ps | -38.4 (parity) | +1.9 ps |
| crossing (path delay) setup WNS SS | -348.6 | -338.6 | +4.6 ps |
| core_clk hold WNS SS / FF | -74.1 / -51.5 | +13.4 / +9.8 | +19.8 / +7.7 |
| ring_clk hold WNS FF | -252.9 | +10.2 | +11.9 |
| hold cells | 2,008 buffers | 6,260 HB | 6,189 HB |

Clock trees (final run 12, SS, registers only, mean of early and late arrival):

| Tree | Sinks | Insertion min / mean / max (ps) | Spread (ps) |
|---|---|---|---|
| core_clk | 17,585 | 264.4 / 276.7 / 295.0 | 30.6 |
| tx_clk | 964 | 179.9 / 193.5 / 212.0 | 32.1 |
| rx0_clk | 352 | 188.1 / 193.6 / 197.3 | 9.2 |
| rx1_clk | 352 | 184.4 / 195.7 / 201.2 | 16.8 |
| ring_clk | 129 | 82.4 / 90.0 / 90.7 | 8.3 |

R12 (rx insertion at each toggle less core insertion at its first synchronizer stage), worst pair: module 0 -79.7 ps, module 1 -81.0 ps at SS, -58.5 and -51.4 ps at FF, so the rx trees reach the toggles well before the core tree reaches the synchronizers. The clock-pin slew at typical was not measured (no TT view is loaded in the flow); the tree was built with -max_slew 60 at SS.

## Run 11: first global route, stopped before detailed routing

Global route ended with no overflow, but laypnr reports 10.8 to 12% of the die asking for more than detailed routing can fill, up to 126 to 146% near (108.3, 168 to 175) um, the west edge of module 1's first return-buffer column. Setup at global route was far off:

| core_clk setup SS | WNS | TNS |
|---|---|---|
| tree stage (placement estimate) | -6.7 ps | -6.7 ps |
| global route | -211.7 ps | -23,798 ps |
| after repair on the global routes | -166.7 ps | -4,286 ps |

Cause: the worst paths run between module 1's pick registers, fenced in the channel between the first two return-buffer column pairs, and the pick logic and return engine in the corner quarter. Their nets cross two macro columns, whose M1 to M4 are blocked, on M6 alone, and detour: the AO32x1 output _138467_/Y (21 um apart) has 3.6 fF at placement and 17.2 fF at global route, slew 231 ps. The core tree's latency at module 1's registers also rose from at most 295 to 357 to 375 ps at global route. The repair was held back by the core-to-ring crossing (-380 ps), which laypnr took as the measure of the whole clock ("RSZ-9962 The miss is over 4 % of the period, so it was not closed").

Fix in the flow: crossing nets kept free of hold cells (run 10), and set_opt_config -close_reachable 1 in tools/pnr_setup.tcl. The cause itself is in the floorplan (see open points in the report).

## Run 12: first detailed route

With the hold and repair changes of runs 10 and 11, setup after repair at global route read -69.7 ps in one run and -109.7 ps in the next (the tree stage differed by 16 hand-placed delay cells, and the global routes of the congested area move a lot between runs). The run at -109.7 ps was routed in detail with the stop bar given as -200 on the command line, to see how far the global-route estimate is from the extracted wires.

| core_clk setup at SS | WNS (ps) | TNS (ps) |
|---|---|---|
| global route, after repair | -109.7 | -2,134 |
| detailed route, extracted | -57.0 | -324 |

Extraction read 53 ps better than the global routes, so ROUTE_STOP_SLACK is now -150 ps, and it no longer sits in the route stage's stamp, because it only gates the stage. Detailed routing took 6 min 39 s (8 threads, 4.5 GB) and went from 22,906 to 35 violations in eight rounds, then ended with 1,085: "DRT-9950 1032 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: rx0_clk). No wire mends them." Every pin on the notch edges is placed with its centre on the edge (flow/pins.tcl, place_pin -location is the pin's centre), so half of each 84 nm pin lies in the notch. The west and north pins stick out of the die the same way (GRT-0036 for 978 ports). The other 53 markers (corner spacing, end-of-line keep-out and cut spacing on M3 to M6) lie at x 110 to 130 um, y 120 to 170 um, the crowded west side of module 1's return buffer. A second detailed_route call ran no round ("1085 violations are left after 0 rounds").

Other findings on the extracted wires: rx1_clk setup -47.5 ps on the return buffer's write address (link[1].u_unpacker.rb_wr_index[3] drives the eight RB1 macros through one BUFx6f, 117 fF, 589 ps slew at waddr_in[3]; the macros' Liberty sets no slew limit, so repair_design did not see it), and 12 slew violations at the library's 320 ps. Fill first failed ("DPL-0050 No fillers found for RVTN"): each threshold voltage's rows take their own fill cells, so ROUTE_FILL_CELLS now names the L, R and SL fillers. The stage now repairs once on the extracted wires and routes the changed nets again before fill.

## Run 13: repair on the extracted wires, routed database and final views

`make final` with ROUTE_STOP_SLACK = -150: the same tree-stage database as run 12, so global routing and its repair repeated run 12 exactly (-109.7 ps). After the first detailed route the stage extracts, repairs setup, hold and slew once (global_route -start_incremental / -end_incremental around repair_design, repair_timing and the hold repair), and routes again (33 s, three rounds).

| Extracted, SS setup / FF hold (ps) | first detailed route | after the repair on extracted wires |
|---|---|---|
| core_clk setup WNS / TNS | -57.0 / -324 | +1.3 / 0 |
| rx1_clk setup WNS | -47.5 | +22.1 |
| tx0_fwd_clk / tx1_fwd_clk setup WNS | +3.5 / +7.1 | +3.5 / +7.1 |
| crossings (path delay) setup WNS | +40.3 | +40.7 |
| hold WNS, worst clock (core_clk, FF) | +4.5 | +4.5 |
| router violations | 1,085 (1,032 at the notch pins) | 1,204 (1,032 at the notch pins) |

Routed clock trees at SS (registers, mean of early and late arrival): core_clk 258.5 / 274.3 / 302.8 ps (min / mean / max), spread 44.3 ps; tx_clk 182.9 / 195.8 / 216.1; rx0_clk 184.2 / 188.5 / 193.8; rx1_clk 190.3 / 199.7 / 206.8; ring_clk 65.6 / 73.5 / 74.2. R12 worst gap -82.3 ps (module 0) and -80.4 ps (module 1) at SS, -62.1 and -50.4 ps at FF. Global route overflow 0; antenna violations 0 (the ASAP7 technology LEF has no antenna rules, so the check is empty). 105,106 cells without fill and taps, 9,441 of them HB delay cells for hold; cell and macro area 23,438 um2, 68.1% of the L (corner 64.4%, arms 69.7% and 70.3%); SLVT 12.0% of cells. Wire 1,105,537 um.

The 172 router markers outside the notch pins (shorts and end-of-line spacing on M5 and M6, cut spacing on V5 and V6) lie at x 100 to 130 um, y 110 to 170 um, where the global routes ask 145% of what detailed routing can fill. The repair's new buffers there raised them from 53 to 172.

Final views: build/final/ameland_d2d.def and .v (fill cells left out of the netlist), ameland_d2d.gds (180 MB, one top cell, 265 kit cells, the two macro masters kept as empty cells, since they have no layout; 2,028 top-level pin shapes on the kit's pin datatype 251 and copied to the drawn datatype 0, the ASAP7 counterparts of the 16 and 20 that the notes give for sky130), doc/layout.png (800 px) and build/final/ameland_d2d.png (2400 px), both drawn by OpenROAD from the final DEF without supply straps, fill and M5 to M7. The GDS's bounding box runs from -0.042 to 217.122 um, because of the pins that stick out (run 12).

Unchecked: signoff was not run on these views (no drc, lvs, routing or slack check), the clock-pin slew at typical (no TT view in the flow), the shift mode (the flow times the functional SDC only), the forwarded-clock skew and the lane table.

## Run 14: notch pins moved inside the die (scratch copy, not in the repository)

To test the cause of the 1,032 markers, a copy of the repository in /tmp placed every pin half its length (42 nm on M4 and M5, 35 nm on M6 and M7) inside the die in its own flow/pins.tcl and ran the flow to routing. GRT-0036 (pins outside the die) disappeared, but the router then reported "DRT-9950 2064 violations lie between ports or fixed metal and a notch of the die", two a pin: laypnr counts the notch as an obstruction, and a pin that touches it breaks spacing to it (its place_pins help says the same: "Pins also go to the inner edges of a polygon die, where check_drc marks them"). That run had no other router marker (global route -135.5 ps after repair).

OpenROAD's own checker (drt::check_drc on build/final/ameland_d2d.def, 2 min) marks none of the notch pins, but 1,318 other markers spread over the whole die, mostly end-of-line keep-out and spacing on M2 and M3 (416 Lef58EolKeepOut on M3, 111 on M2, 109 metal spacing on M3), which laypnr's checker does not report. Which of the two checkers signoff's routing item follows, and how many of OpenROAD's markers are the false ones at its tile edges that signoff leaves out, was not checked.

| Router markers | pins centred on the edges (run 13) | pins inside, touching the notch (run 14) |
|---|---|---|
| laypnr, at the notch | 1,032 | 2,064 |
| laypnr, elsewhere | 172 | 0 |
| GRT-0036 ports outside the die | 978 | 0 |
| OpenROAD drt::check_drc | 1,318, none at the notch | not run |

## Run 15: final views with the committed scripts

`make final` after the last script edits (comments, the no-op second detailed_route call taken out, the clock-pin slew column), from the same placement. Stages: tree 2 min, routing 9 min (detailed route 6 min 40 s and 33 s), final views 1 min 50 s.

| Extracted | SS setup WNS (ps) | FF hold WNS (ps) |
|---|---|---|
| core_clk | +0.9 | +4.5 |
| tx_clk | +96.6 | +10.2 |
| rx0_clk / rx1_clk | +80.9 / +20.9 | +11.1 / +11.9 |
| tx0_fwd_clk / tx1_fwd_clk | +3.4 / +7.0 | +149.8 / +149.7 |
| ring_clk | +3,700 | +18.1 |
| crossings (path delay) / asynchronous | +38.6 / +135.3 | |

TNS is 0 in every group at both corners. Router markers 1,061 (1,032 at the notch pins, 29 elsewhere), overflow 0. Clock-pin slew (register and macro clock pins, extracted): at SS core_clk 69.3, tx_clk 57.5, rx0_clk 59.7, rx1_clk 64.2, ring_clk 24.9 ps (26 core pins behind u_hazard.part[1].entry[13]'s clock gate and 80 rx1 pins over 60 ps); at TT, read in a separate session with the TT Liberty, 54.2, 43.1, 41.8, 44.5 and 18.5 ps, so signoff's 60 ps limit at typical holds at the clock pins. The tree was built with -max_slew 60, which routing overshoots by up to 9 ps at SS; a build at 50 ps was not tried.

# Flow run records (scan edges, pins, hold on the lanes, module 1 fence)

Runs of `make BUILD=/var/cache/ameland_d2d/build_r3 THREADS=6` (4 threads where a sign-off check ran beside it), 2026-12-24 from 00:30, with the changed SDC (core to ring bound one ring period, no hold into the ring's SI pins in func). Synthesis gave 85,108 cells and 19,378 registers. Sign-off's routing item was run with a scratch copy of signoff/ameland_d2d.toml in /tmp/r3 that includes the locked limits by path and points [files] at the build folder: `signoff run /tmp/r3/runNN.toml --only routing --out /tmp/r3/...`.

## Run 16: falling-edge scan group, pins inside the die, lane inputs kept free of hold cells

Scan. The stitcher named a register's edge by its master alone (SDFL or DFFL), so the 128 fill-done toggles, which are SDFH flops on the output of u_toggle_clock.u_inv, counted as rising-edge rx flops and were sorted by location among them. Each rising-falling-rising hop in a chain takes one shift cycle instead of two, so chains 14 and 15 were short by the number of such runs. flow/scan_stitch.tcl now counts the inverters between each clock pin and the clock mux, names the domain `clock:rise` or `clock:fall`, stitches each clock's falling flops after its rising ones, puts a lockup latch on the launching flop's clock net wherever the clock changes (so after a falling group the latch opens on the next rising edge and gives back the half cycle), never starts a chain on a falling flop, and still tests synchronizer first stages by clock alone. scripts/scan_sim.py now accepts falling segments. The first try failed in chain 15 by one cycle (`its output follows the input after 1198 cycles, not 1199`): the latch models of scripts/liberty_models.py updated with a blocking assignment, so a latch that opens on the edge on which the next flop samples it raced that flop in the zero-delay simulation. The latch models now update like the flop models, after every register of the edge has sampled.

    chain 14: 1198 flops, segments core_clk:rise 645, ring_clk:rise 122, rx0_clk:rise 281, rx0_clk:fall 64, rx1_clk:rise 86
    chain 15: 1199 flops, segments rx1_clk:rise 195, rx1_clk:fall 64, tx_clk:rise 940
    SCAN PASS 4106 bits checked through 16 chains

Pins. place_pin centres a pin on its location, so flow/pins.tcl now moves each pin inward by half its depth after placing it: the pins lie wholly inside the die and flush with their edge (rx0_clk: M4 box -42 to 42 at x 108.498, the notch edge being 108.540). GRT-0036 is gone. The router then reports `DRT-9950 2064 violations lie between ports or fixed metal and a notch of the die`, two for each notch pin, as in run 14.

Hold on the lanes. In run 15 the route stage's hold repair put HB1, HB2 or HB3 cells on every one of the 512 rx data nets (365, 125 and 22), which spread a lane's data delay by up to 54.6 ps, although the lanes have over 130 ps of hold margin. flow/hold.tcl now keeps the nets from each port of CTS_HOLD_FREE_INPUTS (rx0_data*, rx1_data*) to its register dont_touch during hold repair wherever the port's hold slack is at least the margin (`hold: 512 nets of 512 lane inputs with hold margin kept free of hold cells`). No delay cell is left on an rx data net.

Sign-off's routing item on run 15's DEF and on this run's DEF: no marker at the notch pins in either, and `inside` passes. The markers that remain all lie in module 1's fence channel at x 124 to 139 um, y 156 to 172 um, and the router reports the same ones (46 in this run). A bare drt::check_drc on run 13's final DEF (run 14) marked 1,318, but sign-off repeats it over strips at two tile sizes (17 and 21 um) and drops what only one of them shows. Its 17 um strips alone read 93, 80, 59 and 59 markers (mostly Lef58EolKeepOut on M3 and M2, along x 18.995 um and similar tile lines), the 21 um strips 6 to 85, and the result is 32 rule markers on run 15's DEF. So those 1,318 are tile-edge markers of the bare command. The router does not fail at these rules, and no stand-in is needed.

| Routing, markers | run 15 (pins centred on the edges) | run 16 (pins inside, flush) |
|---|---|---|
| router, at the notch pins | 1,032 | 2,064 |
| router, elsewhere | 29 | 46 |
| sign-off's routing item, rules | 32 (M6) | 51 (M3, M5, M6) |
| sign-off's routing item, shorts | 19 | 30 |
| sign-off, at the notch pins | 0 | 0 |

| Extracted, ps | SS setup WNS / TNS | FF hold WNS |
|---|---|---|
| core_clk | -22.7 / -244.6 | -0.8 |
| rx0_clk / rx1_clk | +79.5 / +30.6 | +10.8 / +11.4 |
| tx0_fwd_clk / tx1_fwd_clk | +3.4 / +3.7 | +148.7 / +146.6 |
| crossings (path delay) | +31.3 | |

Global route: setup -139.1 ps before repair and -134.3 after, tightest area 130% at (108.3, 157.3) um, 14.7% of the die above 100%. Detailed routing took 745 s and 122 s. Lane table (extracted with the faults allowed, so provisional): rx skew up to 30.1 ps (module 0 lane 0, outside by 0.1 ps), rx hold at least 78.8 ps (SS) and 182.5 ps (FF), tx skew up to 33.1 ps in two lanes.

## Run 17: module 1's fence on the corner side of the return buffer

Cause: module 1's toggles, synchronizers and pick registers were fenced in the channel between the return buffer's first and second column pairs (x 125 to 139 um). Their nets to the return engine in the corner cross the first column pair, whose M1 to M4 are blocked, on M6, which is where the congestion, the worst paths (u_return.part[1].cand and last_pick) and every router marker outside the notch lay. flow/floorplan.tcl now puts the fence between module 1's metadata macro and the first column, x 92.5 to 107.5 um from y 127.6 um (`fence sync1 holds 625 registers of 227.8 um2 in 15.0 x 30.5 um`).

| | run 16 | run 17 |
|---|---|---|
| global route, tightest area | 130% at (108.3, 157.3) | 124% at (108.3, 144.8) |
| global route, die above 100% | 14.7% | 13.9% |
| core_clk setup at global route, before / after repair | -139.1 / -134.3 ps | -99.8 / 0.0 ps |
| TNS before repair | -34,417 ps | -9,965 ps |
| detailed route | 745 s | 178 s |
| router markers | 2,110 (2,064 at the notch) | 2,064 (all at the notch) |
| sign-off's routing item | FAIL, 51 rule markers, 30 shorts | PASS, 6 of 6 items |
| R12 worst gap at the tree stage, SS, module 0 / 1 | -80.6 / -38.2 ps | -115.3 / -77.1 ps |

| Extracted, ps | SS setup WNS | FF hold WNS |
|---|---|---|
| core_clk | +9.1 | +5.7 |
| tx_clk | +99.4 | +9.7 |
| rx0_clk / rx1_clk | +110.9 / +67.9 | +12.0 / +11.9 |
| tx0_fwd_clk / tx1_fwd_clk | +5.4 / +6.4 | +138.1 / +149.7 |
| ring_clk | +3,702 | +10.6 |
| crossings (path delay) / asynchronous | +35.2 / +407.8 | |

TNS is 0 in every group at both corners. Routed trees at SS: core_clk 243.7 / 264.8 / 296.7 ps (min / mean / max), spread 53.0 ps; tx_clk spread 75.7 ps (max 254.4); clock-pin slew at SS 70.1 ps on core_clk (the TT reading was not taken). 8,742 HB cells, area 23,305 um2.

So the router's 2,064 notch markers are false by sign-off's checker: the same DEF passes every routing item there, `inside` included. This is a fault of the router's own check (its place_pins help says as much of pins on the inner edges of a polygon die), to be listed as a tool row.

The lane table now failed in 9 lanes: rx module 0 lanes 5 and 6 (skew up to 40.3 ps at SS) and 7 tx lanes (up to 44.6 ps). The rx skew came from placement alone: in module 0 the placer left most capture registers 37 to 55 um from their pins, near the return-buffer macros that they feed, and a few at 12 um.

## Run 18: lane registers held at their pins (taken back)

flow/place.tcl moved every capture register, tx lane register and tx output driver next to its pin after the placement repairs, legalized and set them FIRM (1,525 cells). The rx lanes came within 7.9 ps, but the tx side and the trees broke: at the tree stage core_clk insertion reached 394 ps with a spread of 105.8 ps (SS), and on the extracted wires core_clk setup read -172.2 ps, tx0_fwd_clk -43.7 ps and tx skew up to 128.9 ps. The tx half was taken out again.

## Run 19: rx capture registers held at their pins

flow/place.tcl now moves only the 512 rx capture registers, each to the row of its pin and PLACE_LANE_INSET (2 um) inside the core edge, legalizes and sets them FIRM (`place: 512 rx capture registers held beside their pins`). They lie 1.5 to 6.5 um from their pins, against 4 to 55 um in run 17. `make route` from the placement took 8 min 33 s at 6 threads (detailed route 184 s and 171 s), and `make final` 1 min 56 s more at 3 threads.

| | run 16 | run 17 | run 19 |
|---|---|---|---|
| core_clk setup at global route, before / after repair (ps) | -139.1 / -134.3 | -99.8 / 0.0 | -45.9 / +0.7 |
| router markers (all at the notch) | 2,110 (2,064) | 2,064 (2,064) | 2,064 (2,064) |
| rx lane skew, worst, SS / FF (ps) | 30.1 / 16.9 | 40.3 / 30.6 | 6.2 / 6.2 |
| rx lane hold, least, SS / FF (ps) | 78.8 / 182.5 | 131.2 / 209.7 | 109.1 / 198.2 |
| tx lane skew, worst, SS / FF (ps) | 33.1 / 15.8 | 44.6 / 21.7 | 49.1 / 25.9 |
| lanes outside their budget | 3 | 9 | 5 (all tx) |

| Extracted, ps | SS setup WNS | FF hold WNS |
|---|---|---|
| core_clk | +8.9 | +3.9 |
| tx_clk | +87.4 | +8.7 |
| rx0_clk / rx1_clk | +105.2 / +61.5 | +11.9 / +12.4 |
| tx0_fwd_clk / tx1_fwd_clk | +7.0 / +5.3 | +143.4 / +149.9 |
| ring_clk | +3,713 | +11.3 |
| crossings (path delay) / asynchronous | +53.2 / +424.5 | |

TNS is 0 in every group at both corners. Routed trees at SS: core_clk 250.3 / 268.6 / 297.5 ps, spread 47.2 ps; tx_clk spread 36.6 ps; rx0_clk 169.7 to 180.8 ps; rx1_clk 198.2 to 216.4 ps. 8,980 HB cells, cell and macro area 23,400 um2. Sign-off's routing item on the routed DEF: PASS, 6 of 6 items, wire 1,115,900 um, while the router reports its 2,064 notch markers. Extraction now runs without faults allowed. The GDS's bounding box is 0 to 217.08 um. `make scan-sim` on the final netlist: `SCAN PASS 4106 bits checked through 16 chains`.

Open: five tx lanes (module 0 lanes 8 and 15, module 1 lanes 4, 5 and 7) spread their data against the forwarded clock by 31 to 49 ps at SS, from the placement of their lane registers and output drivers. Holding those at the pins (run 18) broke the trees, so they need a gentler constraint. In a capture cycle one bit is still lost at each rise-to-fall step of a chain (chains 14 and 15): the last rising flop's captured bit is overwritten on the first shift edge before the first falling flop samples it, unless scan_en rises before the capture's falling edge, which then loses the falling flop's own bit. The scan simulation shifts only and does not show this. Unchecked: shift-mode timing of the new lockup latches (the flow times func only), the clock-pin slew at typical, and sign-off items other than routing.

## Run notch1: the router's markers at the notch pins

Cause. The route log of flow run 19 gives all 2,064 markers in one line, `[WARNING DRT-9950] 2064 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: rx0_clk). No wire mends them.` The marker report holds 1,032 `Short` and 1,032 `Lef58SpacingEndOfLine` markers, each between a port's net and `obstruction:`, one of each for the 517 pins on the vertical notch edge (x 108.540 um, M4 and M6) and the 515 on the horizontal one (y 108.540 um, M5 and M7), so 259, 258, 258 and 257 of each kind on M4 to M7. The short is drawn as a strip 1 nm to each side of the edge over the pin's width (rx0_rst_n, `(108.5390, 1.9680) - (108.5410, 1.9920) on Layer M4`), the end-of-line marker on the edge over the pin's width and the rule's 40 nm WITHIN to each side (`(108.5400, 1.9280) - (108.5400, 2.0320)`). laypnr thus puts an obstruction over the notch on every routing layer, counts a pin that touches it as a short, and holds the pin's end to the LEF's end-of-line spacing (24 nm on M4 and M5, 32 nm on M6, 30 nm on M7) from it. Its place_pins help says the same of -notch_edges: "Pins also go to the inner edges of a polygon die, where check_drc marks them".

Experiment. A script in the build folder (not committed) read flow run 19's tree-stage database in laypnr at 2 threads, redrew the 1,032 notch pins with odb, and ran `drt::check_drc -box` over a 2 um strip along each notch edge (0.1 s a strip). With the pins as flow/pins.tcl places them it gives the route stage's count and kinds exactly, because the markers lie between fixed shapes and no wire takes part.

| Notch pins | markers of laypnr's checker at the notch |
|---|---|
| flush with the edge (flow run 19) | 2,064 (1,032 Short, 1,032 Lef58SpacingEndOfLine) |
| centred on the edge, half in the notch (runs 12 to 15) | 1,032 Short |
| flush, 120 nm wide | 1,547 (1,032 Short, 515 Width on M6 and M7, whose width table has no 120 nm) |
| 1 nm off the edge | 2,064 (1,032 Metal Spacing, 1,032 Lef58SpacingEndOfLine) |
| 24, 32 and 30 nm off, the end-of-line spacing | 1,032 Metal Spacing |
| 48 nm or 71 nm off | 1,032 Metal Spacing |
| 72 nm off | 0 |

The obstruction counts as wide metal, so a pin must keep the spacing table's 72 nm for widths of 25 nm and up (33 nm and up on M6 and M7) from the edge. Every pin that reaches the notch edge is therefore marked, and the count follows the number of pins, not the routing. The pins stay flush: 72 nm inside they would no longer meet the PHY at the edge.

Legality. `signoff run signoff/ameland_d2d.toml --only routing -j 2` on flow run 19's final DEF (copied from build_r3, 697 s): PASS, 6 of 6 items, `rules` 0 violations, `shorts` 0, `inside` 0 nets with a pin wholly outside the die. Run full2's DEF has the same 2,012 pin shapes as flow run 19's (PINS sections compared), and the kit's DRC deck found no violation in it (258 rules). Flow run 19's GDS has no metal or via in the notch, only one shape on 31/0 of the notch's size, which no rule of the deck reads.

Route gate: `route gate: 2064 markers between a pin and the notch, 0 elsewhere` on flow run 19, PASS; on tests/cases/route_gate_stray it fails with `1 router markers away from the notch edges`.

Unchecked: a detailed route with the pins 72 nm off the edge (only the checker was run), and the DRC deck on flow run 19's own GDS.

## Runs 20 to 27: macro clock gates, new grid, port buffers, lanes and the shift ECO

Run 20 (build_r4, commit 4a7e7f7) took the netlist with a clock gate before every macro port. gatesyn kept the 70 instantiated ICGs (`cells 85460`, `registers 19378`, `area 19970.907`), and laypnr upsized them to ICGx8DC and ICGx6p67DC with a TIELO each. The route after the repair on extracted wires left `[WARNING DRT-9910] 2686 violations are left after 4 rounds; this call does not close the route.`, of which `[WARNING DRT-9950] 2064 violations lie between ports or fixed metal and a notch of the die` and 622 signal markers on M6 beside module 1's macro pins. A further `detailed_route` call on the routed database gave `[INFO DRT-9946] The wiring that was given had fewer or lighter violations (622) and is put back.`

Runs 21 to 24 (build_r5) merged the lane placement, the grid and the port buffers. Run 23 left five markers on M3 at the macros' corners (`Corner Spacing ... srcs: net:_020405_ inst:link\[1\].u_return_buffer.data\[0\].u_ram.u_macro`, `bbox = (117.1700, 125.0240) - (117.1800, 125.0400)`), in the 0.118 um slot between two paired macros; run 24, with the slots closed on M1 to M3, routed with the notch markers alone.

Run 25 found the tree builder's copies of the root muxes, `[INFO CTS-0908] Made 27 copies of gates in the clock network.`, among them `clone_1_u_ring_clock_u_mux` to `clone_5_...` and six of `u_rx0_clock.u_mux`, whose scan_clk inputs hang on a data buffer (`net561 ( input561 Y ) ( clkgate_enable16262 A ) ( u_ring_clock.u_mux B1 ) ( clone_1_u_ring_clock_u_mux B1 ) ...`). With the muxes under set_dont_touch the builder made `16 copies`, none of a mux. The shift-mode pass at the tree stage with a 40 ps margin padded `36981 delay cells before 18461 SI pins` and was stopped; at 10 ps it put `14 delay cells before 9 SI pins`. Its first try stopped at `[ERROR RSZ-3017] insertBufferBeforeLoad: ... link\[0\].u_packer.tx_data\[236\]$_SDFF_PP1_ is under dont_touch`, so the pass leaves held registers alone. Setting the lane register's output net dont_touch before scan stitching stopped the placement with `[ERROR ODB-0373] Attempt to connect iterm to dont_touch net _001811_`.

Run 26 added the ECO stage: `shift hold before the ECO: -123.78 ps`, `nets rerouted: 16`, `shift hold after the ECO: 9.14 ps`, router `2064` markers, all at the notch. Its tx lanes spread by up to 84.3 ps, because `rebuffer12878` (placement's setup repair) stood between `link[0].u_packer.tx_data[64]` and its output inverter before the lane placement, and the route stage's hold repair put `hold26882` (HB1xp67) on the register's own net.

Run 27 (build_r6, commit 0e5d8c9) places and holds the lanes before the placement's repairs. Route `detailed route violations after the repair on extracted wires: 2064`, ECO `shift hold before the ECO: -156.56 ps`, `nets rerouted: 6`, `shift hold after the ECO: 6.42 ps`. Timing on extracted wires: core_clk +12.38 ps at SS, hold +7.70 ps at FF, tx forwarded clocks +77.4 and +74.5 ps. `lane: PASS, every lane inside its budget`, `clock: PASS` (core skew 45.0 ps at SS), design area 23,482 um2.

## Run 28: scan inputs on their chains' clocks, D-pin shift pads, route hold margin 15 ps

Run 28 (build_r8, files of commit 18f25c3) reran every stage from synthesis, since the functional SDC is one of synthesis's inputs: gatesyn gave the same `cells 85460`, `registers 19378`, `area 19970.907`. The shift-mode pass after the tree put `8 delay cells before 4 SI pins and port paths that missed hold in the shift mode`. The route stage's hold repair at 15 ps reported `[INFO RSZ-0032] Inserted 2744 hold buffers.`, and the router ended at `[WARNING DRT-9950] 2064 violations lie between ports or fixed metal and a notch of the die`. The ECO: `shift hold before the ECO: 1.16 ps`, `nets rerouted: 11`, `shift hold after the ECO: 9.35 ps`, again with the 2,064 notch markers alone. laypnr's functional timing after the ECO, on extracted wires: core_clk +15.18 ps at SS, hold +11.87 ps at FF; design area 23,814 um2 (332 um2 over run 27, from the larger hold margin).

A `make` call that named the build folder by its full path, after one that named it by the `build` link, restarted every stage from the floorplan, because the stamps held the input files' paths. The rebuilt stages gave the same timing tables to the hundredth of a picosecond.

## Runs 29 and 1600-1: both speed grades from the files of commit 49be711

Run 29 (1.475 GHz, build folder build_g1475) and run 1600-1 (1.6 GHz, its build/1600) ran every stage from synthesis, side by side at 8 threads each. gatesyn gave `cells 85512`, `registers 19392`, `area 19985.050` at 677.9 ps and `cells 85311`, `registers 19392`, `area 19995.795` at 625.0 ps.

Run 29's route stage: `worst setup slack between registers after repair at global route: 0.0 ps`, `[INFO RSZ-0032] Inserted 4942 hold buffers.`, `[WARNING DRT-9950] 2064 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: rx0_clk). No wire mends them.` The ECO: `shift hold before the ECO: 8.36 ps`, `nets rerouted: 14`, `shift hold after the ECO: 8.36 ps`; the setup ECO `functional setup before the ECO: 4.46 ps, hold 14.53 ps`, `cells given a faster threshold voltage: 1, swaps taken back for hold or no gain: 0`, `functional setup after the ECO: 6.48 ps, hold 14.53 ps`.

Run 1600-1's route stage: `worst setup slack between registers after repair at global route: -95.27 ps`, `[INFO RSZ-0032] Inserted 3896 hold buffers.` at global route and `Inserted 2785 hold buffers.` on the extracted wires, `[WARNING DRT-9910] 2064 violations are left after 13 rounds; this layout does not close.` and `detailed route violations after the repair on extracted wires: 2066` (two M6 shorts besides the notch markers). The ECO: `shift hold before the ECO: 4.63 ps`, `nets rerouted: 11`, `shift hold after the ECO: 7.57 ps`, with the notch markers alone; the setup ECO `functional setup before the ECO: 1.48 ps, hold 7.79 ps`, `cells given a faster threshold voltage: 5, swaps taken back for hold or no gain: 2`.

## Runs 30 and 1600-2: the slew ECO, from a clean checkout of commit e66568c

A clean clone of e66568c with an empty build folder (build_rel11) ran `make final` and `make final GRADE=1600` side by side at 8 threads each, from 06:06 to 06:38 (1.475 GHz) and 07:01 (1.6 GHz). Synthesis gave the same netlists as runs 29 and 1600-1 (md5 equal), and the route stage the same DEF (md5 equal) for both grades, so every stage up to routing repeats at this thread count. The ECO stage's new step wrote `mode-port nets within 10 ps of the slew limit of 320.00 ps at SS with the case analysis on scan_mode scan_en lifted: 12 pins; drivers given a faster threshold voltage: 1; worst slew after: 297.3 ps; pins still within the margin: 0` at 1.475 GHz (u_core_reset.u_select_inv, INVx2 from R to L) and `... 11 pins; drivers given a faster threshold voltage: 1; worst slew after: 284.3 ps; pins still within the margin: 0` at 1.6 GHz (u_tx_rd_reset.u_select_inv, INVx2 from R to L). The final DEFs differ from runs 29 and 1600-1 in these two cells only, and the timing tables after the ECO are equal to theirs.

## Runs 31 and 1600-3: the clock ECO, from a clean checkout of commit 40428fd

A clean clone of 40428fd with an empty build folder (build_rel12) ran `make final` and `make final GRADE=1600` side by side at 8 threads each, from 14:45 to 15:14 (1.475 GHz) and 15:35 (1.6 GHz). The route stage gave the same DEF as runs 29 and 1600-1 (md5 equal) for both grades; the ECO stage's new first step, a session of laypnr with the kit's typical libraries alone, then wrote:

- 1.475 GHz: `worst slew at 19428 register clock pins at TT before the ECO: 51.5 ps against the limit of 60 ps less a margin of 8 ps; nets with a pin over 52.0 ps: 0`, and the setup step `clock buffer clkbuf_leaf_224__021225_ of u_intake.s0_wr_addr[20]$_DFF_P_ given SL: 42.8 to 32.2 ps off the mean`, `functional setup after the ECO: 6.48 ps, hold 12.19 ps`.
- 1.6 GHz: `net clknet_leaf_118__021225_ (74.0 ps at 51 pins over): 30 of 59 sinks moved to eco_clock_split_0 (BUFx12f_ASAP7_75t_L) on net clknet_leaf_118__021225__split in the fence sync1`, `worst slew at 19428 register clock pins at TT after the ECO: 50.2 ps`, `[WARNING DRT-9910] 2064 violations are left after 5 rounds; this layout does not close.` (the notch markers alone), and `functional setup after the ECO: 1.48 ps, hold 8.60 ps`, `core port registers: 958; worst clock arrival off their mean at SS or FF: 9.4 ps`.

The ECO's timing table, now read with the constraints after extraction, gave core_clk +6.52 ps at SS and hold +12.19 ps at FF (1.475 GHz), +1.48 ps and +8.60 ps (1.6 GHz). The same ECO in the working build folder (build_g1475, on runs 29 and 1600-1's routed databases) gave the same summaries and tables.

Earlier tries of the step on the same routed databases, in scratch folders: with the new cell legalized outside the fence, the router ended with `Number of violations = 2067` (a corner spacing and an end-of-line keep-out on M4 against VSS beside the new cell), and a second round that rerouted the marked nets from their pins raised it to six `Same Net` markers, so the copy of a fence's leaf now joins the fence's group. With a margin of 10 ps the step also split the 1.475 GHz layout's leaf clknet_leaf_194__021225_ (51.5 ps): `functional setup before the ECO: 1.42 ps, hold 10.86 ps`, 3 ps less setup than without the split.

Each stop of the new steps was seen to fail on a bad setting: `ECO_PORT_SKEW_SHARE=0.01 ECO_PORT_SKEW_MARGIN=-100` on the 1.475 GHz ECO database ended `eco_setup: a core port register is clocked 32.2 ps off the mean, over 6.8 ps` (exit 2), and `CLOCK_SLEW_LIMIT=49 ECO_CLOCK_SLEW_MARGIN=0` on the 1.6 GHz routed database split two leaves and ended `eco_clock: register clock pins at TT still over 49.0 ps on _021626_` (exit 2), a net that a clock gate drives and that the step does not split.

## Runs 1600-6, 33k, 1600-6r and 33r: the cut step of the ECO, commits 8c61531 and f021f4f

Runs 1600-6 and 33k reran the ECO stage of the working build on runs 1600-5 and 33's routed databases at 8 threads. At 1.6 GHz the cut step's one detailed route of the net clknet_leaf_261__021483_ read `[INFO DRT-0199]   Number of violations = 5.` in its 0th iteration, `Number of violations = 0.` in its 1st, and ended `[WARNING DRT-9910] 2064 violations are left after 1 rounds; this layout does not close.` with the notch markers alone (`[INFO LPN-0001] detailed_route: wall 1.07 s, cpu 6.06 s, peak 2586 MB`). The whole ECO stage took 35 s. At 1.475 GHz the step found no pair and the router did not run for it.

A clean clone of f021f4f with an empty build folder then ran `make final GRADE=1600` (run 1600-6r, 6 min 55 s) and `make final` (run 33r, 8 min 38 s) one after the other at 8 threads: gatesyn gave `cells 86715` and `cells 86504` as before, and both final DEFs equal those of runs 1600-6 and 33 (cmp).

With `ECO_CUT_SPACING=0.06` in a scratch folder, at 2 threads, the step rerouted the nets with such pairs in each of its three rounds, 2,970 nets still had one after the third, and laypnr ended `Error: eco.tcl, 189 eco: nets with VIA12 cuts too close after three rounds: _000022_ _000099_ ...` (exit 1).
