=====================================
Ameland-D2D interface specification
=====================================

``ameland_d2d`` faces the L2 on the west edge and the PHY at the notch. The L2
side runs on core_clk. It takes read misses and writes on valid and ready
ports, acknowledges each write on a response port, and returns each read's line
as two 256-bit beats on a credit bus. The link side has two modules, each with
16 RX and 16 TX lanes of 16 bits, single data rate, on its own forwarded
clocks. A configuration ring on its own clock sets the link and reads its
counters. This specification gives everything that you can see at these ports,
so that you can check the block from them alone.

Ports
=====

Every output is driven from a register, except the forwarded clocks and
scan_out. Lane l of module m is bits 16l+15 to 16l of rxm_data and txm_data.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 1.475 GHz
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - resets the whole adapter but the ring, active low
   * - rd_valid
     - in
     - 1
     - core_clk
     - a read miss is offered
   * - rd_ready
     - out
     - 1
     - core_clk
     - the adapter accepts a read in this cycle
   * - rd_addr
     - in
     - 30
     - core_clk
     - line address of the read
   * - rd_half
     - in
     - 1
     - core_clk
     - critical 32-byte half, returned first
   * - rd_tag
     - in
     - 8
     - core_clk
     - tag, returned with the line
   * - wr_valid
     - in
     - 1
     - core_clk
     - a write is offered
   * - wr_ready
     - out
     - 1
     - core_clk
     - the adapter accepts a write in this cycle
   * - wr_addr
     - in
     - 30
     - core_clk
     - line address of the write
   * - wr_tag
     - in
     - 8
     - core_clk
     - tag, returned in the write response
   * - wr_data
     - in
     - 512
     - core_clk
     - line data, byte k in bits 8k+7 to 8k
   * - wr_mask
     - in
     - 64
     - core_clk
     - byte mask, byte k is written when bit k is 1
   * - wr_resp_valid
     - out
     - 1
     - core_clk
     - one-cycle pulse for each accepted write
   * - wr_resp_tag
     - out
     - 8
     - core_clk
     - tag of the acknowledged write
   * - ret_valid
     - out
     - 1
     - core_clk
     - a return beat is driven
   * - ret_data
     - out
     - 256
     - core_clk
     - one 32-byte half of the line, 0 with ret_error
   * - ret_tag
     - out
     - 8
     - core_clk
     - tag of the read
   * - ret_half
     - out
     - 1
     - core_clk
     - half carried by this beat
   * - ret_last
     - out
     - 1
     - core_clk
     - second beat of the line
   * - ret_error
     - out
     - 1
     - core_clk
     - the line is returned without data after a link-down
   * - ret_credit
     - in
     - 1
     - core_clk
     - the L2 returns one credit
   * - tx_clk
     - in
     - 1
     -
     - link TX clock, 1.0 GHz from the PHY
   * - tx_rst_n
     - in
     - 1
     - asynchronous
     - link TX reset, active low
   * - tx0_fwd_clk, tx1_fwd_clk
     - out
     - 1
     -
     - forwarded clock of each module, tx_clk inverted
   * - tx0_data, tx1_data
     - out
     - 256
     - txm_fwd_clk
     - TX lanes of each module, one flit per clock
   * - rx0_clk, rx1_clk
     - in
     - 1
     -
     - RX forwarded clock of each module, 1.0 GHz
   * - rx0_rst_n, rx1_rst_n
     - in
     - 1
     - asynchronous
     - RX reset of each module, active low
   * - rx0_data, rx1_data
     - in
     - 256
     - rxm_clk
     - RX lanes of each module, one flit per clock
   * - ring_clk
     - in
     - 1
     -
     - configuration ring clock, 100 MHz
   * - ring_rst_n
     - in
     - 1
     - asynchronous
     - ring reset, active low
   * - ring_in
     - in
     - 1
     - ring_clk
     - serial data from the previous block of the ring
   * - ring_shift
     - in
     - 1
     - ring_clk
     - shift the ring by one bit
   * - ring_update
     - in
     - 1
     - ring_clk
     - load the configuration from the shift register
   * - ring_out
     - out
     - 1
     - ring_clk
     - serial data to the next block of the ring
   * - scan_clk
     - in
     - 1
     -
     - shift clock, 200 MHz
   * - scan_mode
     - in
     - 1
     - static
     - puts every domain on scan_clk and bypasses the reset synchronizers
   * - scan_en
     - in
     - 1
     - scan_clk
     - shift enable
   * - scan_in
     - in
     - 16
     - scan_clk
     - chain inputs
   * - scan_out
     - out
     - 16
     - scan_clk
     - chain outputs, stitched in the layout

