=========================
Ameland-D2D specification
=========================

Ameland-D2D connects an L2 to one stacked cache chiplet. It takes read misses
and writes from the L2 on the core clock, keeps the requests to each line in
order, sends them to the chiplet as 256-bit flits over two link modules, and
returns fills to the L2 on a 256-bit credit bus with the critical half first.
The block is one flat level, ``ameland_d2d``, built in ASAP7 for 1.475 GHz with
36 SRAM macros. The PHY is outside the block, in a notch of the outline that
the block wraps around.

The ports, registers and flit formats are specified in the Ameland-D2D
interface specification. What chip integration must provide is in the
Ameland-D2D integration notes.

Data flow
=========

A read miss or a write enters at the west edge and is registered in stage S0.
In S1 both registered line addresses are compared against every entry of the
hazard table, and the hit vectors are registered. In S2 the decision is made in
one cycle. A write merges into the open write-combine line of its address or
takes a new line, a read takes a miss entry, and both are appended to the send
queues of their module. In S3 the write-combine and metadata macros are
written. The module of a request is the parity of its 30 line-address bits, so
every request to one line goes to one module. Nothing stalls after S0, because
the intake raises its ready only when entries are reserved for every request in
S0 to S2.

Each module keeps its unsent reads in a pool and its unsent writes in a queue.
A hand-over arbiter moves one entry per core cycle through an asynchronous FIFO
to the flit packer on tx_clk, two reads for each write while both are eligible.
Reads therefore pass older writes to other lines and never wait behind a write
backlog. An entry that must wait for an older entry of its own line is handed
over only after that entry. The packer gathers the FIFO's entries in order into
headers of at most one write and two reads and follows a header that holds a
write with the write's two data flits, read from the write-combine macros. Once
it has sent the header that follows a line's data, the packer returns the
line's write-combine index to the core through a second FIFO. The far end
applies a write only when that header arrives, so a line is never freed before
a link-down could still drop it.

For each fill the far end sends a header flit with the miss index and two data
flits. The unpacker captures them on the module's forwarded clock, writes the
data into the return buffer at the miss index if the core awaits that fill, and
flips the fill-done toggle of that index. The return engine sees the synchronized toggle, reads the line
and the miss's metadata in one cycle, and sends the critical half and then the
other half.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 38

   * - Unit
     - Module
     - Clock
     - Contents
   * - Request intake
     - ``d2d_intake``
     - core
     - S0 registers, ready with reservation, module select, write response
   * - Hazard table
     - ``d2d_hazard``
     - core
     - 4 x ENTRIES line addresses and entry states, S1 compare, S2 decision
   * - Send queues, one per module
     - ``d2d_send_queue``
     - core
     - read pool and write queue of unsent entries with their waits,
       hand-over arbiter and register, write credits
   * - Write-combine buffer, one per module
     - ``d2d_wcb``
     - core write, tx read
     - 8 data macros and 1 byte-mask macro
   * - Miss tracker, one per module
     - ``d2d_miss``
     - core
     - free lists, metadata macro, successor pointers, blocked flags
   * - Flit packer, one per module
     - ``d2d_tx_packer``
     - tx
     - header slots, data flits, TX lane registers, releases
   * - Flit unpacker, one per module
     - ``d2d_rx_unpacker``
     - rx0 or rx1
     - capture registers, framing, header decode, return-buffer write,
       fill-done toggles, write-credit count
   * - Return buffer, one per module
     - ``d2d_return_buffer``
     - rx write on the falling edge, core read
     - 8 macros
   * - Return engine
     - ``d2d_return``
     - core
     - toggle synchronizers, pick, return credits, critical half, error
       returns
   * - Link control
     - ``d2d_link_control``
     - core
     - link resets, link initialization, link-down flush, configuration
       snapshots, status events
   * - Configuration ring
     - ``d2d_config_ring``
     - ring
     - shift register, configuration and status registers
   * - Wrappers
     - ``d2d_rf64x64``, ``d2d_meta64x28``, ``d2d_clock_gate``,
       ``d2d_clock_mux``, ``d2d_clock_inv``, ``d2d_sync``,
       ``d2d_reset_sync``, ``d2d_async_fifo``
     -
     - every macro, clock cell and synchronizer

Every kit cell that the RTL instantiates is inside a wrapper. The macro models
are the project's own, because the kit's models are unusable. ASAP7 has no
clock mux, so ``d2d_clock_mux`` is an AO22 gate with an inverted select, which
is safe because scan_mode changes only while every domain is in reset.

Request pipeline
================

Edge 0 is the core_clk edge at which a request is accepted. A read and a write
can be accepted at the same edge and travel through the pipeline side by side.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Stage
     - Cycle
     - Work
   * - S0
     - edge 0
     - The S0 registers take the address, tag and critical half of the read
       and the address, tag, data and byte mask of the write. They also take
       the parities of the four quarters of each address and five bypass
       compares in thirds, which compare each new address with the read and
       write in S0 before this edge (the requests that will be in S2 in the
       next cycle) and the new write with the new read. A bypass bit is the
       AND of its three thirds after S0. Only 325 ps of the 1.6 GHz grade's
       period are left inside for the fabric inputs, so these trees stop at
       10 and 8 bits before S0.
   * - S1
     - edge 0 to edge 1
     - Both S0 addresses are driven over the table and compared with every
       entry, 8 x ENTRIES compares of 30 bits. At edge 1 each module registers
       four hit vectors (read or write against miss or write-combine entries),
       gated by the entry's valid. The module bit is the XOR of the four
       quarter parities, and the reservation counters are charged.
   * - S2
     - edge 1 to edge 2
     - The hits are masked with the entry state as it stands at edge 1, and
       the bypass to the previous S2 request of the module uses that request's
       registered index. The write merges or takes a new line, the read closes
       the open line of its address and takes a miss entry, and both record
       their waits and the read its predecessor. At edge 2 the entry states,
       queue appends, waits, successor pointers and blocked flags and the S3
       write commands are registered. New entry addresses are written through
       the clock gate of each allocated entry.
   * - S3
     - edge 2 to edge 3
     - The write-combine data and mask macros and the metadata macro are
       written at edge 3, and the write response is registered at the same
       edge.

The data and mask travel through S0, S1 and S2 registers, and the S2 registers
drive both write-combine buffers with a write enable per module.

Entry state
===========

Every index of every module has the flags below. S2 sets all of them at
allocation, so a reused index keeps nothing of its earlier life.

.. list-table::
   :header-rows: 1
   :widths: 18 20 28 34

   * - Where
     - Flag
     - Set
     - Cleared
   * - hazard, miss
     - valid
     - allocation
     - return completed while the link is up, or bring-up after a link-down
   * - hazard, miss
     - unsent
     - allocation
     - hand-over, flush
   * - hazard, miss
     - tail (youngest outstanding miss of its line)
     - allocation
     - a newer miss of the line, the return pick
   * - hazard, write-combine
     - valid
     - allocation
     - release, flush
   * - hazard, write-combine
     - open
     - allocation, unless the read of the same cycle closes it
     - a read of the line, hand-over, flush
   * - hazard, write-combine
     - unsent
     - allocation
     - hand-over, flush
   * - hazard, write-combine
     - tail (youngest line of its address)
     - allocation
     - a newer line of the address, release, flush
   * - send queue, read
     - wait on a write-combine line, wait on a miss
     - allocation
     - hand-over of the target
   * - send queue, write
     - wait on a miss
     - allocation
     - hand-over of the target
   * - miss tracker
     - successor
     - S2 links a new miss behind this one
     - reallocation
   * - miss tracker
     - blocked
     - allocation, when the miss has a predecessor
     - two cycles after the predecessor's return pick
   * - return engine
     - got (fill or error pending)
     - accepted fill event, flush
     - free
   * - return engine
     - error
     - flush, for a valid miss without a fill
     - free
   * - return engine
     - taken
     - pick
     - free

