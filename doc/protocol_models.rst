Protocol models
===============

The replay, ack and token rules of the receive side, and the sequence checker's
pipeline into staging, are checked in two Murphi models before the checker's
RTL is written. The link model (``model/link.m``) follows the messages between
the transmit engine, the link, the checker, the queues and the three reset
domains. The staging model (``model/staging.m``) follows the checker and
staging cycle by cycle. Both are explored exhaustively at the smallest sizes at
which requests still collide, and every rule below was seen to fail the model
once when it was taken out.

``make model`` compiles each model with rumur, builds the verifier with
``cc -O2 -mcx16`` and runs it with four threads. A run passes only when the
verifier exits 0, prints its "No error found" and its final state count, and
finishes within five minutes. Both models also prove a liveness property (from
every reachable state a quiet state can still be reached), which is what "no
deadlock" means here, and the verifier's own deadlock check stays on. The
target runs outside CI.

.. list-table:: Results
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (4 threads)
   * - link
     - 2,719,750
     - 19,679,281
     - 58 s
   * - staging
     - 172,534
     - 12,656,826
     - 65 s

Link model
----------

The transmit engine keeps a replay buffer, sends new packets only while it
holds the tokens for them, and replays go-back-N from the nak's sequence number
or from its oldest entry when its replay timer expires. Tokens are spent once,
when a packet is first sent, and never again by its replays. The link carries
up to two packets and one ack or nak, and at any time it can drop or corrupt a
packet or drop the message. The checker judges one or two packets a beat by the
table in the interface specification's section Sequence numbers, ack and nak,
sends one message a beat, and writes accepted packets into staging. The packer
moves staging into the queues, the dispatchers free entries, and each free
crosses back to the link side as a pulse that lowers the in-use count and
returns a token.

Every single-domain reset of the interface specification's section Resets is
modeled. A link reset restarts both ends of the link and empties staging while
the queues keep draining, and its end reloads the in-use counts and returns a
token for every free entry. A drain-side reset (``rst_mem_n`` for channel 0,
``rst_fab_n`` for channel 1) has four steps: the domain enters reset and flushes
its queue, the link side sees it, discards that channel's staging and returns
the tokens it counted in use, the domain leaves reset, and the link side sees
that last.

.. list-table:: Link model sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - sequence numbers
     - modulo 8, replay span 4
     - modulo 4096, replay span 2048
   * - replay buffer
     - 3 packets
     - sized on the ack round trip
   * - channels
     - 2 (channel 0 on clk_mem with data lines, and channel 1, which stands for
       channel 3, on clk_fab)
     - 4
   * - header entries
     - 2 per channel
     - 64 per memory channel, 32 records on channel 3
   * - data lines
     - 1 on channel 0
     - 43, 43, 42
   * - staging
     - 2 packets
     - 16 packets
   * - in flight
     - 2 packets forward, 1 message back
     - set by the round trip

The model checks these properties:

- every accepted packet is the next one its channel has not yet had accepted,
  so no packet is accepted twice or skipped;
- every accepted packet leaves exactly once, by transfer or by a flush that the
  specification allows, in its channel's order, and its data line is its own;
- an ack or nak always falls inside the transmitter's window, and any other
  message is an error;
- no token count, in-use count or queue goes below zero or above capacity;
- for each channel, the tokens held by the transmitter, the returns under way,
  the entries in use and the unaccepted packets of the replay buffer add up to
  the capacity, and on a quiet link the transmitter holds every token;
- from every state the transmitter can empty its replay buffer and get every
  token back once the link stops failing and resets end.

Sequence numbers and tags are kept relative to the oldest live packet. The
checker only compares them modulo their range, so this is exact, and it keeps
the state count down by a factor of up to 128.

The link model leaves out the following:

- memory packets without payload (every channel 0 packet takes a data line);
- overlapping resets, since the specification defines only a reset of one
  domain alone;
- a replay timer shorter than the round trip (the timer expires only on a quiet
  link);
- corrupted acks, which the transmitter treats as lost, so they are covered by
  the dropped ones;
- the cycle timing of token pulses, the DRAM port's arbitration and the fabric's
  record words.

Staging model
-------------

Each cycle up to two packets end, in stream order. Each is written tentatively
into staging in its slot cycle if the room check passes, and gets its verdict
two cycles later, when its descriptor is marked keep or drop. A descriptor
holds the packet's sequence number, the start and length of its payload
segments and its mark. The head of staging is released in any cycle if it is
marked drop, and goes to the packer on every second cycle if it is marked keep.
A pending head waits. The transmitter either continues its stream or replays
E - 1 and continues from E, and stays within four packets beyond E. The verdict
folds CRC, tokens and drain-side resets into one good or bad input, because the
link model covers those.

.. list-table:: Staging model sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - packets ending per beat
     - 2
     - ``SLOTS``, 2 or 3
   * - staging packets
     - 2
     - 16
   * - payload segments
     - 1, and 0 or 1 per packet
     - 64, and 0 to 8 per packet
   * - verdict after the slot
     - 2 cycles
     - 3 cycles (written from cycle 2, judged at cycle 5)

