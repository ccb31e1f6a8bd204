Mutant runs mut1 to mut3: sharper tests for the survivors
==========================================================

Runs mut1 and mut2 were ``signoff run signoff/ameland_d2d.toml -j 4 --only
design,bench,mutants`` on the RTL of commit ``4a7e7f7`` (memory clock gates).
Run mut1 used the bench of commit ``642cf07`` and run mut2 the bench of commit
``7d54114``. Run mut3 added the coverage check on commit ``23deca3``. The draw
is the same in all three, because the RTL did not change between them.

Before
------

Run mut1 caught 25 of the 30 mutants drawn over all modules (83.3%, 85%
needed) and 16 of the 20 in control logic (80%, 70% needed)::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Test added, or why none can catch it
   * - 15 (all)
     - ``rtl/d2d_sync.v:18``: the first stage of module 0's toggle
       synchronizer bit 33 clocked on the falling core edge
     - The scoreboard fails a first beat that leaves before the fourth core
       edge after its fill's toggle (first stage, second stage, pick, return
       register). The latency run then returns one lone fill for every miss
       index of both modules, with the toggle more than half a core cycle
       ahead of the next core edge, and expects the beat at exactly the fourth
       edge.
   * - 20 (all)
     - ``rtl/d2d_hazard.v:325``: bit 16 of the S0 write address stuck at 1 in
       the write compare of module 1's miss entry 56
     - The order run puts a write behind three reads of its line, all held
       behind an unsent write of the line while the far end keeps its
       credits, at every miss and write-combine index of both modules. Six
       sweeps per module move the indices with filler reads and writes, and
       three of them use the complemented lines, so every compare bit sees
       both values. A write that misses its wait overtakes the reads, which
       then return its data.
   * - 96 (control)
     - ``rtl/d2d_send_queue.v:244``: the wait of module 0's write entry 48 on
       a miss never cleared
     - The same sweep. The write at entry 48 waits for ever and the run fails
       on the reads behind it.
   * - 102 (control)
     - ``rtl/d2d_send_queue.v:238``: the clear of module 0's read entry 43's
       wait on a miss inverted
     - The same sweep. The last read leaves with the first, and the write
       behind it overtakes the middle read.
   * - 0 (all)
     - ``rtl/ameland_d2d.v:511``: module 1's read enqueue of entry 38 no
       longer gated by the allocation
     - None. The waits of entry 38 are then written while 38 is the free
       candidate, which is never valid or unsent, and the allocation writes
       them again.
   * - 2 (all)
     - ``rtl/d2d_miss.v:190``: module 0's write-combine free loses its core
       reset
     - None. The release FIFO that drives it is held empty by the writer link
       reset from the core reset's first cycles until long after it ends, and
       the hazard table ignores frees while in reset.
   * - 9 (all)
     - ``rtl/d2d_reset_sync.v:24``: the second stage of module 1's rx copy of
       core_rst_n takes 0
     - None. The rx copy then releases one rx edge early. It clears only the
       fill-done toggles, and no toggle can flip until the unpacker leaves the
       link reset, more than 40 ns later.
   * - 100 (control)
     - ``rtl/d2d_config_ring.v:97``: the ring drops snap_ack at once in ring
       reset
     - None. Link control copies the snapshot and drops the request within
       about 3 ns of the acknowledge, and the ring takes no request during the
       8 or more ring cycles of a legal ring reset, so the earlier fall changes
       no snapshot.
   * - 101 (control)
     - ``rtl/d2d_rx_unpacker.v:85``: module 0's unpacker leaves its reset at
       a header position instead of waiting for INIT_ACK
     - None with a far end that keeps the far-end rules. HOLD keeps the
       unpacker in reset for 64 core cycles (43.4 ns), longer than the far
       end may take to answer INIT with INIT_ACK (34 ns), and in between it
       sends no header, so the unpacker always meets the INIT_ACK run.

The proofs of the sign-off command did not decide 0, 2, 9, 100 and 101 on the
whole block. The reasons above are read from the RTL and the specification,
not proved.

After
-----

Run mut2 caught 27 of 30 and 18 of 20, so the mutants check passes. Its only
failing item was the pending row, which is now removed::

    all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

=========  ==============  ==============
Draw       mut1            mut2
=========  ==============  ==============
all        25 of 30        27 of 30
control    16 of 20        18 of 20
=========  ==============  ==============