A write-combine line goes from free to open and unsent, then closed and unsent,
then sent, and back to free at its release. A miss awaits a fill while it is
valid, sent and not got. Every other fill event is dropped and counted.

A wait is cleared by the registered hand-over event of its target, one cycle
after the hand-over, and never by testing the target's state. A freed and
reallocated index therefore cannot hold a waiter, and a waiter is handed over
at least one cycle after its target.

Ordering rules
==============

Requests to one line are carried out in the order in which the intake accepts
them. A read and a write accepted in the same cycle are ordered write first.
The rules below make that hold inside the adapter.

#. A write merges into the open line of its address if there is one, in the
   table or allocated by the previous S2. Otherwise it takes a new line, which
   is open. At most one line per address is open.
#. A read closes the open line of its address and takes a miss entry. A new
   line of the write in the same cycle is allocated closed. The read waits for
   the youngest unsent write-combine line of its address and, if the youngest
   miss of its address is unsent, for that miss too. The second wait keeps the
   unsent entries of one line in acceptance order, although reads leave the
   pool in any order.
#. A write that takes a new line waits for the youngest unsent miss of its
   address, if there is one. Every wait points to an older entry, so the oldest
   unsent entry never waits.
#. The write queue closes its head line in the cycle in which the arbiter hands
   it over. That needs room in the hand-over register, the head's wait cleared,
   a write credit and the arbiter's turn, and a read gets at most two turns in
   a row. S2 sees the close from the next cycle. The FIFO write follows at the
   next edge, on the same edge as the macro write of any merge that S2 decided
   in the cycle of the close, or later while the FIFO is full, so the packer
   always reads the merged line.
#. The far end applies the entries of each module in the order in which the
   packer sends them. A read therefore returns every earlier write to its line
   and no later one.
#. A miss to a line that has outstanding misses becomes the successor of the
   youngest of them and is blocked. The predecessor's return pick releases it
   two cycles later, which covers S2 linking a successor in the cycle of the
   pick, and clears the predecessor's tail flag. Each module picks one line at
   a time, so misses to one line return in acceptance order, error returns
   included.
#. S1 compares against the table as it stands at the start of the cycle, and
   the bypass covers the requests in S2. S2 masks its registered hits with the
   entry state at the start of its own cycle, which holds every update of the
   previous cycle from S2, the send queues (closes), the return engine (frees),
   the release FIFO (releases) and link control (flush). An index freed in a
   cycle is offered for allocation from the second cycle after it.
#. A hazard entry is valid from S2 until its fill has been returned (miss), the
   packer has sent the header that follows its line's data (write-combine), or
   the link-down flush has ended it. A miss that has been returned while the
   link is down stays allocated until the next bring-up.

Hand-over and returns
=====================

The read pool chooses a one-hot candidate a cycle ahead, round robin over the
reads that are unsent and wait for nothing. A read's waits can only be cleared,
so a candidate stays valid. The write queue is a linked list in acceptance
order, and its head is eligible when its wait is clear and the module holds a
write credit. The arbiter hands one entry per cycle per module to a one-entry
hand-over register in front of the FIFO, which writes the FIFO at the next
edge, or later while the FIFO is full. The line address of the FIFO word is
read from the hazard table by the registered index, because the entry keeps its
address until the packer has the word. Each module holds 16 write credits in a
counter. The far end's Gray count of returned credits is synchronized,
converted and added, the sum is limited to 16, and each write hand-over takes
one.

The return engine synchronizes the 64 toggles of each module in two stages and
compares them with its copies. Events for misses that await a fill are all
accepted in one cycle, and other events are dropped and counted one per cycle
per module. Each module picks, in the cycle after the second synchronizer
stage, a round-robin candidate among the misses that are got, not taken and not
blocked, or else the lowest fresh event. The pick addresses the return buffer
and the metadata macro. The metadata port serves the S3 write first, so a
module does not pick in a cycle whose next edge writes its metadata. The picked
line stays in the macro output registers until its second beat. The bus
alternates between the modules when both have a line staged, and a module can
pick again in the cycle of its second beat, so lines follow back to back.

The unpacker writes a fill only into the row of a miss that the core awaits.
The return engine registers the awaited flag (valid, sent and not got) of
every index, and each unpacker takes its module's flags through two-flop
synchronizers. A fill header is written if the flag of its index is set and no
fill has written that row since the flag rose, and the row stays held until
the flag falls. A read's flag rises one core cycle after its hand-over and is
held by the second synchronizer stage within about 2.7 ns, while the read's
header takes at least four tx edges to leave the packer and its fill comes
back no sooner, which leaves at least 1.7 ns. After a fill the flag stays low
for at least six core cycles (free, allocation and hand-over of the next
read), so the rx side always sees it fall. Every other fill that arrives
before its index is handed over again, repeated or stale, still flips its
toggle and is dropped and counted by the core, and a line that waits for
return credits keeps its data. A fill repeated after its index has been
handed over to a new read cannot be told from that read's fill, since a header
names only the index (interface specification, section Collisions). The
toggle timing, and with it every cycle count at the ports, is the same for
written and unwritten fills.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 16 32

   * - Clock
     - Source
     - Period
     - Setup and hold uncertainty
     - Clocks
   * - core_clk
     - north pin, fabric PLL
     - 677.9 ps (625.0 ps in the 1.6 GHz grade)
     - 20 and 10 ps
     - intake, hazard table, queues, core macro ports, return engine, link
       control
   * - tx_clk
     - notch corner, PHY
     - 1.0 ns
     - 30 and 10 ps
     - both packers, write-combine read ports
   * - tx0_fwd_clk, tx1_fwd_clk
     - generated at their output pins, tx_clk inverted
     - 1.0 ns
     - 30 and 10 ps
     - the forwarded clocks to the chiplet
   * - rx0_clk, rx1_clk
     - middle of each module's lanes, PHY
     - 1.0 ns
     - 30 and 10 ps
     - unpackers, return-buffer write ports and toggles (inverted)
   * - ring_clk
     - north pin
     - 10 ns
     - 300 and 300 ps
     - configuration ring
   * - scan_clk
     - north pin
     - 5 ns, shift only
     - 30 and 10 ps
     - every register in shift

Every functional clock is asynchronous to every other. The requirements give no
hold uncertainty for the link clocks and no uncertainty for shift, so the
core's 10 ps of hold and the link clocks' 30 ps of setup are used there.