rd_half is not in the requirements' port list. It is added because a 30-bit
line address cannot name the critical half, and the return must send it first.

Requests
========

A request is accepted at a rising core_clk edge at which its valid and ready
are both 1. The read and write ports are independent, so one read and one write
can be accepted at the same edge. A read and a write accepted at the same edge
are ordered write first. While valid is 1 and ready is 0, you may change or
withdraw the request.

rd_ready and wr_ready never depend on rd_valid or wr_valid in the same cycle.
Each is 1 only while neither the core nor the link is in reset, the link is up
(see Link initialization), and both modules have free entries of the port's
kind for the accepted requests that have not reached S2 plus one more, because
the module of the next request is not known. Ready can therefore fall under
load without a reset, and a testbench must not expect it in any given cycle.

The block is built with ENTRIES = 60, so each module holds up to 60 misses and
60 write-combine lines, with indexes 0 to 59. The module of a request is the
parity (XOR) of its 30 line-address bits, so all requests to one line use one
module. A write with an all-zero mask is legal. It
writes nothing but is acknowledged and ordered like any write. A read is never
merged with another read, so every accepted read causes exactly one read at the
far end and one return.

Write response
==============

For a write accepted at edge k, wr_resp_valid is 1 with wr_resp_tag between
edges k+3 and k+4, so the L2 samples it at edge k+4. Responses come in
acceptance order, at most one per cycle, and have no ready. A write is
acknowledged even when the link goes down before it reaches the far end (see
Link down).

Returns
=======

Every accepted read returns its line as two beats on consecutive cycles with
ret_valid = 1 and the read's tag in ret_tag. The first beat carries the half
named by rd_half and the second the other half, and ret_half names the half of
each beat. Half 0 is bytes 0 to 31 (line bits 255 to 0) and half 1 is bytes 32
to 63. ret_last is 1 on the second beat only. The beats of two lines never
interleave, and one line can follow another in the next cycle.

A credit is one beat. After core_rst_n the adapter holds 8 credits. Each beat
uses one, each cycle with ret_credit = 1 returns one, and a line starts only
when the adapter holds at least two. The count never exceeds 8. A credit
returned beyond that is an L2 protocol error and is lost. The L2's return
buffer and credit logic must be reset with core_rst_n, so that both ends start
from 8.

Fills of different lines return in any order. Two reads of one line return in
acceptance order, error returns included. A read returns its line with exactly
the writes to that line that were accepted before it.

After a link-down, a read that has not been returned comes back as two beats
with ret_error = 1 and ret_data = 0, in the same order of halves and with the
same use of credits as a fill.

Configuration ring
==================

The ring is a 64-bit shift register SR on ring_clk. ring_out is SR[0]. At each
rising ring_clk edge the ring does one of three things:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - ring_shift
     - ring_update
     - Action
   * - 1
     - any
     - shift, SR takes {ring_in, SR[63:1]}
   * - 0
     - 1
     - update, CFG takes SR[15:0]
   * - 0
     - 0
     - capture, SR takes {STATUS[47:0], CFG[15:0]}

To read, you hold ring_shift and ring_update at 0 for at least one edge and
then shift 64 times. Before the first shift ring_out shows CFG[0], and the bits
follow in the order CFG[0] to CFG[15], then STATUS[0] to STATUS[47]. To write,
you shift 64 bits in, the bit for SR[0] first, and assert ring_update at the
very next edge. An edge with both controls at 0 between the last shift and the
update captures over SR and loses the write. One pass of 64 shifts reads the
old values while it writes the new ones. In a chain of blocks the ring of each
block adds 64 bits, and the block nearest the host's input is read last.

