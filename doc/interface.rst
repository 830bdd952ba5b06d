Chemainus-RPE interface specification
=====================================

Chemainus-RPE is the receive side of the memory buffer's x16 host port. Every
clk_lnk cycle it can take one 256-bit beat from the link PHY. It finds the packets
in the beat, checks their CRC-32 and sequence numbers, answers the link's transmit
engine with a cumulative ack or a nak, queues accepted packets by virtual channel
and hands them to the DRAM controller (channels 0 to 2) and to the management
fabric (channel 3). Control registers and error counters are reached over a
daisy-chained register ring.

This document is what the testbench and the reference model are written from.
Everything seen at the ports and in the registers is defined here.

Ports
-----

All ports are sampled or driven at the rising edge of the clock given.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_lnk``
     - in
     - root
     - link clock, 1.0 GHz, or 1.11 GHz (0.9 ns) at the 900 ps grade
   * - ``lnk_sync``
     - in
     - clk_lnk
     - restarts both clock dividers
   * - ``rst_lnk_n``
     - in
     - async
     - reset of the link side, active low
   * - ``phy_data[255:0]``
     - in
     - clk_lnk
     - beat: 32 bytes, four 8-byte segments
   * - ``phy_ctl[31:0]``
     - in
     - clk_lnk
     - control flag per byte (``phy_ctl[i]`` marks byte ``phy_data[8i+7:8i]``)
   * - ``phy_valid``
     - in
     - clk_lnk
     - the beat holds data; a beat with ``phy_valid`` low is skipped
   * - ``tx_ack_valid``
     - out
     - clk_lnk
     - an ack or nak is presented this cycle
   * - ``tx_ack_nak``
     - out
     - clk_lnk
     - 1 for a nak, 0 for an ack
   * - ``tx_ack_seq[11:0]``
     - out
     - clk_lnk
     - ack: highest sequence number accepted; nak: expected sequence number
   * - ``tx_tok_hdr[3:0]``
     - out
     - clk_lnk
     - one-cycle pulse per returned header token, per channel
   * - ``tx_tok_dat[2:0]``
     - out
     - clk_lnk
     - one-cycle pulse per returned data token, per memory channel
   * - ``dram_clk``
     - out
     - clk_mem
     - forwarded clk_mem, 500 MHz, or 556 MHz (1.8 ns) at the 900 ps grade
   * - ``rst_mem_n``
     - in
     - async
     - reset of the clk_mem side, active low
   * - ``dram_valid[2:0]``
     - out
     - clk_mem
     - a packet of channel c is offered (at most one bit set)
   * - ``dram_ready[2:0]``
     - in
     - clk_mem
     - the controller takes a packet of channel c
   * - ``dram_hdr[63:0]``
     - out
     - clk_mem
     - header word of the offered packet
   * - ``dram_data[511:0]``
     - out
     - clk_mem
     - payload line of the offered packet
   * - ``fab_clk``
     - out
     - clk_fab
     - forwarded clk_fab, 250 MHz, or 278 MHz (3.6 ns) at the 900 ps grade
   * - ``rst_fab_n``
     - in
     - async
     - reset of the clk_fab side, active low
   * - ``fab_valid``, ``fab_last``, ``fab_data[63:0]``
     - out
     - clk_fab
     - management word stream
   * - ``fab_ready``
     - in
     - clk_fab
     - the fabric takes the word
   * - ``clk_ring``
     - in
     - root
     - register ring clock, 200 MHz, asynchronous to clk_lnk
   * - ``rst_ring_n``
     - in
     - async
     - reset of the ring node, active low
   * - ``ring_in_valid``, ``ring_in_data[31:0]``
     - in
     - clk_ring
     - ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data[31:0]``
     - out
     - clk_ring
     - ring words to the next node
   * - ``test_mode``
     - in
     - static
     - 1 in scan modes: dividers bypassed, resets taken from the pins
   * - ``scan_en``
     - in
     - clk_lnk in test mode
     - scan shift enable (1 shifts, 0 captures)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - clk_lnk
     - eight scan chains; ``scan_out`` is 0 until the chains are stitched

Clocks and the sync pulse
-------------------------