The modes are ``func`` and ``shift``. In shift, scan_mode selects scan_clk in
the clock mux at the root of each domain, scan_en shifts, and the reset
synchronizers are bypassed so that the reset pins act directly. scan_mode may
change only while every functional reset is asserted. There are 16 chains
(scan_in[15:0] to scan_out[15:0]) of equal length within 10%, and a chain
crosses between clock domains only through a lockup latch. ASAP7's scan flops
have no asynchronous reset, so functional registers use synchronous resets and
only the first two stages of each reset synchronizer reset asynchronously.

scan_clk enters on the north edge, beside the core's and the ring's muxes,
and reaches the muxes of tx, rx0 and rx1 at the notch over repeaters that the
placement inserts. The functional mode does not time that net, so the tree
stage gives each of these repeaters the strongest inverter or buffer of its
kind, which keeps the link domains' registers within about 150 ps of the
core's in the shift mode, and the shift hold repair pads what remains.

Resets
======

Each reset reaches the registers of a domain through a reset synchronizer of
that domain's clock. The synchronizer has two flops with asynchronous reset and
synchronous release, followed by two plain flops, and the output of the fourth
flop is the synchronous reset of the domain's registers. No functional register
therefore sees an asynchronous assertion. In a domain with period T:

* The pin falls. The synchronizer's output falls two edges later, and the
  registers take their reset values at the third edge after the pin falls,
  within 3T.
* The pin rises. The output rises four edges later, and the registers run from
  the fifth edge after the pin rises, at least 4T later.

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 36

   * - Synchronizer
     - Clock
     - Input
     - Resets
   * - core reset
     - core
     - core_rst_n
     - every core register
   * - ring reset
     - ring
     - ring_rst_n
     - the ring
   * - tx pin reset
     - tx
     - tx_rst_n and core_rst_n
     - packers and the tx ends of the entry FIFOs
   * - tx writer link reset
     - tx
     - writer link reset
     - tx ends of the release FIFOs
   * - tx reader link reset
     - tx
     - reader link reset
     - tx ends of the entry FIFOs, packers
   * - rx pin reset, per module
     - rx0 or rx1
     - rxm_rst_n and core_rst_n
     - unpacker
   * - rx core reset, per module
     - rx0 or rx1
     - core_rst_n
     - fill-done toggles only
   * - rx link reset, per module
     - rx0 or rx1
     - writer link reset
     - unpacker

A reset must be long enough for every register that it clears to take its
reset value and for every crossing behind those registers to agree again
before any of its domains runs. Because link control holds the link resets
itself from the moment it sees a reset, the link sequence needs nothing of a
pin but that its synchronizer sees the pin low while the clocks run. The needs
that remain are these:

* core_rst_n must clear the fill-done crossing. The toggles take their reset at
  the third falling rx edge, within 3.5 ns, and the core's synchronizers pass
  that value two core edges later, within 4.9 ns. The core's copies leave reset
  no sooner than 4 x 677.9 ps = 2.7 ns after the pin rises, so the pin must be
  low for at least 4.9 - 2.7 = 2.2 ns. Every other crossing that it reaches is
  held in reset by link control, which the core reset puts into its ASSERT
  state.
* tx_rst_n, rx0_rst_n and rx1_rst_n must reach link control. Once its
  synchronizer has seen the pin low, the output stays low for at least two
  link cycles, which link control's two-stage synchronizer samples at two core
  edges or more, so one link cycle of low pin is enough.
* ring_rst_n must clear the shift register, configuration and status, which
  any pulse that its synchronizer sees does. The ring raises no acknowledge
  while it is in reset and serves a pending request when the reset ends, so no
  handshake needs a length.

The minimum for core_rst_n, tx_rst_n, rx0_rst_n and rx1_rst_n is 24 ns, 16
cycles of the slowest clock that they reach plus 8 cycles for the four-stage
synchronizers of the pin and of the link reset behind it. That is more than ten
times the 2.2 ns of the fill-done crossing, and it refreshes every synchronizer
without reset in link control many times over, from any start state. The
minimum for ring_rst_n is 8 ring cycles (80 ns), twice its synchronizer's four
stages. Every clock that a reset reaches must run while it is asserted.

Link control
============

Link control runs on core_clk and drives two link resets, each through reset
synchronizers into the other domains. The writer link reset covers the core
ends of the entry FIFOs, both ends of the release FIFOs and the unpackers.
The reader link reset covers the tx ends of the entry FIFOs, the packers and
the core's write-credit logic. A tx pin reset alone therefore never empties one
end of a release FIFO while the other end still reads it. Every tx and
rx reset comes back to link control through a two-flop synchronizer as an
acknowledge.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - State
     - Link resets
     - Leaves when
   * - ASSERT
     - both asserted
     - the tx writer and reader ends and both unpackers are in reset. A core
       reset starts here.
   * - FLUSH
     - both asserted
     - after one cycle, in which every write-combine line is freed and
       counted, the queues are emptied and every valid miss without a fill is
       marked for an error return
   * - HOLD
     - both asserted
     - no pin reset is seen, a snapshot has been taken since HOLD began and its
       link_enable is 1, and 64 core cycles have passed since the tx reader end
       was seen in reset. init_run_length is latched from that snapshot.
   * - RELEASE_WR
     - writer released
     - the tx writer end and both unpackers are out of reset
   * - RELEASE_RD
     - reader released
     - the tx reader end is out of reset
   * - INIT
     - both released
     - both modules are up and every return has been sent. Every miss is then
       freed and the reservation counters are reloaded.
   * - UP
     - both released
     - a pin reset, link_enable = 0 or a module that is not up takes the link
       to DOWN and counts a link-down. The intake accepts only in UP.
   * - DOWN
     - reader asserted
     - S0 to S3 are empty and the tx reader end has been seen in reset for 8
       core cycles, then ASSERT. The packers stop first, so the last release
       has crossed (within 4 core cycles) before the release FIFOs are reset
       and the flush counts exactly the lines that were not read out.

A pin reset or link_enable = 0 seen in RELEASE_WR or RELEASE_RD goes back to
ASSERT. The writer ends are released first and the reader ends last.

The 64 cycles in HOLD keep the unpackers in reset until the far end has acted
on the new INIT run. The far end may still be sending an INIT_ACK run, fills
and credits from before the reset, and an unpacker released early could frame
on that old run and take a credit or a fill for an index that has been
allocated again. The TX lanes send INIT from the edge after the packers enter
reset, so when link control sees the tx reader end in reset, INIT has reached
the pins. The third INIT follows 2 ns later, and the far end must answer it
within 32 link clocks at the RX pins. Once it has received that INIT, it sends
nothing until its INIT_ACK but the rest of a fill it had started (Ameland-D2D
interface specification, section Far end). 64 core cycles are 43.4 ns, more
than the 34 ns needed, and the unpackers leave reset four rx edges after the
writer link reset is released.

Link control requests a configuration snapshot continuously by a four-phase
handshake (request while the acknowledge is low, copy snap_cfg while the
synchronized acknowledge is high, then drop the request), so link_enable
follows the latest snapshot. init_run_length stays as latched at HOLD while the
link runs. The status counts go to the ring by a second four-phase handshake,
as 8-bit write-combine discards, 8-bit fill drops and 4-bit link-downs held
while requested, with saturating sums collected in between.

Crossings
=========

