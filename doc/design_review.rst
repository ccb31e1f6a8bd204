=========================
Ameland-D2D design review
=========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Findings R1 to R12 come from the first review of the
architecture, S1 to S4 from a second review of the decisions added to it,
T1 to T3 from a review of the clock gates added before every macro port, and
G1 to G5 from a review of the plan for the 1.6 GHz grade, which looked for what
breaks or is judged wrongly when core_clk moves from 677.9 to 625.0 ps while
the other clocks and the testbench stay, and U1 to U4 from a review of the
unpacker's awaited flags, which keep a dropped fill out of the return buffer.
Every fix is in the Ameland-D2D specification or the Ameland-D2D interface
specification, and none of them eases a requirement. The runs are those of the
specification's Verification plan, and a result names the first fault that a
failing run met.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 15 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - With writes saturating a module, a read sat behind about 62 unsent lines
       in one in-order queue. A miss then lived about 205 ns, so 64 entries
       carried only about 40 GB/s for the pair, and a header of one write and
       five reads wasted link clocks on read-only headers.
     - major
     - Separate read and write queues per module, and a hand-over arbiter that
       fills each header with one write and up to two reads. A read waits only
       for the unsent line of its own address.
     - workload, order, pipeline model
     - workload passes (42.667 and 42.669 GB/s), order passes, pipeline model
       passes
   * - R2
     - With random addresses one module's backlog drains now and then, and a
       queue model gave about 42.3 GB/s, under the 42.65 GB/s goal.
     - major
     - The throughput workload alternates line-address parity. The random run
       records its own figure.
     - workload, random
     - pass (random 42.667 and 42.633 GB/s)
   * - R3
     - A read carried only a line address and a tag, so the adapter could not
       know which half to return first.
     - major
     - Read input rd_half, carried into the metadata macro.
     - latency, workload
     - pass
   * - R4
     - A write hit a line as open in S1 while the queue handed it over, and S2
       merged into the handed line after its FIFO write, so an acknowledged
       write could be lost or torn. A miss freed between S1 and S2 could
       become the predecessor of a read that took its index, and that read
       deferred itself for ever.
     - critical
     - S2 masks its hits with the entry state at the start of its cycle. A
       freed index is offered no sooner than the next cycle. The queue closes a
       line at least one cycle before its FIFO write.
     - order, pipeline model
     - order passes, pipeline model passes
   * - R5
     - A write to the head line in every cycle kept the line open for ever,
       and the module's link stayed idle.
     - minor
     - The arbiter gives the head write a turn after at most two reads, and
       the head line closes when it is handed over.
     - order
     - pass
   * - R6
     - An rx reset alone cleared the fill-done toggles but not the core's
       copies, which made or lost fill events. A stale line could return
       without an error, or a tag could return twice.
     - critical
     - Toggles and their copies are cleared only by core_rst_n. Events for an
       index that awaits no fill are dropped and counted. Error-returned
       indices stay unused until the link is up.
     - resets, reset_flits
     - resets and reset_flits pass
   * - R7
     - The FIFO ends were emptied at unrelated times on link-down, so the
       pointers disagreed, a Gray pointer could be sampled mid-jump and up to
       8 releases were lost. Write-combine lines leaked until wr_ready stayed
       low.
     - critical
     - Link control drives a link reset into both ends of every FIFO and holds
       it until both have acknowledged, releasing the reader side last. The
       core frees every line from its own state.
     - resets, crossings check
     - resets passes; crossings check passes on the routed layout (run full2)
   * - R8
     - A tx reset between a write's header and its data made the far end take
       reset values as data. After an rx reset in mid-fill, a data flit equal
       to INIT_ACK set the framing on the wrong flit.
     - major
     - TX lanes reset to INIT. INIT and INIT_ACK are runs of three or more
       flits. The far end applies a write only when a header other than INIT
       follows its data, and drops a partial line on INIT.
     - reset_flits, message model
     - reset_flits passes, link model passes
   * - R9
     - Each domain sampled the configuration at its own link-up, up to 2 ns
       apart, while the ring could update it. Domains ran with different
       values, and ring edges inside a capture gave metastable bits.
     - major
     - Link control copies the configuration by request and acknowledge from a
       shadow copy that the ring holds, latches init_run_length before it
       releases the link resets, and every domain uses that copy.
     - ring, crossings check
     - ring passes; crossings check lists the snapshot as qualified and passes
       (run full2)
   * - R10
     - The locked cell limit of 170,000 let a design pass that sign-off cannot
       run on this machine, which fits about 110,000 cells in one level.
     - major
     - The sizing rule takes ENTRIES below 32 past 110,000 cells. The locked
       limit stays as a ceiling.
     - first synthesis run record
     - 89,687 cells at 64, ENTRIES set to 60 (85,077 cells)
   * - R11
     - The corner quarter held the hazard table, intake, queues, return
       engine, ring and scan, over 90% at placement density, while the arms
       held little logic. The box was sized for 85,000 cells against an
       estimate of 67,000.
     - major
     - Area is budgeted per region. The queues, miss trackers and core FIFO
       ends move into the arms. The outline comes from the synthesized count.
     - placement run record
     - corner 57.6%, arms 69.0% and 68.6%, L 65.0% after placement (flow run
       19)
   * - R12
     - The 100 ps allowance for rx over core insertion was used up once clock
       to output and setup were counted, and module 1's route to a west-edge
       synchronizer pushed the first beat to the 9th edge.
     - minor
     - Each module's synchronizers and pick logic sit beside its toggles. The
       window splits into 50 ps of insertion difference and 50 ps of route,
       checked per module on the layout.
     - latency, layout script
     - latency passes (8 cycles). On the routed layout of flow run 13 the rx
       trees reach the toggles 44 and 39 ps before the core tree reaches
       the synchronizers at SS, and the toggle-to-synchronizer route is
       62 and 72 ps, over its 50 ps share; the sum stays inside the 100
       ps window
   * - S1
     - After a link-down the adapter returned a read with ret_error and reused
       its index once the link was up. A far end that still sent the old fill
       after INIT_ACK delivered it to the new miss, which returned the wrong
       line without an error.
     - critical
     - On INIT the far end completes a fill whose header it has sent, cancels
       every earlier read and every other unsent fill, and only then sends
       INIT_ACK.
     - resets, reset_flits, message model
     - reset_flits and resets pass with the far end's cancel rule, link model
       passes
   * - S2
     - The plan fixed neither the unit of a return credit nor the count after
       reset. An L2 that counted lines, or reset its credits alone, either
       overran its return buffer or stopped the returns for good.
     - major
     - A credit is one beat. The adapter holds 8 after core_rst_n, and a line
       starts only with two. The L2 resets its credit logic with core_rst_n.
     - credits, resets
     - credits passes
   * - S3
     - Nothing limited the writes sent to a far end that buffers a bounded
       number before it applies them. At the full write rate a slower far end
       overflowed and lost writes that had been acknowledged.
     - critical
     - The far end grants 16 write credits per module, returns one in bit 245
       of a header for each write it frees, and link initialization restores
       16. A write is handed over only with a credit.
     - credits, workload
     - workload and credits pass
   * - S4
     - The reset synchronizers asserted asynchronously into the synchronous
       resets of functional registers. An assertion near a clock edge reached
       some registers before it and others after it, so for a cycle a pointer
       or state machine held a mix of old and reset values and could pass it
       across a crossing or to a port. The path was also untimed.
     - major
     - Each reset synchronizer is followed by two plain flops of the same
       clock, so functional registers see only a synchronous assertion.
     - reset_lengths, reset_flits, crossings check
     - reset_flits and reset_lengths pass
   * - T1
     - The shift constraints drop hold into the memories' enable pins because
       no memory is in a chain, but not into the enable pins of the memories'
       clock gates, which sit on the same nets. The entry FIFO's crossing into
       a write-combine read gate is then timed for hold in shift.
     - minor
     - The gates' enable pins join the memories' hold drop in shift, with the
       same reason: a gate's output reaches only its macro.
     - shift proof, sign-off slack
     - open: run full3 judges the shift hold at these pins
   * - T2
     - The shift constraints said that every clock gate passes every edge
       while scan_en is high. The memories' gates have their test enables tied
       low and follow their functional enables in shift.
     - minor
     - The comment excludes the memories' gates.
     - none
     - open
   * - T3
     - The return buffer's budget covered the data path alone. The write enable
       now ends at the write gate, whose clock comes 83 ps ahead of the
       launching register's, and the read enable meets the read gate's setup
       of about 93 ps instead of the macro's 50 ps.
     - minor
     - Both enable budgets are derived in the specification's Timing budgets.
     - layout timing
     - +93.4 ps at the worst write gate (flow run 27)
   * - G1
     - Pipelining the return pick adds a core edge between a fill's toggle and
       its first beat, so a lone fill leaves on the 10th edge at 625 ps, and
       the testbench, which wants exactly 4 edges after the toggle, fails every
       lone fill. An earlier toggle or a 3-edge path fails the reference
       model's check of at least 4 edges.
     - critical
     - The pick is not given another stage. The grade keeps every cycle count
       at the ports and gives up the spare cycle of the fill latency.
     - latency run at 624.97 ps, lone fills by index
     - passes in run fn1600 (fill latency 8 in the zero-delay bench)
   * - G2
     - At 625 ps four core periods equal 2.5 rx periods, so the zero-delay
       bench counts 8 while the worst case at SS is 9 with no spare, and the
       clock check still held the 1.475 GHz split of 50 and 50 ps.
     - major
     - The grade's fill-latency figure is the clock check's: the toggle
       reaches its first synchronizer stage by the 6th edge, with 515 ps for
       the insertion difference and the route together, at SS and FF.
     - make clock-check on the grade's layout at both corners
     - passes on flow runs 1600-1, 1600-2 and 1600-3: the sum is at most
       13.9 ps at SS and 1.7 ps at FF against 515 ps (13.5 and 1.5 ps on run
       1600-3), so the first beat leaves by the 9th edge in the worst phase at
       both corners (the bench counts 8)
   * - G3
     - A registered stage added to the core reset's fanout resets the core
       registers on the 4th edge after core_rst_n falls, and the reference
       model fails an intake that is still ready on the 3rd.
     - major
     - The reset is not deepened. The reset fanout's paths met at 625 ps once
       the hold repair's cells were taken off them (run hold2), so the
       synchronizer's second stage was not replicated either.
     - resets and reset_lengths at 624.97 ps
     - pass in run fn1600
   * - G4
     - Hold-repair buffers of 35 to 45 ps sat just before the endpoints of the
       worst core setup paths, about the whole 52.9 ps deficit, and the
       fabric inputs into S0 were not named as a class.
     - major
     - The hold repair's cells come off the paths within the setup margin and
       go onto branches with setup slack. The study table has a class for the
       fabric inputs into S0.
     - the 625 ps study table with its hold-repair column (run study1600)
     - the table (run study1600) gave 30 to 90 ps of hold repair on the worst
       paths of every class; with the cells moved and the intake's compares
       split, the grade's layout passes the sign-off command's slack check at
       every corner (runs release-1600 and rel-1600)
   * - G5
     - With the bench's tx clock at exactly 1.0 ns and the core at exactly
       625 ps, eight core edges fall on every five tx edges, so the reset in
       every cycle sees one order of core and tx edges.
     - minor
     - The grade's bench runs at 624.97 ps, with the reason in the grade's
       sign-off configuration.
     - resets and random at 624.97 ps
     - pass in run fn1600
   * - U1
     - A repeated fill for an index whose line waits for return credits: the
       unpacker wrote it before the core judged it, and the waiting read
       returned the repeat's data with ret_error 0.
     - major
     - The unpacker writes a fill only where the core awaits it, and still
       flips the toggle for every fill.
     - repeat_fill
     - repeat_fill failed 30 of 50 cases on release 1.1's RTL and passes on
       the fix at both grades (run fill1)
   * - U2
     - A fill repeated after its index was returned and handed over to a new
       read reaches the core while the index awaits the new read's fill, so it
       is accepted, and the new read returns the repeat's data or the row's
       earlier contents.
     - minor
     - None possible inside the adapter, since a header names only the index.
       The interface specification's Collisions table gives the outcome, and
       far-end rule 4 forbids the repeat.
     - none
     - not tested
   * - U3
     - The link model takes synchronizer delays as free interleavings, so a
       model with the flags would let a read's fill arrive before its flag
       crossed and be refused while the core accepts it.
     - minor
     - The specification gives the bound (the flag is held in the rx clock
       within about 2.7 ns of the hand-over, the header needs at least four
       tx edges, at least 1.7 ns to spare), and the link model's description
       says that it leaves the flags out.
     - latency (80 quiet fills at random rx phases and one lone fill at every
       index), with every return's data checked
     - latency passes at both grades; the bound itself is not proved
   * - U4
     - With the flags and synchronizers the frozen outline is filled to
       63.4% (63.5% at 1.6 GHz), and 63% would need a box of 218.70 um.
     - minor
     - None: the outline and its pins are frozen, and a larger box breaks the
       outline goal. The README lists the figure.
     - make checks (utilization at most 70% placed)
     - 66.3% and 66.6% placed, checks pass