Mutant 15 was first caught by the random run through the scoreboard's new
check, and 20, 96 and 102 by the order run. The nine runs pass on the RTL.
The bench check took 122 s in run mut2 against 114 s in run mut1, build
included, and the order run now ends at 33 us and the latency run at 6 us.

Run mut3, with the pending row removed, passes design, bench, coverage and
mutants. It catches the same 27 of 30 and 18 of 20, the nine runs take 22.4 s
of RTL simulation together, and coverage is unchanged at 99.7% of lines (736
of 738) and 97.5% of branches (318 of 326).

Run gate1, ``--only gatesim`` on the same commit, passes all nine runs from
three random starts and from all ones on two netlists copied into the build
folder: the synthesized netlist of the clock-gated RTL (``build_r4``) and the
final layout of flow run 19, which predates the clock gates. No gate-level run
was made on a final layout of the clock-gated RTL, which does not exist yet.

Run mut4: a late far end for the unpacker's framing
===================================================

The RTL did not change after run full5, so the draw is the same. Run
``so_mut1`` was ``signoff run --only mutants -j 4`` on commit ``f717d6e`` and
confirmed it, with survivors 0, 2, 9, 100 and 101. Run mut4 (``so_final``) was
``signoff run --only bench,gatesim,coverage,mutants -j 4`` on commit
``54bb3d6``, with the synthesized and final netlists that were copied into
the build folder for it.

Survivor 101 is the default arm of module 0's framing, which takes the unpacker
from its reset position straight to a header position. A far end that keeps the
far-end rules sends nothing but INIT_ACK once the unpacker leaves reset, so it
stays hidden. The far-end model can now answer INIT past its limit and send
stale fill headers with a write credit every 5 ns until it does. The ring run
ends with four such bring-ups, after tx and rx0 resets, with the answer 120 to
135 ns after the third INIT and the stale fills from 36 ns on. The unpackers
must drop every flit until the INIT_ACK run, so STATUS fill_dropped must not
move. The RTL counts none of them, and in run mut4 the mutant counted 10 in
the first bring-up::

    BENCH FAIL late answer: 10 fill events counted from stale fills sent before INIT_ACK

The stale fills start after the unpackers are in reset. In a trial with stale
fills from 2 ns after the third INIT, the RTL counted 2, because the unpackers
were still framed then and a fill for an index that awaits none is counted by
design.

=========  ===============  ===============
Draw       so_mut1          mut4
=========  ===============  ===============
all        27 of 30         27 of 30
control    18 of 20         19 of 20
=========  ===============  ===============

In run mut4 bench passed its 17 items, coverage reached 100% of lines (738 of
738) and 97.9% of branches (319 of 326), and gate simulation passed all nine
runs on the synthesized and final netlists from three random starts and from
all ones. The nine runs took 23.1 s of simulation together, against about 25 s
in run so_mut1, with the ring run at 76 us instead of 70 us. Coverage was not
measured on the earlier commit in this session.

Four survivors remain, for the reasons in the table above:

* 0 writes the waits of module 1's read entry 38 in every cycle in which 38 is
  the free candidate. A free entry is never unsent, so its waits do not reach
  the read pick, and the allocation writes them as before while the candidate
  moves on at the same edge.
* 2 lets module 0's write-combine free follow the release FIFO during a core
  reset. The hazard table and the intake counters are in reset in that time,
  and the FIFO's core end is held by the writer link reset from the second
  reset edge until long after the core reset ends.
* 9 releases module 1's fill-done toggles one rx edge early. The toggles start
  from 0 either way and flip only in the unpacker's write slot, which the rx
  link reset holds for more than 40 ns longer, even after a core reset
  shorter than its minimum. The same reset clears the unpacker's record of
  written rows, which also starts from 0 and is set only at a fill header.
  Run mut1475 of the unpacker fix drew the same survivors (27 of 30, 19 of
  20, and mutant 105 proved equivalent).
* 100 drops snap_ack in ring reset while the request is still high, which
  breaks the four-phase order inside the block. Link control has copied the
  snapshot within about 3 ns of the acknowledge, and within the 80 ns minimum
  of a ring reset both versions reach the same state, the acknowledge low and
  the next request pending, before the ring takes a request again. Only a check
  on snap_ack inside the block could see it, and sign-off does not let the
  bench reach inside the design, whose names also differ in the netlists.