.. list-table::
   :header-rows: 1
   :widths: 20 16 40 24

   * - From
     - To
     - Scheme
     - Carries
   * - core, per module
     - tx
     - asynchronous FIFO, 8 entries, Gray pointers
     - entry of 37 bits, is_write in bit 36, index in 35:30, line address in
       29:0
   * - core macros
     - tx
     - qualified by that FIFO, the line is closed before its entry is written
     - write-combine data and mask
   * - tx, per module
     - core
     - asynchronous FIFO, 8 entries
     - released write-combine index
   * - rx0, rx1
     - core
     - 64 toggles each, two-flop synchronizers beside the toggles
     - fill done, with the data qualified in the return buffer
   * - core
     - rx0, rx1
     - 64 registered flags per module, two-flop synchronizers
     - misses that await a fill, which the unpacker may write
   * - rx0, rx1
     - core
     - 6-bit Gray count, two-flop synchronizers
     - write credits returned by the far end
   * - rx0, rx1
     - tx and core
     - two-flop synchronizers
     - INIT_ACK run seen
   * - link control (core)
     - tx, rx0, rx1
     - reset synchronizers, acknowledged through two-flop synchronizers
     - writer and reader link resets
   * - tx, rx0, rx1 pin resets
     - core
     - two-flop synchronizers
     - link down
   * - core reset
     - tx, rx0, rx1
     - reset synchronizers
     - whole-adapter reset
   * - ring
     - core
     - four-phase request (snap_req) and acknowledge (snap_ack), shadow copy
       (snap_cfg) held from one acknowledge to the next
     - configuration snapshot
   * - core
     - ring
     - four-phase request (evt_req) and acknowledge (evt_ack), counts held
       while requested
     - status counts
   * - core
     - ring
     - two-flop synchronizer
     - module up

The fill-done toggles and the core's copies of them are cleared only by
core_rst_n. A link reset never clears one side of a toggle crossing alone. The
asynchronous FIFOs hold wfull high and rvalid low while their ends are in
reset. Both ends are held in reset together for at least three cycles of the
slower clock, so the pointer synchronizers flush, and then either end may be
released first. The ring loads its shadow copy only at the edge where snap_ack
rises and does not reset it, so the copy is stable from one acknowledge to the
next. A snapshot served just after a ring reset holds the reset values.

Floorplan
=========

The outline is a W x H rectangle whose south-east quarter is notched out for
the PHY, so each side of the notch is half the bounding box and the block is an
L of area 3WH/4. The box is square, because the two notch edges carry nearly
the same number of link bumps (517 and 515). The L is sized for 63% utilization
of cells, taps and macros, so with the synthesized cell area A_cells, the tap
area A_taps and the macro area A_macros

.. math::

   W = H = \sqrt{\frac{4 (A_{cells} + A_{taps} + A_{macros})}{3 \cdot 0.63}}

rounded up to 0.54 um (two rows). A_cells counts each flop at the area of its
scan twin, because the flops are swapped for scan flops after the floorplan.
A_macros is 8,134.3 um\ :sup:`2` (34 two-port macros of 8.36 x 28.0 um and 2
metadata macros of 14.63 x 6.0 um).

The outline was frozen with the RTL at the box that this gave the netlists of
releases 1.0 and 1.1, 217.62 x 217.62 um, and the floorplan keeps it, because
the pins and the bump order are placed on it. It prints the box that 63%
would give the current netlist and the share of the L that cells, taps and
macros fill (63.4% at 1.475 GHz and 63.5% at 1.6 GHz with the unpacker's
awaited flags, for which 63% would need 218.70 um).

With the synthesized netlist of flow run 19, A_cells is 13,395.9 um\ :sup:`2`
with the scan twins counted, which gives a box of 217.08 x 217.08 um and an L
core of 34,409.7 um\ :sup:`2`, at 63.0% after the floorplan. After placement
and repair the L is at 65.0%, with 57.6% in the corner quarter, 69.0% in
module 0's arm and 68.6% in module 1's arm.

Utilization is a figure for the whole L, and the core logic is densest in the
corner, so the synthesized netlist is also budgeted per region:

* The north-west quarter is the corner of the L. The intake runs along the west
  edge with the hazard table beside it, each module's entries reaching toward
  that module's arm (see Core period), the return engine and return register
  sit at mid-height of the west edge, and the ring and scan logic sit at the
  north edge.
* The south-west arm holds module 0. Its lane registers form a column along the
  notch's vertical edge. Its return buffer lies toward the west edge within
  100 um of wire from the capture registers, with the toggle synchronizers and
  the pick logic beside the toggles. Its write-combine macros lie between the
  corner and the TX lanes. The send queues, miss tracker, metadata macro and
  the core ends of the FIFOs fill the arm's inner part next to their macros.
* The north-east arm holds module 1, laid out the same way turned a quarter,
  with its lanes along the notch's horizontal edge and its return buffer in the
  arm's west part near the notch corner.

Macro pins lie on one long edge (M4), so that edge is turned toward the logic
it serves. The core tree starts at the north pin, the tx tree at the notch
corner and each rx tree in the middle of its lanes. Signals route on M1 to M7.
M8 and M9 carry the supplies alone, and the supply pins are on M9.

Power grid
----------

Static drop must stay under 3% per rail (21 mV of 0.7 V) with 3 mW added to
every two-port macro and 1.5 mW to every metadata macro. Because the drop of
the die grid above the block adds to the block's own, the 3% is split: the
block takes 2% (14 mV) and leaves 1% (7 mV) for the die grid between its bumps
and the block's feed points.