clk_mem and clk_fab are made on the block by dividing clk_lnk by 2 and by 4. Every
rising edge of clk_mem and of clk_fab coincides with a rising edge of clk_lnk, and
every rising edge of clk_fab coincides with a rising edge of clk_mem. They leave the
block as ``dram_clk`` and ``fab_clk``. In test mode both are clk_lnk.

The block comes in two speed grades with the same function and the same
cycle counts: clk_lnk at 1.0 ns (1.0 GHz) or at 0.9 ns (1.11 GHz), and the
divided clocks at 2 and 4 times clk_lnk's period. clk_ring runs at up to
200 MHz at both grades.

In test mode clk_lnk and clk_ring run at up to 100 MHz and rise together at
the pins, within 10 ps of each other, since capture passes data between
them.

``lnk_sync`` restarts both dividers. If ``lnk_sync`` is sampled high at clk_lnk
edge n and low at edge n+1, then clk_mem and clk_fab both rise at clk_lnk edge
n+2, and every second (clk_mem) and fourth (clk_fab) clk_lnk edge after that. A
pulse that finds the dividers already in that phase changes nothing. A pulse that
moves the phase is allowed only while all four resets are asserted. Before the
first pulse the dividers run at an unknown phase, so the neighbours must pulse
``lnk_sync`` once during reset.

Resets
------

Each reset pin is asynchronous. It is synchronized in its own domain with two
registers and used synchronously, so a reset takes effect two to three edges of
its clock after the pin falls and ends two to three edges after the pin rises.
Each reset pin must be held low for at least four edges of its domain's clock.
While a domain is in reset, no port of that domain accepts a transfer: beats are
ignored, ``dram_valid`` and ``fab_valid`` are low and ``ring_out_valid`` is low.
A reset of the link, memory or fabric side also returns that domain's registers
(the clock column under Registers) to their reset values.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what happens
   * - ``rst_lnk_n``
     - The expected sequence number returns to 0, the nak-pending flag clears,
       staging and the packer empty, and no ack or nak is sent. Packets already in
       the queues still drain. When the reset ends, the link side reads how many
       entries each queue holds and returns one token for every free entry
       (header tokens: 64 per memory channel and 32 on channel 3 when empty; data
       tokens: 43, 43 and 42), one pulse a cycle per channel. The transmit engine
       restarts its counts from zero at the same reset.
   * - ``rst_mem_n``
     - ``dram_valid`` falls, and channels 0 to 2 are flushed: their queues empty
       and their packets in staging and in the packer are discarded. Once these
       are gone, the link side returns one token for every header entry and data
       line that it counted in use on those channels. While the reset lasts,
       packets of channels 0 to 2 are nak'd.
   * - ``rst_fab_n``
     - The same for channel 3 and the fabric port.
   * - ``rst_ring_n``
     - The ring node restarts: it ignores ``ring_in`` and holds ``ring_out_valid``
       low. Counters and control registers keep their values, and a register access
       already handed to a domain completes and never writes a partial value.

Packets
-------

A beat is four segments of 8 bytes. Segment s is ``phy_data[64s+63:64s]`` and is
later in the stream than segment s-1. Byte b of segment s is
``phy_data[64s+8b+7:64s+8b]`` with control flag ``phy_ctl[8s+b]``, and byte 0
comes first.

A packet is a whole number of segments: a header segment, 0 to 8 payload segments
and a trailer segment, 16 to 80 bytes. Packets may follow each other in any
segment, and beats with ``phy_valid`` low may fall anywhere inside or between
packets.

.. list-table:: Header segment
   :header-rows: 1

   * - byte
     - bits
     - field
   * - 0
     - 7:0
     - START symbol ``8'hFB``, control flag set
   * - 1
     - 7:0
     - ``seq[7:0]``
   * - 2
     - 3:0
     - ``seq[11:8]``
   * - 2
     - 5:4
     - ``vc``, virtual channel (0 to 2 memory, 3 management)
   * - 2
     - 7:6
     - reserved, carried
   * - 3
     - 3:0
     - ``len``, payload segments, 0 to 8 (0 or 1 on channel 3)
   * - 3
     - 7:4
     - ``cmd``, carried
   * - 4 to 7
     - 31:0
     - ``addr``, carried (byte 4 holds bits 7:0)