.. list-table:: CFG
   :header-rows: 1
   :widths: 12 22 10 10 46

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - 0
     - link_enable
     - 1
     - read, write
     - 0 holds the link down as if a link reset were asserted, 1 lets it come
       up
   * - 4:1
     - init_run_length
     - 4
     - read, write
     - the packer sends at least this many INIT flits plus one after its link
       reset ends, values below 3 act as 3
   * - 15:5
     - reserved
     - 0
     - read
     - read as 0, writes ignored

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 22 10 10 46

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - 15:0
     - wcb_discarded
     - 0
     - read
     - write-combine lines discarded by link-down flushes (a core reset is not
       counted), an upper bound on the lines that link-downs lose, saturating
   * - 31:16
     - fill_dropped
     - 0
     - read
     - fill events for an index that awaited no fill, saturating
   * - 39:32
     - link_downs
     - 0
     - read
     - times the link left the up state, saturating
   * - 41:40
     - module_up
     - 0
     - read
     - bit m is 1 while module m is up, live
   * - 47:42
     - reserved
     - 0
     - read
     - read as 0

STATUS is cleared only by ring_rst_n. The counters are kept in the ring domain
and collect events from the core by a four-phase handshake, so a count appears
in STATUS within 200 ns of its event. A core reset can lose the counts of
events less than 200 ns before it. Link control copies CFG continuously by a
four-phase handshake with the ring, which takes up to seven ring cycles. An
update can just miss one copy, so a new link_enable takes effect within 150 ns
of the update edge. init_run_length is latched from that copy before each bring-up and holds
while the link runs, so a change takes effect at the next bring-up. The ring
accepts no shift or update while it is in reset, and ring_out is 0 then.

Flits
=====