The power follows from the workload. A macro port's clock is gated by its
access enable, and each enabled cycle costs 2.69 pJ on the clock pin (1.345 pJ
an edge in the macro's Liberty). With the workload's highest enable duty for
each kind of port (write 0.28, read 0.30, metadata 0.38), a two-port macro
draws 3.0 + 1.9 + 0.13 mW (added power, clock pins, leakage), about 5.1 mW,
and a metadata macro about 3.1 mW. The 36 macros take 178 mW and the cells
56 mW (the clock, sequential and combinational power of the workload in
sign-off run full2), 235 mW in all, or 335 mA per rail. Over the L core of
0.0346 mm\ :sup:`2` that is 6.8 W/mm\ :sup:`2`, and a column of eight
macros (16.8 x 112 um, 40 mW) reaches 21 W/mm\ :sup:`2`, so the grid is
sized for the macro columns.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 14 14 32

   * - Layer
     - Direction
     - Width (um)
     - Pitch per rail (um)
     - VDD to VSS (um)
     - Vias
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - row height
     - V1 along the rails, V2 to V4 stacks where M5 crosses
   * - M5
     - vertical
     - 0.12
     - 5.4
     - 0.072
     - V5 arrays to M6
   * - M5 over macros
     - vertical
     - 0.312
     - 2.7
     - 1.038
     - 5 V4 cuts on every M4 supply bar, V5 arrays to M6
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 0.096
     - V6 arrays of 4 x 7 cuts at a 0.078 um cut pitch
   * - M6 over metadata macros
     - horizontal
     - 0.288
     - 2.7
     - 1.062
     - V6 arrays to M7
   * - M7
     - vertical
     - 0.544
     - 10.8
     - 0.576
     - V7 arrays of 26 x 7 cuts to M8
   * - M8
     - horizontal
     - 2.0
     - 6.0
     - 1.0
     - V8 arrays of 17 x 18 cuts at a 0.114 um cut pitch at every crossing
   * - M9
     - vertical
     - 2.0
     - 6.0
     - 1.0
     - supply pins, die grid

M8 and M9 carry nothing else, so they are as wide as the technology LEF
allows (2.0 um, the MAXWIDTH of M8 and the deck's limit on both), at the 1.0 um
spacing that the LEF asks for wires of 1 um and more, and both rails are
interleaved evenly. Each rail covers a third of both layers, which gives
1.2 ohm a square per layer against 6.3 ohm with the earlier 1.6 um straps at
25 um. M5 to M7 also carry signals, so they keep their pitch. Only the
macros' own M5 straps are widened from 0.12 to 0.312 um, since the current of
a whole macro passes through them from its M4 bars up to M6, and that took the
drop at the macro columns from 1.7% to 1.1%. A metadata macro is only 6 um
tall, so the core's M6 crosses it once a rail, and it gets M6 straps of its
own at 2.7 um. The supply straps take 10.4% of the M5 tracks over the L (25%
over the macros), 12.7% of M6 and 11.1% of M7.

Rows stop at the macros' halos and at the core's edges, and the rail beyond
the last M5 strap of its net is fed from one side only. A cell there sees the
current of the whole stub on the way to its strap, so such a stub drops about
four times as much as a stretch of the same length between two straps, and a
clock buffer near the end of a 5.1 um stub set the worst drop of the block
(run ir-4). The power-grid stage therefore gives every rail end that lies more
than 1.35 um beyond the last strap of either rail a pair of its own, 0.1 um
inside the end and at least 0.3 um from the regular straps. At the end of a
1.35 um stub a cell sees the same rail resistance as one midway between two
straps 5.4 um apart. Each added pair is kept only along the rows whose ends it
serves, and half an M6 pitch beyond, so that it does not crowd the rows that
it would otherwise cross. The stage then checks every rail of the built grid
and fails where a stub is still longer than 1.35 um or where a piece of an
added pair has no via to M6. Twelve pairs are added, and the longest stub is
1.03 um.

The die grid crosses the block with straps of its own that run east to west,
one per rail every 12 um, the VSS straps halfway between the VDD straps, and
lands with a via array on every M9 strap of its rail that it crosses. Each
rail is therefore fed at points 6 um apart in x and 12 um apart in y, 477 for
VDD and 486 for VSS. A point serves 72 um\ :sup:`2`, which is 0.7 mA on
average and 2.2 mA over a macro column. The pitch matters little once M8 and M9 are
dense: the block's drop grows from 1.06% at 12 um to 1.19% at 24 um and 1.46%
at 36 um. The 12 um pitch keeps the spreading in M8 and M9 under 0.1% and
leaves the block's budget for the path from the macros up to M8, and 24 um
would still hold the block's 2%. The power-grid stage writes the points to
``build/pdn/ameland_d2d.feed_points.toml`` (``PDN_FEED_PITCH``), and the same
points stand in the sign-off configuration.

With these points and the power above, ``make ir`` gives 1.00% on VDD and
1.06% on VSS, at macros of module 0's return buffer and module 1's
write-combine buffer (run ir-3). The flow's solver is not sign-off's. On the
layout of sign-off run full2 it read 23.8% where sign-off and OpenROAD's
``analyze_power_grid`` both read 46.8%, almost all of the difference in the
spreading over M8 and M9. OpenROAD's solver gives 0.86% and 0.89% on run
ir-3, at a metadata macro and a write-combine macro, and the standard cells
stay under 0.45%. Both figures hold the block's 2%.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 26 20 10 22 22

   * - Use
     - Macro
     - Per module
     - Write port
     - Read port
   * - Write-combine data
     - fakeregfile_64x64
     - 8
     - core_clk
     - tx_clk
   * - Write-combine byte masks
     - fakeregfile_64x64
     - 1
     - core_clk
     - tx_clk
   * - Return buffer
     - fakeregfile_64x64
     - 8
     - rx clock, falling edge
     - core_clk
   * - Miss metadata
     - fakeram7_64x28
     - 1
     - core_clk, single port
     -

Write-combine data macro k holds line bits 64k+63 to 64k. Byte masks expand to
the macros' bit masks, so a merge needs no read. The mask macro is written with
ones under the new mask on a merge and with the mask itself on a new line.
Return-buffer macros 0 to 3 hold half 0 and macros 4 to 7 hold half 1. The
metadata macro holds each miss's tag in bits 7:0 and its critical half in bit
8, with bits 27:9 written 0. The order link of the requirements is kept as the
successor pointers and blocked flags of the miss tracker instead, which give
the same return order without retries. The metadata port serves allocation
first and return reads second. The macros stay 64 deep at every value of
ENTRIES. Every macro has a typical view only, so every figure that rests on a
macro is an estimate.

Each macro port is clocked through a clock gate in its wrapper, enabled by the
port's own access enable (wen, ren or ce), because a macro spends its power on
clock edges whether or not the port is used. A port is then clocked only in a
cycle that accesses it, and the macro holds its read word between reads, so
the ports see the same behaviour. The gates' test enables are tied low: no
memory is in a scan chain, and the macros' contents are not part of a shift.
On the workload the ports are enabled in 19% to 38% of their cycles, and the
power check's total fell from 402 mW to 223.5 mW (sign-off runs full2 and
pir20).

Timing budgets
==============

Core period
-----------

1.475 GHz gives 677.97 ps, and the core clock is constrained at 677.9 ps. The
hazard cycle (S1) runs from the S0 address registers through a buffer tree over
the 4 x ENTRIES entries and a 30-bit compare into the hit registers. With 20 ps
of uncertainty, 70 ps clock to output and 40 ps setup at SS, 548 ps remain for
the tree, the wire and the compare.

The placer spreads the table over the corner quarter, with each module's entries
toward that module's arm, and this is faster than one compact block beside the
intake. With the table's registers held in one block of the corner quarter
(run hazard1 at 625.0 ps, tree stage), 287 hazard-cycle ends came within 25 ps
of their limit, against 9 with the table spread (run hold1), and the worst
core setup slack fell from +0.1 to -29.3 ps. Each entry's state feeds its
module's send queue, miss tracker and write-combine gates every cycle, and the
compare's fan-out from S0 is buffered anyway, so the block only moved the
long wires from the compare to those paths.

Fill latency
------------

Fill latency counts the rising core_clk edges after the rx edge that samples a
fill header at the pins, up to the edge that launches the first return beat.
The target is 9. Without contention the steps are these:

.. list-table::
   :header-rows: 1
   :widths: 56 24 20

   * - Step
     - Edge
     - After E0
   * - Header sampled
     - rx edge E0
     - 0
   * - Miss index registered, first data flit sampled
     - E1
     - 1.0 ns
   * - First data flit written into macros 0 to 3
     - falling edge after E1
     - 1.5 ns
   * - Second data flit sampled
     - E2
     - 2.0 ns
   * - Second data flit written into macros 4 to 7, toggle flips
     - falling edge after E2
     - 2.5 ns, output valid at 2.57 ns
   * - Toggle caught by the first synchronizer stage
     - core edge n
     - by 2.712 ns
   * - Second synchronizer stage
     - core edge n+1
     -
   * - Ready pick, return buffer and metadata addressed
     - core edge n+2
     -
   * - Chosen half into the return register, first beat driven
     - core edge n+3
     -

In the worst phase a core edge falls just after E0, so the 5th core edge comes
4 x 677.9 ps = 2.712 ns after E0. If the toggle reaches the first synchronizer
stage by then, n is the 5th edge and the first beat leaves on the 8th, which
leaves the 9th for a synchronizer that resolves late. The toggle settles at
2.61 ns (2.5 ns, 70 ps clock to output and 40 ps setup at SS), so 100 ps remain
for the rx tree's insertion delay at the toggle registers less the core tree's
insertion delay at the synchronizer, plus the route between them. The budget
splits that into 50 ps of insertion difference and 50 ps of route. Each
module's synchronizers and pick logic are placed beside its toggles, and the
project's script checks both parts per module on the routed layout at both
corners.

Return buffer
-------------

The capture registers launch on the rising rx edge and the return-buffer macros
write on the falling edge, which gives the path half a cycle. Of 500 ps, 30 ps
of uncertainty, 70 ps clock to output and 55 ps of macro setup (50 ps in the
typical view plus 10%) leave 345 ps for the wire, its buffers and the skew
between the rx tree at the capture registers and at the inverted macro clock.
Each return buffer therefore sits within 100 um of wire from its capture
registers.

The core-side read has a whole core cycle from the macro clock at edge n+2 to
the return register at edge n+3. Of 677.9 ps, 20 ps of uncertainty, 240 ps of
macro clock to output (218 ps plus 10%) and 40 ps of setup leave 378 ps for the
critical-half select, the module select and the wire to the return register at
the west edge.

The macro ports' enables now end at their clock gates, whose clock pins the
tree reaches ahead of the registers. The write enable is launched on the
rising rx edge and sampled by the write gate at the falling edge, so it has
the same half cycle. Of 500 ps, 30 ps of uncertainty, 79 ps of clock to
output, 91 ps of gate setup at SS and the 83 ps by which the gate's clock
precedes the launching register's leave about 228 ps for the enable's logic
and wire (flow run 27: +93.4 ps at the worst write gate). The core-side read
enable meets the read gate's setup of about 93 ps in place of the macro's
50 ps, within the same whole core cycle.

Link pins
---------

At the pins, rx data changes between 350 and 550 ps after each rising edge of
the forwarded clock, so it is stable from 450 ps before to 350 ps after the
capturing edge. With d the data delay from the pin to a lane flop less the rx
tree's insertion delay at that flop, the margins at the flop are

.. math::

   \text{setup} = 450 - 30 - t_{setup} - d \qquad
   \text{hold} = 350 - 10 - t_{hold} + d

They are equal at d = 40 - (t_setup - t_hold)/2, about 20 ps at SS, where each
is about 360 ps less the OCV on the two paths. The tree's insertion delay of up
to 380 ps is far longer than a pin-to-flop wire, so each lane's data is delayed
to match its tree, and d stays within 30 ps across the 16 flops of a lane.

tx data is launched on tx_clk, and the forwarded clock is tx_clk inverted from
the same tree level as the lane registers, so its rising edge comes 500 ps
after the launch. The data must be valid from 350 ps before to 350 ps after
that edge at the pins. With e the data's delay from the lane register's clock
pin to its output pin (clock to output included) less the forwarded clock's
delay from the same tree level to its pin, the margins are

.. math::

   \text{setup} = 500 - 350 - 30 - e = 120 - e \qquad
   \text{hold} = 500 - 350 - 10 + e = 140 + e

They are equal at e = -10 ps, at 130 ps each. The forwarded clock leaves
through the same kind of output buffer as the data, and its path is delayed by
about the lane register's clock to output to bring e near -10 ps. The spread of
e across the 16 outputs of a lane stays within 30 ps. Every link tree keeps its
insertion delay under 380 ps, and the core tree keeps its insertion delay under
380 ps and its skew under 60 ps.

The 1.6 GHz grade
-----------------

The same RTL and scripts build a faster grade of the block, with core_clk at
1.6 GHz (625.0 ps) on the same outline and pins. The functional constraints
take the period from CORE_GRADE (1475 or 1600), and every other clock,
uncertainty, port budget and limit stays as above. The shorter period changes
these budgets:

* The hazard cycle keeps 495 ps for the tree, the wire and the compare, and the
  core-side return read keeps 325 ps for the selects and the wire to the
  return register.
* The crossing bounds that use the core period (core to tx and rx, and rx to
  core) are 625 ps.
* Four core periods (2.500 ns) end before the toggle settles at SS (2.61 ns
  after E0), so in the worst phase the first synchronizer stage samples on the
  6th core edge and the first beat leaves on the 9th. The grade meets the
  target of 9, with no spare edge for a synchronizer that resolves late. A
  shorter path from the toggle to the beat or an earlier toggle would change
  the cycle counts at the ports. The toggle must reach its first synchronizer
  stage by the 6th edge, which leaves 5 x 625 - 2,610 = 515 ps for the rx
  tree's insertion at the toggles less the core tree's at the synchronizers,
  plus the route between them, and make clock-check holds that sum at both
  corners. In a zero-delay simulation four core periods equal 2.5 rx periods
  exactly, so the testbench counts 8.
* The testbench runs the grade at 624.97 ps. At exactly 625.0 ps eight core
  edges fall on every five edges of the bench's 1.0 ns tx clock, and the order
  of core and tx edges never changes. A period 48 ppm shorter walks the phase
  through every order and is slightly stricter.
* Power rises with the clock, so the static drop is measured again on the
  grade's own layout.

Throughput
==========

Each module carries one line each way every three link clocks, a header and two
data flits. A line is 64 bytes, so a module moves 64 B / 3 ns = 21.33 GB/s per
direction and the pair 42.67 GB/s. The goal of 42.65 GB/s leaves 0.04%, so in
the steady state a module may lose at most one link clock in 2,500, and nearly
every TX header of the workload must carry a write. Both links stay busy only
if both modules have work, which the workload run ensures by alternating the
line-address parity. With random addresses the backlog of each
module is a random walk that sometimes drains, and the random-address run
records its own figure.

The rest of the path has room. The intake takes one read and one write per core
cycle, 1.475 lines per ns on each port, against 0.67 lines per ns for the pair.
A write header also carries two reads, so read requests keep up with the rx
links. The return bus moves 32 bytes per core cycle, 47.2 GB/s, so it is busy
90.4% of the cycles at the full rate (83.3% in the 1.6 GHz grade). A credit
sampled at the kth core edge after the edge that launched its beat is counted
at the next edge, and a line that needs it can leave at the edge after that,
so the 8 credits carry 8 beats every k + 3 cycles. The 8 return credits keep
the full rate as long as each credit is sampled by the fifth core edge after
the edge that launched its beat (8 / 8 = 1.0 beats per cycle), or the sixth in
the 1.6 GHz grade (8 / 9 = 0.889).

By Little's law the entries needed are the rate times the time each entry is
held. At one line per 3 ns per module, 60 miss entries allow a miss to live
180 ns from its allocation in S2 until its entry is allocated again. The
adapter's own part of that life is about 25 ns:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of a miss's life
     - Time
   * - S2 to the queue, hand-over and FIFO write (3 core cycles)
     - 2.0 ns
   * - FIFO crossing into tx (3 tx edges), header built and driven to the pins
       (2 tx edges)
     - 5.0 ns
   * - Fill header and two data flits at the pins, to the first beat (9 core
       edges)
     - 6.1 ns
   * - Second beat and free, then ready, acceptance and S0 to S2 for the next
       read (5 core cycles)
     - 3.4 ns
   * - Waits at the full rate for the entries that ready keeps free, for FIFO
       room and a header turn behind the module's writes, and for the return
       bus
     - 8.5 ns

The far end must therefore answer a read within 155 ns (180 - 25) at the full
rate, from the read's header at the adapter's TX pins to the fill header at its
RX pins, the flight both ways included. At the full rate every entry is in use,
so fills also wait behind each other on the return link, and the budget leaves
that wait out. At ENTRIES = E this becomes E x 3 ns less 25 ns. In the same way
the 16 write credits of a module cover a credit loop of 48 ns at one write per
3 ns. The adapter's part of that loop is about 16 ns, so the far end must
return a write's credit within 32 ns (48 - 16) of the flit that follows the
write's data, counted at the adapter's pins.

Sizing
======

ENTRIES is the entry count per buffer per module, planned at 64 and accepted
from 32 to 64. The plan's estimate was 35,000 cells for the hazard table (8,200
address registers behind 256 clock gates and 512 comparators of 30 bits) and
about 32,000 for the rest, 67,000 in all against the requirements' 85,000. You
count cells at the first synthesis and set ENTRIES within its range to the
value whose count is nearest to 85,000. If the count at 64 is under 85,000,
ENTRIES stays at 64 and this section states the measured count as the planned
size. If the count at 32 is over 110,000, which is what sign-off fits on this
machine in one level, ENTRIES goes below 32.