.. list-table:: Trailer segment
   :header-rows: 1

   * - byte
     - field
   * - 0
     - ``tag``, carried
   * - 1, 2
     - reserved, covered by the CRC, not stored
   * - 3 to 6
     - CRC-32, byte 3 holds bits 7:0
   * - 7
     - END symbol ``8'hFD``, control flag set

Only the START and END bytes have their control flags set.

CRC-32
~~~~~~

The CRC uses the polynomial ``0x04C11DB7``, unreflected: the register starts at
``0xFFFFFFFF``, bytes enter in stream order with the most significant bit first,
and the result is complemented. It covers every byte of the packet, with the
START byte, the four CRC bytes and the END byte taken as zero.

Framing errors
~~~~~~~~~~~~~~

Outside a packet, a segment whose byte 0 is not a START with its flag is idle
and is ignored. Inside a packet, the packet has a framing error and is closed when
one of these is seen:

- a byte with its control flag set other than the expected END (a START in byte 0
  also opens a new packet);
- the segment at position ``len + 1`` (the trailer position) without END in byte 7;
- ``len`` greater than 8, or greater than 1 on channel 3 (known at the header).

A packet with a framing error is discarded. Its sequence number is not trusted.
A START in byte 0 of the trailer position closes the open packet with a framing
error and opens a new one.

The block resolves at most ``SLOTS`` packets per beat (3 in this build). If more
packets have segments in one beat, the first packet that finds no slot is
reported as one framing error and the rest of that beat is ignored, so its
packets enter no counter. That packet is judged with the next beat that has
``phy_valid`` high, in its first slot, so that beat resolves at most
``SLOTS``-1 further packets. With three slots this can only happen in a beat
that already holds framing errors, so the frame error counter can then count
fewer events than there were. With two slots it happens whenever three packets
touch one beat, or two start in the beat after an overflow, which needs packets
shorter than 32 bytes; those packets are nak'd and replayed.

Queue words
~~~~~~~~~~~

Each accepted packet becomes a 64-bit header word and, with payload, a 512-bit
line.

- header word: bits 63:8 are header bytes 7 to 1 (byte 1 in bits 15:8), bits 7:0
  are the trailer's ``tag``;
- line: payload segment i in bits ``64i+63:64i``; bits beyond the last payload
  segment are zero.

Sequence numbers, ack and nak
-----------------------------

The checker keeps the expected sequence number E (reset 0) and a nak-pending flag
N (reset 0). Packets are judged in stream order. For a packet P with sequence
number S, taken modulo 4096:

.. list-table::
   :header-rows: 1

   * - case
     - action
   * - framing or CRC error
     - drop; nak(E) unless N; set N
   * - S = E, room in staging and a free entry in its queue, its domain out of reset
     - accept; E = E + 1; clear N; ack(E - 1)
   * - S = E, no room, no token or domain in reset
     - drop; nak(E) unless N; set N
   * - (E - S) mod 4096 in 1 to 2048 (a replay of an accepted packet)
     - drop; ack(E - 1)
   * - (S - E) mod 4096 in 1 to 2047 (ahead of E)
     - drop; nak(E) unless N; set N

"Room" and "free entry" are defined under Tokens below. A packet takes a header
entry in its channel's queue and, on channels 0 to 2 with ``len`` > 0, one data
line.

Acks are cumulative, so one ack port serves any number of packets a beat. After
the packets that end in one beat are judged, the block presents at most one
message: a nak with the current E if any packet of the beat caused a nak, else an
ack with E - 1 if any packet was accepted or was a replay, else nothing. A nak
acknowledges every packet before E too.

When a beat holds an error followed by an accepted packet, the beat's nak
carries E after the whole beat and the nak-pending flag ends clear, because the
accepted packet cleared it.

A link reset discards packets that were accepted and acked but are still in
staging, so the transmit engine must treat everything it sent before the reset
as possibly lost and restart from sequence 0. The neighbour must hold
``rst_lnk_n`` until no packet sent before the reset can still arrive.