The model checks that staging never overflows, that a verdict always finds its
own packet still pending in staging, that kept packets wait and reach the packer
in commit order with consecutive sequence numbers, that the payload segments
match the descriptors, and that staging can always drain.

The staging model leaves out the third slot, packets of more than one payload
segment and the third cycle of verdict latency. With that cycle the state count
passed 3.6 million without finishing in five minutes. It also leaves out the
split of the packer's line and header writes.

Decisions
---------

The specification left these choices open, and the models make them:

- The room check is made when a packet is written tentatively, and the checker
  only reads its result at the verdict. The design plan's section Staging and
  flow control places the room check at cycle 5, but by then the packet's
  segments are already in staging, so a check there cannot protect the buffer.
- A dropped packet's entries stay counted until the head of staging passes
  them. The head releases one dropped packet in any cycle and does not use the
  packer's turn.
- The beat's nak carries E after the whole beat. An error followed by an accept
  in the same beat sends a nak and leaves the nak-pending flag clear.
- The ack register holds one message, and a newer message replaces one the
  transmitter has not yet taken. Acks are cumulative, so nothing is lost.
- At a drain-side reset the link side returns its in-use counts when it sees the
  reset, after the domain has flushed its queue.
- A drain-side reset on one channel holds every channel. The packet at E is
  nak'd until the reset ends, and go-back-N keeps the packets behind it,
  management packets included, from being accepted. After the first nak the
  pending flag suppresses further naks, so recovery relies on the transmitter's
  replay timer.

Findings
--------

Each finding is a rule that the models need, with the case they produced when
the rule was taken out. Each case can be run as a bench test.

.. list-table::
   :header-rows: 1

   * - case
     - rule
   * - ``rst_mem_n`` is asserted and the link side sees it. The link side's view
       then ends while clk_mem is still in reset. A channel 0 packet is accepted
       and acked, and the packer finds its queue in reset and discards it.
     - The link side accepts a drain domain's packets again only after that
       domain has left reset. Its view of the reset ends no earlier than the
       domain's own.
   * - A channel 3 packet is transferred on the fabric port just before
       ``rst_lnk_n``, and its free pulse is still pending when the reset ends. The reload reads the
       queue as empty and returns every token, then the pulse lowers the in-use
       count below zero and returns one token more.
     - The link side reads the queue occupancy and drops the free pulses in
       flight in the same cycle, with the occupancy taken through the same
       crossing delay as the pulses.
   * - A channel 3 packet is freed and its pulse is crossing when ``rst_fab_n``
       starts. The link side returns its in-use count, which still holds that
       entry, and then counts the pulse as well.
     - When the link side returns a channel's in-use counts at a drain-side
       reset, it drops that channel's free pulses in flight, so the token is
       returned once.
   * - The transmitter sends packet 0, and ``rst_lnk_n`` is asserted and
       released while it is still on the link. After the reset E is 0, so the
       old packet is accepted and delivered, although the transmitter gave it up
       at the reset and will send its next packet as 0 too.
     - No packet sent before a link reset reaches the checker after it. The
       transmit engine stops sending at the reset, and the reset must outlast the
       link's flight time. The interface specification must state this for the
       neighbour.
   * - A channel 0 packet is accepted into staging and ``rst_lnk_n`` follows. If
       staging were kept, the packer would write the packet after the reload had
       counted the queue without it, and its free would return one token too
       many.
     - Staging and the packer empty at a link reset, as specified. An accepted
       packet in staging, acked or not, is then lost, so the transmit engine must
       count every packet it sent before a link reset as possibly lost.
   * - Cycle 1 writes a replay of E - 1 and cycle 2 writes packet E. At cycle 3
       the replay is dropped, and the write pointer is wound back to its start,
       which takes packet E with it. At cycle 4 packet E is accepted and acked,
       but its entries are gone.
     - Each packet has its own keep or drop mark. A drop never moves the write
       pointer, and later packets keep their entries.
   * - Packets E and E + 1 are written in one beat and both are dropped two
       cycles later. The next cycle the head releases one of them, and a room
       check that counts only kept and pending entries admits two new packets
       into a ring that still holds the other dropped one.
     - Room counts every entry from the head of staging to the write pointer,
       dropped ones included, until the head has passed them.
   * - A beat ends two packets with one payload segment each while one segment
       is free, and both pass a room check on the registered count.
     - The room check of each slot adds the entries of the earlier slots of the
       same beat.
   * - A packet is written and the packer's turn comes before its verdict. The
       packer moves the pending packet, and its verdict then finds nothing in
       staging (a dropped packet would have reached the queue).
     - The packer moves only packets marked keep, and waits on a pending head.

These rules of the specification also failed the link model when taken out:
nak(E) and ack(E - 1) (with E + 1 or E the transmitter got a message outside
its window), the staging room in the accept rule (staging overflowed), and the
link reset's return of one token for every free entry only (the token balance
failed while packets were still queued).