The first synthesis gave 89,687 cells at ENTRIES = 64 and 85,077 at 60, about
1,160 cells per entry, so ENTRIES is 60 and the planned size is 85,000 cells
(run record Sizing run). The block therefore uses indexes 0 to 59 of each
64-deep macro, 60 of the 64 toggles of each module, and a hazard table of 240
entries.

Protocol models
===============

Two Murphi models check the ordering protocol at the smallest sizes at which
requests collide. You run them with ``make model``, which needs the Debian
package rumur and compiles each verifier with ``-O2 -mcx16``. Each model runs
on two threads and must finish within five minutes, and a model that reports
an error or runs out of time fails.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Model
     - States
     - Size
   * - ``model/link.m``
     - 15,485,917
     - 2 lines, 2 miss indexes, 1 write-combine line, 1-bit data, a two-entry
       FIFO, one write credit, runs of three flits, at most 3 requests and 2
       resets per run
   * - ``model/pipeline.m``
     - 607,388
     - 2 lines, 2 miss indexes, 2 write-combine lines, a two-entry FIFO, no
       bound on requests or link-downs

The link model holds the messages of one module between the adapter and the far
end. The adapter side has the send queues and their waits, the FIFO, write
credits, miss index reuse, the packer with INIT runs, the unpacker with
INIT_ACK runs and framing, the return buffer rows, the fill-done toggles and
the link-down flush with its error returns. It leaves out the unpacker's
awaited flags and writes every fill, so it takes the flags' crossing as done
before the read's header can leave the packer (see Hand-over and returns). The
far end applies entries in send
order, commits a write only when a header other than INIT follows its data,
holds a read that follows a write in one header until the write commits,
cancels reads and fills on INIT, answers with an INIT_ACK run and returns write
credits. Each direction is a lossless in-order channel of two flits. A data
value of 1 is sent as a flit equal to INIT (tx) or INIT_ACK (rx), so framing is
tested against data that looks like a run. The tx, rx and core resets can be
asserted at any step, and a message that a state does not expect is an error.