The message for a packet leaves at most 10 clk_lnk cycles after the packet's
last beat at ``phy_data``: if that beat is sampled at edge n, ``tx_ack_valid``
is sampled high by the transmit engine at an edge no later than n+10.

Tokens and queues
-----------------

The transmit engine holds header tokens for channels 0 to 3 and data tokens for
channels 0 to 2. Sending a packet spends one header token of its channel and, on
a memory channel with ``len`` > 0, one data token. A token is returned on
``tx_tok_hdr[c]`` or ``tx_tok_dat[c]`` as a one-cycle pulse when the entry is
freed, so the counts stay balanced.

.. list-table:: Queue capacities
   :header-rows: 1

   * - channel
     - header entries
     - data lines
   * - 0
     - 64
     - 43
   * - 1
     - 64
     - 43
   * - 2
     - 64
     - 42
   * - 3
     - 32 two-word records
     - none

A queue entry is freed when its packet has been transferred on the DRAM or fabric
port, which also frees its line. The block counts entries in use from acceptance
to freeing. A packet sent without a token is an overrun. An overrun is accepted
if an entry has been freed whose token is still on its way, and the transmit
engine then holds one token too many; otherwise it finds no free entry and is
dropped with a nak. Staging holds 16 packets and 64 payload segments, counted
from the moment a packet is written tentatively until its header is written to
its queue, or, for a dropped packet, until the head of staging passes it, one a
cycle. How soon that happens is free, except as Throughput promises. A packet
that finds no room is dropped with a nak.

Each channel is a FIFO: packets leave in the order they were accepted. Between
channels the order is free.

DRAM controller port
--------------------

A transfer happens in a clk_mem cycle in which ``dram_valid[c]`` and
``dram_ready[c]`` are both high. At most one bit of ``dram_valid`` is high. While
it is high, ``dram_hdr`` holds the packet's header word and ``dram_data`` its line
(all zeros without payload). ``dram_hdr`` and ``dram_data`` are zero while
``dram_valid`` is zero.

The block offers channel c in a cycle only if ``dram_ready[c]`` was high in the
previous clk_mem cycle and ``MEM_CTRL`` enables it. Because the queue macros
answer one cycle after their address, the choice for cycle k is made at the start
of cycle k-1: round robin, starting after the channel being offered (or else the
last one transferred), among enabled channels that hold packets and whose ready
was high in cycle k-2. If the chosen channel's ready is low in cycle k-1, cycle k
has no offer. If ``dram_ready[c]`` is low while channel c is offered, the block
may withdraw the offer and offer another channel; the withdrawn packet is offered
again later, and nothing is lost or repeated.

The controller must follow two rules, which the testbench checks:

- ``dram_ready[c]`` never waits for ``dram_valid[c]``;
- once ``dram_ready[c]`` is high it stays high until a transfer on channel c.

With these rules no channel can block another, and a full channel transfers one
packet every clk_mem cycle.

Fabric port
-----------

Channel 3 packets leave as records of one or two 64-bit words on clk_fab: the
header word, then the payload segment if ``len`` = 1. ``fab_last`` marks the last
word. A word transfers in a clk_fab cycle with ``fab_valid`` and ``fab_ready``
high. ``fab_valid`` stays high with the same word until it transfers;
``fab_ready`` may depend on ``fab_valid``. ``fab_data`` and ``fab_last`` are zero
while ``fab_valid`` is low.

Register ring
-------------

The ring carries frames of two words on clk_ring: a command word, then a data
word, on consecutive cycles with ``ring_in_valid`` high. The ring master keeps one
access outstanding and waits for its frame to come back.

.. list-table:: Command word
   :header-rows: 1

   * - bits
     - field
   * - 31
     - write (1) or read (0)
   * - 30
     - done: set by the node that executed the access
   * - 29
     - error: the target domain was in reset, the address is unmapped, or the frame was refused
   * - 28:24
     - hops: nodes still to pass before the target
   * - 23:8
     - reserved, passed on unchanged
   * - 7:0
     - register address

A frame with done set, or with hops not zero, is passed on with hops decreased by
one where it was not zero. A frame with hops zero and done clear is executed
here: the node performs the access in the register's clock domain and then sends
the frame on with done set and the data word replaced by the read value (reads)
or unchanged (writes). The answer's error bit is set if the domain was in reset,
the address is unmapped or the frame was refused, and is clear otherwise.

