Run shift: hold exceptions and the audit time in shift mode
==========================================================

In shift mode scan_mode and scan_en are held at 1, every domain root selects
scan_clk, and every scan flop takes SI. The timer still checks hold at each
scan flop's D pin, and it times the crossings of the functional mode as paths
on one clock through trees that were balanced for other clocks. Run full2
missed shift hold by 311 ps at SS on 541 endpoints and removal by 18 ps at FF
on two asynchronous pins, and no shift-mode timing audit had finished.

The runs below were made on the layout of flow run 19 (the databases of
``build_r3``, copied into this branch's build folder) with ``signoff run
signoff/ameland_d2d.toml --only slack -j 1`` at each commit named.

Hold in shift
-------------

A path into a pin that takes no shifted data gets an exception. The shift
constraints drop hold into the first stage of every synchronizer, into the
asynchronous pins of the link resets' synchronizers, and into the D pins of
scan flops on five crossings: the rx lanes into their capture flops, the ring's
snapshot into link control, the release FIFO words into the miss trackers, the
entry FIFO words into the packers and the memories' read address, and link
control's resets into the packers and unpackers. The rx lanes are bounded as
asynchronous inputs in this mode, to one shift period, so that each lane keeps
a bound where its hold is cut. Setup is checked, or bounded for the rx lanes,
on every excepted path.

``make shift-proof`` reads the shift constraints on the final netlist in the
layout tool and refuses any exception that is not a hold-only false path to
pins. Each of its endpoints must be the D pin of a scan flop whose SE is 1
under case analysis, or a pin of a flop or memory that is in no chain. From
the latter the proof walks forward through logic, unscanned flops and
memories, along arcs that the constants leave enabled, and fails if it reaches
an SI, SE, clock or asynchronous pin of a scan flop, a lockup latch or a scan
output. On flow run 19's netlist::

    shift-proof: ameland_d2d_shift.sdc:69: 189 pins, 7 D pins of scan flops with SE at 1, 182 of flops or memories in no chain, 323 pins walked
    shift-proof: ameland_d2d_shift.sdc:92: 896 pins, 800 D pins of scan flops with SE at 1, 96 of flops or memories in no chain, 1714 pins walked
    shift-proof: PASS, 8 exceptions over 4486 pins and 2 reset registers

``make test-verify TEST_VERIFY_ONLY="shift proof"`` shows it failing on an
exception into SI pins (``tests/cases/shift_proof_si_exception.sdc``), on a
copy of the netlist with a synchronizer's first stage wired to an SI
(``tests/cases/shift_proof_sync_to_si.txt``) and on missing constraints::

    shift-proof: FAIL, shift_proof_si_exception.sdc:4: u_ring.chain[0]$_DFFE_PP_/SI is the SI pin of a scan flop, which shifts
    shift-proof: FAIL, u_link.u_sync.bits[9].u_first/D reaches u_ring.chain[3]$_DFFE_PP_/SI, the SI pin of a scan flop
    shift-proof: FAIL, missing /var/cache/ameland_d2d/h_shift/test_verify/proof/absent.sdc

``make scan-sim`` passes on the same netlist (``SCAN PASS 4106 bits checked
through 16 chains``).

The exceptions of commit ``c513df8`` were chosen on run full2's layout. On
flow run 19 the misses lay elsewhere (the entry FIFO words and a link reset
into the tx packers, 79 endpoints at SS), which commit ``e85e8cc`` added. That
commit also dropped the rx lanes' exception in the belief that their hold was
met, but the exception had only hidden them: without it 509 capture D pins
missed by up to 212 ps, and commit ``aa16a8e`` restored it with the bound.

What still misses
-----------------

Seventeen endpoints on the rx side miss at SS, eleven of them SI pins, which
shift data. They belong to the layout::

    hold/shift/SS: -0.174 ns, link[0].u_unpacker.position[0]$_DFF_P_/QN to link[0].u_unpacker.rb_wr_half$_DFF_P_/D
    -0.167 ns  link[0].u_unpacker.init_ack_seen$_DFFE_PP_/QN to link[0].u_unpacker.rb_wr_half$_DFF_P_/SI
    -0.160 ns  scan_in[15] to link[1].u_unpacker.capture[163]$_DFF_P_/SI
    -0.107 ns  link[0].u_unpacker.capture[0]$_DFF_P_/QN to link[0].u_unpacker.capture[21]$_DFF_P_/SI

The router's repair cloned module 0's root mux (``u_rx0_clock.u_mux``) 22
times and buffered the scan_clk input of the clones as data
(``rebuffer20769``, ``rebuffer22``, ``clkgate_enable14585``), so in shift the
rx0 leaves are clocked at 0.52 to 0.57 ns against 0.30 ns at their neighbours.
Module 0's rx lanes missed through the same clones. The ring's mux has 7
clones as well.

Link resets in shift
--------------------

With scan_mode at 1, ``d2d_reset_sync`` passes its reset input straight
through. For ``u_tx_wr_reset``, ``u_tx_rd_reset`` and each
``u_rx_link_reset`` that input is link control's own register, a scan flop,
so these resets toggle while the chains shift. They reach the asynchronous
pins of the synchronizers' own flops, which are in no chain, and the
synchronous resets of the tx and rx ends, which synthesis builds into the D
logic of scan flops. The proof walks both link resets, and all 91 registers of
link control with ``SHIFT_PROOF_RESETS='u_link.*'``, and finds no SI, SE, clock
or asynchronous pin of a shifting register behind them, so no RTL change is
needed. This holds only while no scan flop has an asynchronous reset, and the kit's
scan flops have none. The proof checks it again on each netlist.

The audit's time
----------------

The shift audit of run full1 stopped at its time-out while it traced the ports
again after the exceptions (1,838 of 1,995 port rows written). The audit traces
each of the 1,200 inputs with a search of its own, once before and once after
the exceptions, and each search costs a fixed time on this design, whatever
the constraints do. Sessions of the timer on flow run 19's layout at SS, one
thread, eight inputs each, gave:

=========================================  ==========  ===========
Shift constraints                           reading     per input
=========================================  ==========  ===========
as committed                                79 s        2.0 s
without the forwarded clocks                73 s        1.8 s
without case analysis on the reset pins     83 s        2.4 s
=========================================  ==========  ===========

The machine was shared, so these times vary by about a quarter. On run full2's
layout at three threads, port delays with and without the helper's reference
pin both cost 0.6 s an input, and the reading fell from 63 s to under a
second without the helper's measurement.

The shift constraints have no per-pin loop and eight exceptions, and the
helper's port budgets cost only the reading time, once per session. The
functional constraints call the helper five times: the first call took 72 s,
most of it the first timing update, and the others 2.5 to 4 s each. Inputs held by case analysis take about 4.5 s each, but there
are seven. So nothing in the constraints sets the audit's time, and about
2,400 searches of 1.5 to 2.5 s make 60 to 100 minutes. The configuration's
``patience = 8`` leaves it room.

In a run of ``--only sdc,constrained,exceptions -j 2`` the functional audit
ran alone for 18 minutes and the shift audit had not started, so that run was
stopped. The shift audit was then run with a copy of the configuration
without the functional mode, which is not committed: ``signoff run
shift_only.toml --only sdc,constrained,exceptions -j 2``. The whole run took 88 minutes
and the audit 78 of them (05:09 to 06:27), well inside ``patience = 8``::

    PASS  exceptions   3 of 3 items passed, 5270 s
    FAIL  constrained  10 of 12 items passed, 5270 s
            fail input_delay/shift: 5 inputs have no set_input_delay: core_clk, ring_clk, rx0_clk, rx1_clk, tx_clk
            fail held: 2 resets or [[inserted]] enables keep one value in every mode (free them, or add the other [[mode]]): core_rst_n, scan_en

The held item and the sdc check's target and unmatched items fail only because
the copy has no functional mode. The functional clock inputs, which the root
muxes block in shift, have no input delay in the shift constraints; that is
still open. The port_hold item passes with the rx lanes bounded.

Results
-------

=======================  ===============================  ===============================
Item                     Before                           After (commit ``aa16a8e``)
=======================  ===============================  ===============================
hold/shift/SS            -311 ps, 541 endpoints (full2)   -174 ps, 17 endpoints
hold/shift/TT            -221 ps, 539 endpoints (full2)   -119 ps, 16 endpoints
hold/shift/FF            -172 ps, 541 endpoints (full2)   -86 ps, 17 endpoints
removal/shift            -18 ps at FF, 2 endpoints        passes at SS, TT and FF
shift audit at SS        not finished in 60 min (full1)   finished in 78 min
=======================  ===============================  ===============================

Not checked here: the functional mode's audit, which was stopped after 18
minutes to free its thread for the shift audit, the clocks check, a whole
sign-off, and the netlist of ``build_r4`` with the memory clock gates.