The pipeline model steps S0 to S3 one core cycle at a time, with one read and
one write per cycle on one module. It has the hazard table with the state of
every entry, the send queues and their waits, the FIFO, the return engine with
the defer rule, and every writer of the entry state (S2, the close, the free,
the release and the flush). S1 compares against the table at the start of its
cycle and against S2, and S2 masks its hits with the state at the start of its
own cycle. The tx side, the far end and the release FIFO act in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Property
     - Link model
     - Pipeline model
   * - Ownership
     - A fill reaches only the read that owns its index, no index has two fills
       outstanding, and no toggle flips twice before the core has seen it.
     - A masked hit names an entry of the request's line. A line has at most
       one open write-combine line and one youngest miss.
   * - Data
     - A returned line holds every earlier write and no later one, both halves
       come from one fill, and no write is torn. An acknowledged write is lost
       only when a flush counts it or by a core reset, and after traffic drains
       the far end holds every other acknowledged write.
     - Every merge reaches the macros no later than its line's FIFO write.
   * - Order
     - The far end applies entries in send order, and a read after a write in
       one header after that write.
     - No entry is handed over ahead of an older entry of its line, reads among
       themselves excepted. Misses to one line return in acceptance order.
   * - Deadlock
     - No reachable state is stuck.
     - Every wait points to an older, unsent entry, and the oldest unsent entry
       never waits. With the L2 stopped and the far end answering at once,
       every request returns within 40 cycles.

The models found these faults, and each fix is part of the protocol above.

.. list-table::
   :header-rows: 1
   :widths: 6 36 30 28

   * - Id
     - Failing case
     - Fix
     - Testbench case
   * - M1
     - A tx reset makes the far end see INIT before link control resets the
       unpacker. The far end cancels a fill it has started, and the unpacker
       takes the INIT_ACK run as the fill's data and returns a line that was
       never sent, without ret_error.
     - The far end completes a fill whose header it has sent before it starts
       INIT_ACK (far-end rule 1).
     - A tx reset so that the INIT run completes in each flit of a fill, with
       data equal to INIT_ACK.
   * - M2
     - The packer released a line after its second data flit. A link reset
       before the next header made the far end drop the write, while the core
       had already freed the line, so the flush did not count it.
     - The packer releases a line once it has sent the header that follows the
       line's data. The discard count becomes an upper bound.
     - A link reset in the link clock after a write's second data flit.
   * - M3
     - An INIT_ACK run can still be on the wire after the unpacker has framed.
       An rx reset just then let the unpacker frame again on that old run and
       take credits and fills sent before the reset, so the core held more
       credits than the far end had, or a stale fill reached a reused index.
     - The unpackers stay in link reset until the far end has acted on the new
       INIT run (64 core cycles in HOLD, far-end rule 7).
     - A core reset and each rx reset in each link clock just after link-up,
       while the far end still sends INIT_ACK and owes credits.
   * - M4
     - S2 set a write's wait on a read in the cycle of that read's hand-over,
       which cleared only the waits already stored, so the write waited for
       ever.
     - A hand-over clears every wait on the handed entry, including the one
       that S2 writes at the same edge.
     - A write and a read to a line in the cycle in which the first read of
       the line is handed over.
   * - M5
     - A wait ended by testing its target's state saw a freed and reallocated
       target, and two entries waited for each other.
     - A wait is a flag cleared by the target's hand-over, never by its state.
     - A write to a line once its first line is released while a second read
       to it still waits.