A passing word normally leaves the node one clk_ring cycle after it arrived. The
answer is sent in the first cycle in which the node has no word to pass on, and a
word that arrives while the answer's data word is sent, with the words that
follow it without a gap, leaves two cycles after it arrived.

.. list-table:: Ring cases
   :header-rows: 1

   * - case
     - outcome
   * - a frame for this node arrives while an access is executing (from the
       cycle its command word arrives until its answer's data word has left)
     - not executed; passed on one cycle later with done and error set and its
       data word unchanged (refused, so the master retries)
   * - a frame for this node whose data word does not follow in the next cycle
     - not executed; answered with done and error set and a zero data word
   * - words arriving while the node is in reset, and until the first cycle with
       ``ring_in_valid`` low after the reset ends
     - dropped
   * - an access to a domain that is in reset
     - completes at once: reads return zero, writes are dropped, error set
   * - an access already handed to a domain when that domain's reset starts
     - completes once; a write is performed whole or dropped; if the domain took
       it in reset, the answer has error set and read data zero

At power-up all four resets must be asserted together for at least 8 clk_ring
cycles after ``lnk_sync`` has started the dividers, so that the crossing
registers start from a defined state.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - clock
     - access
     - reset
     - contents
   * - ``0x00``
     - ``LNK_CTRL``
     - clk_lnk
     - rw
     - ``0x1``
     - bit 0: CRC check enable
   * - ``0x01``
     - ``LNK_STATUS``
     - clk_lnk
     - ro
     - 0
     - bits 11:0 expected sequence number, bit 12 nak pending
   * - ``0x02``
     - ``ACCEPT_COUNT``
     - clk_lnk
     - rw
     - 0
     - packets accepted
   * - ``0x03``
     - ``CRC_ERROR_COUNT``
     - clk_lnk
     - rw
     - 0
     - packets with a CRC mismatch and no framing error, with the check
       enabled or not (from release 1.1)
   * - ``0x04``
     - ``FRAME_ERROR_COUNT``
     - clk_lnk
     - rw
     - 0
     - packets with a framing error
   * - ``0x05``
     - ``SEQ_AHEAD_COUNT``
     - clk_lnk
     - rw
     - 0
     - packets ahead of the expected sequence number
   * - ``0x06``
     - ``REPLAY_COUNT``
     - clk_lnk
     - rw
     - 0
     - replayed packets dropped
   * - ``0x07``
     - ``DROP_COUNT``
     - clk_lnk
     - rw
     - 0
     - packets dropped for room, token or a drain-side reset
   * - ``0x08``
     - ``NAK_COUNT``
     - clk_lnk
     - rw
     - 0
     - naks sent
   * - ``0x40``
     - ``MEM_CTRL``
     - clk_mem
     - rw
     - ``0x7``
     - bits 2:0: channel c may be offered on the DRAM port
   * - ``0x41`` to ``0x43``
     - ``DRAM_SENT_COUNT0`` to ``2``
     - clk_mem
     - rw
     - 0
     - packets transferred on channel 0, 1, 2
   * - ``0x80``
     - ``FAB_CTRL``
     - clk_fab
     - rw
     - ``0x1``
     - bit 0: records may be offered on the fabric port
   * - ``0x81``
     - ``FAB_SENT_COUNT``
     - clk_fab
     - rw
     - 0
     - records transferred

Counters are 32 bits and wrap. Bits that a register does not name read zero,
and writes to them are dropped. Unmapped addresses read zero and set the error
bit; writes to them are dropped. Writes to ``LNK_STATUS`` are dropped without
error.

CRC check and its count
~~~~~~~~~~~~~~~~~~~~~~~

``LNK_CTRL`` bit 0 enables the CRC check. Take a packet whose last beat is
sampled at edge n. Its CRC verdict is formed in the clk_lnk cycle from edge n+3
to edge n+4 and the checker judges it in the cycle from edge n+4 to edge n+5
(pipeline cycles 4 and 5 of the plan). Bit 0 is read in both cycles, and we call
the two values the verdict's and the checker's. In normal operation they are
equal, and then:

- with bit 0 at 1, a packet with a CRC mismatch and no framing error is bad. It
  is dropped and nak'd as the table under sequence numbers gives, and it adds
  one to ``CRC_ERROR_COUNT``;
- with bit 0 at 0, the mismatch is ignored and the packet is judged as if its
  CRC were good: it is accepted, acked and queued, or dropped as a replay, as
  ahead of E, or for room. It still adds one to ``CRC_ERROR_COUNT``, so the
  lane's error rate can be read with the check off.

Framing is checked either way. A packet with a framing error is counted once,
in ``FRAME_ERROR_COUNT``, whatever its CRC. A mismatching packet whose
mismatch is ignored is counted also in the counter of its outcome, for example
``ACCEPT_COUNT`` or ``REPLAY_COUNT``. Packets in the ignored rest of a beat after
a slot overflow are not resolved and enter no counter (see Framing errors). The
counters change at edge n+7, except ``NAK_COUNT``, which follows at edge n+8.
In ``LNK_STATUS``, E changes at edge n+5 and N at edge n+6.

Writing bit 0
^^^^^^^^^^^^^

The clk_lnk register port executes a ring write in one clk_lnk cycle, and the
new value holds from the next edge. A packet whose checker cycle starts at that
edge (edge n+4) sees the old value as its verdict's and the new one as the
checker's. Such a packet is judged as release 1.0.1 judged it, in both
directions: a mismatch rejects only where both values are 1, and it is counted
only where both values are equal. The table gives a packet with a CRC mismatch
and no framing error.

.. list-table::
   :header-rows: 1

   * - bit 0, verdict's cycle (n+3 to n+4)
     - bit 0, checker's cycle (n+4 to n+5)
     - case
     - packet
     - ``CRC_ERROR_COUNT``
   * - 1
     - 1
     - check enabled
     - bad: dropped and nak'd
     - counted
   * - 0
     - 0
     - check disabled
     - judged as if its CRC were good
     - counted
   * - 0
     - 1
     - write of 1 takes effect at edge n+4
     - judged as if its CRC were good
     - not counted
   * - 1
     - 0
     - write of 0 takes effect at edge n+4
     - judged as if its CRC were good
     - not counted

So a write while packets are in flight loses from the count only the
mismatching packets of the one beat judged in the cycle after it (up to three),
and counts no packet twice.

A ring write to ``CRC_ERROR_COUNT`` that is loaded at edge n+7 replaces the
count of that edge, so every mismatch of the beat (up to three) is lost from the
count, with the check enabled or not. The beat's mismatches add to a value
written at edge n+6 or earlier (see the table below).

Releases
^^^^^^^^

This rule holds from release 1.3.1. Releases 1.0 and 1.0.1 gated the count by
bit 0 as well, so ``CRC_ERROR_COUNT`` stayed at zero with the check disabled.
Releases 1.1 to 1.3 read bit 0 for acceptance in the checker's cycle only and
counted every mismatch, so they differ from the table in its last two rows: a
packet of the third row is nak'd and counted there, and one of the fourth row is
accepted and counted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - packets ending in one beat
     - judged in stream order; one message for the beat as above
   * - two channels ready on the DRAM port
     - round robin from the channel after the last one transferred
   * - ring write to a counter in the cycle it counts events
     - the written value is loaded; the events of that cycle are not counted
   * - ring read of a counter in the cycle it counts an event
     - the value before the event is returned
   * - token return in the cycle its domain's reset starts
     - the token is returned once, either as a pulse or in the reset's return
   * - sync pulse during traffic
     - allowed only if it finds the dividers in phase, when nothing changes
   * - a packet's tentative write and a drop of an earlier packet
     - only the dropped packet's entries are released; later packets keep theirs

Throughput
----------

The block takes one beat per clk_lnk cycle without a nak when memory-channel
packets of 64 bytes or more arrive back to back and the DRAM controller is always
ready. A burst of 16 packets of any one size from 16 to 80 bytes, or of mixed
sizes in that range, all in one channel, is taken without a nak from empty
queues and an empty staging buffer. Management traffic drains at one word per
clk_fab cycle.