Each module sends and receives one 256-bit flit per link clock. Framing is by
position. A header comes first, and a header that carries a write (TX) or a
fill (RX) is followed by exactly two data flits, half 0 (line bits 255 to 0)
and then half 1 (line bits 511 to 256). Any other header is followed by the
next header. Two codes fill the whole flit:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Code
     - Value
     - Use
   * - INIT
     - {16{16'h5A5A}}
     - sent by the adapter during and after a link reset
   * - INIT_ACK
     - {16{16'hA5A5}}
     - sent by the far end in answer to INIT

Both codes are sent as runs of at least three flits. Normal traffic never sends
three identical flits in a row that match a code, because a header's type
differs from both codes and at most two data flits follow a header.

The adapter sends request headers (type 1) and idle headers (all 256 bits 0,
sent whenever there is nothing to send). A request header holds three slots,
slot 0 the oldest, with at most one write and at most two reads.

.. list-table:: Request header, adapter to far end
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 255:252
     - type, 4'h1
   * - 251, 213, 175
     - valid of slot 0, 1, 2
   * - 250, 212, 174
     - is_write of slot 0, 1, 2
   * - 249:244, 211:206, 173:168
     - index of slot 0, 1, 2 (write-combine index for a write, miss index for
       a read)
   * - 243:214, 205:176, 167:138
     - line address of slot 0, 1, 2
   * - 137:74
     - byte mask of the header's write, 0 without a write
   * - 73:0
     - 0

Valid slots are filled from slot 0 without gaps, and an unused slot is all
zero. The far end sends fill headers (type 2) and idle headers (type 0). Both
carry a write credit in bit 245.

.. list-table:: Fill header and idle header, far end to adapter
   :header-rows: 1
   :widths: 16 42 42

   * - Bits
     - Fill header
     - Idle header
   * - 255:252
     - type, 4'h2
     - type, 4'h0
   * - 251:246
     - miss index
     - 0
   * - 245
     - 1 returns one write credit
     - 1 returns one write credit
   * - 244:0
     - 0
     - 0

A fill header is followed by the line's two data flits. The adapter ignores a
header of any other type, and bit 245 with it, and takes the next flit as a
header.

Link initialization
===================

The TX lane registers reset to INIT, so a link reset sends INIT at once. While
a module's link reset is asserted, and afterwards until the module has seen
INIT_ACK, its packer sends INIT continuously, and at least one more than
init_run_length (or 3, if that is larger) after the link reset ends. The
unpacker drops every flit until it has seen a run of at least three INIT_ACK
flits. The module is up from the third INIT_ACK of that run, and its packer
then stops sending INIT and starts with a header. The first flit after
the run that is not INIT_ACK is a header, and from then on framing is by
position. A later run of three INIT_ACK frames the link again in the same way.
The link is up, and the intake accepts requests, once both modules are up and
every error return of the last link-down has been sent.

Far end
=======

The chiplet side of each module must follow these rules. The testbench's
far-end model implements them.

#. On a run of at least three INIT flits, it drops a partly received line and
   completes a fill whose header it has already sent, so INIT_ACK never takes
   the place of a fill's data flit. It then cancels every read that it
   received earlier and every other fill that it has not sent, and sets the
   adapter's write credits back to 16. Only then does it send INIT_ACK, at
   least three flits and for as long as INIT arrives, and then headers. It
   never sends INIT.
#. It applies each module's entries in the order the packer sends them, slot
   order within a header and header order. It applies a write only when the
   flit after its second data flit is a header other than INIT, writing byte k
   of the line where bit k of the header's byte mask is 1.
#. It returns each read's line as it was when it applied the read, with every
   write applied before it.
#. It returns each read it has not cancelled exactly once, as a fill header
   with the read's index and two data flits, in any order among reads and
   never interleaved.
#. It holds at most 16 writes per module that it has not applied, and it
   returns one write credit, in bit 245 of any header it sends, for each write
   it has applied and freed.
#. It sends a header in every flit position that is not a fill's data flit,
   and an idle header when it has nothing else to send.
#. From the third INIT of a run at the adapter's TX pins to the first INIT_ACK
   that it causes at the adapter's RX pins, at most 32 link clocks pass, the
   flight both ways included. Once it has received that third INIT, it sends
   nothing until its INIT_ACK but the data flits of a fill it had started, so
   no fill header and no credit.

To keep both links at the full rate, the far end must return each fill within
155 ns of the read's header, not counting its wait behind other fills on the
return link, and each write credit within 32 ns of the flit that follows the
write's data, both counted at the adapter's pins, the flight both ways
included. The Ameland-D2D specification, section Throughput, derives both.

Resets
======

Every reset is active low and asserted asynchronously at its pin. Inside, each
domain sees it through a synchronizer as a synchronous reset. The domain's
registers take their reset values at the third clock edge after the pin falls
and run again from the fifth edge after the pin rises. Every clock that a reset
reaches must run while it is asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Reset
     - Minimum
     - Alone, it
   * - core_rst_n
     - 24 ns
     - resets the whole adapter but the ring, because it is carried into tx,
       rx0 and rx1. The L2 still samples returns and write responses at the
       first three core edges after the pin falls, where a return can end after
       its first beat, and none from the fourth. The requests not answered by
       then are dropped. The return credits go back to 8. The link then comes
       up as after a link reset.
   * - tx_rst_n
     - 24 ns
     - takes the link of both modules down (see Link down)
   * - rx0_rst_n, rx1_rst_n
     - 24 ns
     - takes the link of both modules down
   * - ring_rst_n
     - 80 ns
     - sets CFG to its reset values and clears STATUS. The link keeps its
       init_run_length until the next bring-up. If link_enable was 0, the link
       comes up again after the next snapshot.

No port accepts a transfer while the logic behind it is in reset or the link is
down. rd_ready and wr_ready are 0 from the time the core or the link is in
reset until the link is up again (see Link initialization). The ring ignores
ring_shift and ring_update and holds ring_out at 0 until the fifth ring_clk
edge after ring_rst_n rises, and accepts a shift or update at that edge. Events
that the ring has not yet taken when ring_rst_n is asserted, and those during
the reset, are counted after it ends, at least 255 of each count (15
link-downs). More may be lost.

Link down
=========

Any of tx_rst_n, rx0_rst_n and rx1_rst_n, or link_enable = 0, takes the link
down for both modules. The adapter then works through these steps:

#. rd_ready and wr_ready fall within 8 ns of the link reset pin falling, or
   within 150 ns of the ring update that writes link_enable = 0, and
   link_downs counts the event (a core reset is not counted). The requests
   already in S0 to S3 complete into the tables, and their writes are
   acknowledged on time.
#. Link control asserts the link resets into the tx and rx logic of both
   modules and into both ends of every FIFO, and the TX lanes send INIT.
#. Every write-combine line that the packer has not released is discarded and
   counted in STATUS wcb_discarded. The packer releases a line once it has sent
   the header that follows the line's data. The writes in a discarded line have
   been acknowledged, so they are lost, unless the far end applied the line
   before its release reached the core. wcb_discarded is therefore an upper
   bound on the lines lost.
#. Every read that has not been returned returns with ret_error, as credits
   allow. A read whose fill had been completely received before the flush,
   including a fill that the far end completed after INIT arrived, may return
   with its data instead. Either way each tag returns exactly once.
#. Once no link reset pin is asserted and link_enable is 1, link control
   latches init_run_length, releases the link resets and both modules run link
   initialization. A pin reset or link_enable = 0 during the release starts
   again from step 2.
#. The link is up again once both modules are up and every return of step 4
   has been sent. The L2 must therefore keep returning credits while the link
   is down.

At the far end, the applied writes to each line form a prefix, in acceptance
order, of the writes accepted to that line. Each of them was applied whole.
Across lines there is no such order, since a write can merge into an older open
line. A read accepted after the link is up again returns the line with exactly
the writes in that line's prefix and the writes accepted after the link came
up.

Collisions
==========

Where two requests meet on one line or one resource, the outcome is as follows.
The far end sees the result only through what it applies, so where the table
says the order is free, a testbench checks the final line contents and the
returns, not the flits.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A read and a write to one line accepted at the same edge
     - The write is ordered first, and the read returns the line with it.
   * - A write to a line with an open write-combine line
     - It merges into that line if the line is still open, otherwise it takes
       a new line. Which of the two happens is free. The far end applies the
       writes with the same result either way.
   * - A read to a line with an open write-combine line
     - The read closes the line, so a later write to the line takes a new one.
       The read is sent after the closed line and returns it.
   * - A read to a line with an unsent write-combine line
     - The read waits for the youngest such line and is sent after it. Reads
       to other lines are not held.
   * - A write that takes a new line while a miss to its line is unsent
     - The write waits for the youngest such miss and is sent after it, so the
       miss returns the line without the write.
   * - Two or more reads to one line
     - Each is sent and returned separately, in acceptance order.
   * - Reads to different lines
     - They are sent and returned in any order.
   * - A read and a write to one module in one cycle, different lines
     - Both are accepted. Their order at the far end is free.
   * - Return credits below two
     - No line starts. Received fills wait in the return buffer, and nothing is
       lost.
   * - No write credit in a module
     - Its writes wait, and so do the reads that wait for them. Other reads of
       the module are sent.
   * - No free entry of a kind in one module
     - rd_ready (miss entries) or wr_ready (write-combine lines) stays 0 until
       entries are freed, also for requests to the other module.
   * - A write to a line whose data the packer is reading out
     - The line being read out was closed before, so the write takes a new line
       and is sent after it. The line read out holds exactly the writes merged
       before its close.
   * - A fill for an index that awaits no fill
     - It is dropped and counted in STATUS fill_dropped, and nothing is
       returned. Its data is not written, so a line that waits in the return
       buffer keeps its data.
   * - A fill repeated after its index was returned and handed over to a new
       read (far-end rule 4 forbids it)
     - It is taken as the new read's fill, which then returns the repeat's
       data or the row's earlier contents, and the new read's own fill is
       dropped and counted.
   * - A link-down with requests in S0 to S2
     - They complete into the tables. Their writes are acknowledged and then
       discarded with the other unsent lines, and their reads return with
       ret_error.