The models confirmed both cases of the review's R4. A merge decided without the
close of the previous cycle lands after its line's FIFO write, and a
predecessor taken from unmasked hits is a freed miss.

Their writer had to decide the points below, which the RTL follows unless a
difference is stated.

* INIT_ACK seen is asserted at the third INIT_ACK of a run, because the far end
  sends INIT_ACK while INIT arrives and the packer sends INIT until it sees
  INIT_ACK, so a later choice never brings the link up.
* The flush empties both send queues and the FIFO, and error-returned indexes
  stay out of use until the link is up. The adapter restores its write credits
  with the reader link reset, and the far end restores its own on the INIT run.
* The read of a cycle closes the line of the write of the same cycle and waits
  for it.
* The youngest outstanding miss of a line is the one without a successor (the
  tail flag in the RTL).
* The model closes a head line only when the FIFO has room in the next cycle.
  The RTL closes it into a one-entry hand-over register whose FIFO write may
  come later, which keeps the merge before the FIFO write.
* The model retries deferred fills from the cycle after a completed return. The
  RTL blocks a successor until two cycles after its predecessor's pick instead,
  so that form of the defer rule is covered by the testbench, not the model.

The link model takes the hazard pipeline as one step and leaves out module 1,
whose resets reach this module as link control's link reset. It leaves out the
defer rule, return credits, the ring and the snapshot, and takes synchronizer
delays as free interleavings, assuming that the tx copy of INIT_ACK seen has
settled before the tx link reset ends and that the core has seen every toggle
before the link comes up. It checks that no state is stuck, but not that every
run of INIT and INIT_ACK ends. The pipeline model leaves out the link, the far
end, return credits and the metadata port, checks data order by hand-over
order, and flushes only after S0 to S3 and the return engine have drained. Its
progress check stops the L2, so a starvation under steady traffic (the review's
R5) is left to the testbench.

Verification plan
=================

The testbench is written from the Ameland-D2D interface specification by
someone other than the RTL's author. Its top is ``ameland_d2d_tb``. It drives
the L2 ports, models the far end of both links with the far-end rules of the
interface specification, compares every return and every far-end write against
a reference model, and runs on the RTL and on the netlists. Every run takes
``+test=NAME +seed=N`` and ends with ``BENCH PASS`` or ``BENCH FAIL`` and the
reason.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Run
     - Seed
     - What it does
   * - workload
     - 1
     - Reads and writes saturate both ports with alternating line-address
       parity. Prints ``FIGURE tx_gbyte_per_s`` and ``FIGURE rx_gbyte_per_s``
       over a 2 us steady-state window (goal 42.65) and gives the activity for
       power.
   * - random
     - 2
     - Random addresses, tags, masks and halves at the full rate, with figures
       for the record, then a pool of 12 lines at random rates with random
       fill order and random return credits.
   * - latency
     - 3
     - 80 quiet fills at random rx phases. Prints
       ``FIGURE fill_latency_cycles``, the largest count (goal 9), and checks
       the critical half first. Then one lone fill for every miss index of
       both modules, with its toggle more than half a core cycle ahead of a
       core edge, whose first beat must leave at exactly the fourth core edge
       after the toggle.
   * - order
     - 4
     - A same-line read and write at the same edge and up to 3 cycles apart,
       after nothing, an open line, an unsent miss or both. A second write 1 to
       30 cycles after the first, around its hand-over. A same-line read up to
       8 cycles around a miss's return. Same-line misses filled newest first
       and at random. No write credit. A hot line written in every cycle and in
       80% of cycles while other reads must progress. A write behind three
       reads of its line, all held behind an unsent write of the line while
       the far end keeps its credits, at every miss and write-combine index of
       both modules, with the lines and their complements.
   * - resets
     - 5
     - Each reset alone twice in mid-traffic and four combinations, with a read
       and a write waiting for the first ready cycle (a write at the fifth ring
       edge for the ring). Eight link resets in mid-traffic, then the capacity
       of module 0 against its value before, then the full rate.
   * - reset_flits
     - 6
     - Lines equal to the INIT and INIT_ACK codes. tx and rx resets in each
       flit of such a write. Every reset in each rx cycle of a fill from 16 ns
       before its header to 4 ns after, each followed by 8 misses held at the
       far end. 24 link and core resets under saturated traffic.
   * - reset_lengths
     - 7
     - Random inputs on every port before and during the first reset. Every
       reset at its minimum length, alone and in combinations in mid-traffic,
       and in each core cycle after a write's acceptance and each rx cycle
       around a fill.
   * - credits
     - 8
     - Return credits held, trickled and random. A core reset with credits
       held, after which exactly 8 beats arrive. A far end that frees writes
       40 to 160 ns late while reads keep returning, and a link reset while 16
       writes are held.
   * - ring
     - 9
     - Defaults and cleared STATUS after a ring reset, reserved bits, the
       counters after link resets and an injected fill, link_enable = 0 for
       1 us, ring updates and ring resets in each ring cycle around link-up,
       and shifts and updates during a ring reset. Four bring-ups with far
       ends that answer INIT 120 to 135 ns late and send stale fill headers
       with write credits until then, after which STATUS must count no fill
       event.
   * - repeat_fill
     - 10
     - The L2 holds its return credits while two or three lines of one
       module wait in the return buffer, and the far end sends one waiting
       line's fill again with other data, 1 to 45 ns after its own, for each
       waiting line and both modules. Every waiting line must return its own
       data without ret_error, and STATUS must count one fill event for each
       repeat. Prints each case and fails with the count of cases whose data
       changed.

Every run also checks these rules throughout:

* Each read's tag returns exactly once, as two beats on consecutive cycles with
  the critical half first and ret_last on the second. Its data is the line with
  exactly the writes accepted before it, and it comes only after the far end
  sent that read's fill completely, no earlier than the fourth core edge after
  the fill's toggle. ret_error comes only for a read that was outstanding at a
  link-down, with data 0. Same-line reads return in acceptance order.
* Each write response comes at edge k+4 with its tag, in order.
* No ready is given from the third core edge of core_rst_n, or 8 ns into a link
  reset, until the link is up, and never before both far ends have sent three
  INIT_ACK flits. The L2 samples returns and responses at the first three core
  edges after core_rst_n falls, where a return can end after its first beat,
  and none from the fourth.
* The L2's return buffer never holds more than 8 beats, and a line starts only
  with 2 free.
* After every link-down the applied writes of each line at the far end are a
  prefix of its writes, and at the end every acknowledged write that was not
  lost to a link-down has reached the far end.
* The far end fails the run on any flit that it does not expect, such as a bad
  header type, an idle header with bits set, a lone INIT in a header position,
  slots with gaps or unused slots not zero, a line of the other module, more
  than one write or two reads in a header, a mask without a write, a write
  beyond 16 credits, a miss index sent again before its fill, or INIT ending
  before three INIT_ACK flits.
* A watchdog ends each run, and a read outstanding for more than 2.5 us (6 us
  in the credits run) fails it.

The project's own scripts measure what the sign-off command does not:
utilization over the L and per region, the SLVT share (28% at most), skew and
insertion delay of every tree, the rx-to-core insertion difference and route
per module, the lane table at both corners, the scan shift through every chain
and the four-state reset simulation.
