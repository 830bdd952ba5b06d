Chemainus-RPE design plan
=========================

Chemainus-RPE is the receive side of the memory buffer's x16 host port. The link
PHY delivers 16 deskewed lanes of 16 bits per clk_lnk cycle, a 256-bit beat with
a control flag per byte. The block finds up to three packets in each beat, checks
their CRC-32 and sequence numbers, answers the transmit engine with a cumulative
ack or a nak, and queues accepted packets by virtual channel in twelve two-port
SRAM macros. Channels 0 to 2 drain to the DRAM controller on clk_mem, channel 3
to the management fabric on clk_fab. The ports, packet format and every rule
seen from outside are in the interface specification. This document explains how
the block is built, and derives its main sizes and margins.

It is hardened as one flat level, ``rpe``, in ASAP7 at 1.0 GHz (slow corner SS,
0.63 V, 100 C), with about 48,000 placed instances.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - used by
   * - clk_lnk
     - pin at the notch
     - 1.0 ns
     - scanner, CRC, sequence checker, staging, packer, tokens, link registers
   * - clk_mem
     - divide by 2 of clk_lnk
     - 2.0 ns
     - data and header queues of channels 0 to 2, DRAM dispatcher, memory registers
   * - clk_fab
     - divide by 4 of clk_lnk
     - 4.0 ns
     - channel 3 read side, fabric dispatcher, fabric registers
   * - clk_ring
     - pin on the west edge
     - 5.0 ns
     - ring node; asynchronous to the others

The three ratio clocks are one family. The divider flops sit at the clock entry
and toggle on every clk_lnk edge (clk_mem) and on every clk_mem rising edge
(clk_fab), so every clk_fab rising edge is also a clk_mem rising edge, and both
are clk_lnk rising edges. Every path among them is timed at its real edge
relation: a clk_lnk to clk_mem path gets 1 ns, clk_mem to clk_fab 2 ns, and
clk_mem or clk_fab back to clk_lnk 1 ns. No false path, clock group or
asynchronous declaration is used among them.

The divider flops run early, about 20 ps after the pin, because the divided trees
must start from them. They are therefore not in clk_lnk's balance group, and no
logic reads them. Two phase registers on the balanced clk_lnk tree repeat the
dividers' state (``mem_phase``, ``fab_phase``), and every clk_lnk unit that moves
data to or from a divided domain takes the phase from them. An assertion checks
that they track the dividers after every sync pulse.

Every clk_lnk register that clk_mem or clk_fab logic reads, or that drives a
macro on those clocks (the queue write enables, addresses and data), changes only
at the clk_lnk edge where clk_mem falls, and holds through the next clk_mem rising
edge. The write path still gets 1 ns, hold at the rising edge is never at risk,
and a zero-delay simulation, where the divided clock moves a delta after the
clk_lnk registers, sees the same values as the silicon. The opposite direction
needs no such rule, because clk_lnk registers sample before the divided clocks
move. clk_mem and clk_fab move in the same step through equal mux depth, so their
paths to each other need none either.

``lnk_sync`` is captured in a balanced port register like the beat. The cycle
after, it loads the restart state into the dividers and the phase registers
together, and both divided clocks rise at the next clk_lnk edge. The restart
latency seen at the pins is given in the interface specification.

clk_mem and clk_fab leave the block as ``dram_clk`` and ``fab_clk``. They are
generated clocks on those output ports, so the DRAM and fabric budgets count from
the forwarded clock pins, and the top level sees the real phase.

In the constraints, clk_mem and clk_fab are generated clocks at the divider
flops' outputs. The flops have only an inverted output, which an inverter turns
back before the test mux, so each clock is defined inverted at its flop. The
arrival at every divided sink then holds the clk_lnk path to the divider, its
clock-to-output, the inverter, the mux and the tree, at each corner. Only the
clock tree step defines them at the mux outputs, because its tree builder
leaves the divided trees unbuilt below a clock defined at a register output.

Clock tree window
~~~~~~~~~~~~~~~~~

All three ratio trees start at the clk_lnk pin. The divider flops, the test muxes
and the divided trunks use SLVT cells and sit at the pin, so the divided trees
start about 90 ps after it. The clk_lnk tree is built to land its sinks in the
same window as the divided sinks: every ratio sink at 275 to 325 ps at the slow
corner, without derates.

.. list-table::
   :header-rows: 1

   * - quantity
     - target
     - from the window
   * - clk_lnk insertion
     - 350 ps
     - 325 ps, 341 ps with the 5% late derate
   * - clk_mem, clk_fab insertion
     - 420 ps
     - 325 ps
   * - skew within a domain and across ratio paths
     - 80 ps
     - 50 ps without derates

In ``shift`` the test muxes feed clk_lnk to the divided trees around the divider
flops. The bypass leg of each mux carries a delay matched to the divider's
clock-to-output at both corners, so the shift-mode skew also stays inside 80 ps.

Repair margins
~~~~~~~~~~~~~~

The flow repairs timing by its own estimates, and the sign-off times the routed
design from its own extraction. At the first run on the locked outline (r009)
the estimates read fast-corner hold 10 ps better and clk_lnk setup 8 ps worse
than the sign-off (+14.3 against +4.3 ps, and +27.6 against +35.9 ps). So the
flow repairs to a hold margin of 20 ps and a setup margin of 40 ps. The
sign-off then keeps about 17 ps of hold, which covers the 4 to 6 ps by which
hold inside a block reads worse in flat timing at a top, and 75 ps of setup
(r010). The margins cost about 2,800 cells and 250 um2, 1.2 points of
utilization.

Pipeline
--------

Cycle numbers count from the clk_lnk edge that samples the beat at the pins.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
   * - 0
     - ``rpe_scanner``
     - input register
   * - 1
     - ``rpe_scanner``, ``rpe_crc``
     - START and END decode per segment; CRC-32 partial of each segment
   * - 2
     - ``rpe_scanner``
     - slot resolution for up to ``SLOTS`` packets and alignment
   * - 2 on
     - ``rpe_stage``
     - tentative writes of headers and payload segments
   * - 3
     - ``rpe_crc``
     - per-slot combine with the partial carried from earlier beats
   * - 4
     - ``rpe_crc``
     - compare, framing verdict
   * - 5
     - ``rpe_seqchk``
     - accept or drop each ending packet in stream order
   * - 6
     - ``rpe_seqchk``
     - ack and nak register at the pins
   * - 6 on
     - ``rpe_packer``
     - one packet per clk_mem cycle into the queues

Ack latency
~~~~~~~~~~~

The ack register is loaded at cycle 6, so the transmit engine samples the message
at edge n+7 for a packet whose last beat is sampled at edge n. The bound is 10, so
three cycles are left for register stages that the floorplan may need between
the checker and the north-edge pins. Such stages go after the checker, because a
stage before it would keep more segments in flight and eat into the staging
budget below.

Acks are cumulative, which is why one port serves up to two packets ending in
each beat. With one message per packet, a burst of 16-byte packets would end two
packets a beat and the eighth packet's ack would leave at cycle 11.

Expected-sequence loop
~~~~~~~~~~~~~~~~~~~~~~

The expected-sequence update is the only loop that must close in one clk_lnk
cycle. The checker keeps E, E+1, E+2 and E+3 in registers, compares each slot's
sequence number against the register for its position, and the loop is only the
select of the next set.

Staging and flow control
------------------------

Staging holds 16 packets and 64 payload segments in flops. Each packet is written
tentatively as its segments arrive and records the span of payload segments it
has written, with a keep or drop mark from the checker. A dropped packet releases
only its own entries, and the packer skips it. Room is decided when a packet's
segments are written tentatively, counting the tentative entries of earlier
packets and of earlier slots in the same beat, and the checker reads that result
at cycle 5. Dropped entries stay counted until the head of staging passes them,
at one dropped packet per cycle. After the checker drops the expected packet for
room, tokens or a drain-side reset, staging gives no entry to later packets until
one carrying the expected sequence number arrives, so that the replay finds room
instead of losing it again to the packets behind it.

The packer writes one header and one 512-bit line per clk_mem cycle. Lines are
written in packet order independently of headers that wait for their write, and
a packet's header is written after its line, so the header write is what makes a
packet visible to the dispatcher.

Staging depth
~~~~~~~~~~~~~

Memory packets of 64 bytes or more take at least two clk_lnk cycles each, which
is one clk_mem cycle, so the packer keeps up with them and staging stays nearly
empty. Shorter packets arrive faster than one per clk_mem cycle and are absorbed
by staging for the length of a burst.

For a burst of 16 equal packets in one channel from empty, packets of s segments
arrive every s/4 cycles and leave every 2 cycles. 40- and 48-byte packets are the
worst equal sizes, with about 21 payload segments waiting when the burst ends.

Mixed bursts are worse, because every packet with payload costs one line write,
however short its payload. Ten 24-byte packets followed by six 80-byte packets
arrive in 36 clk_lnk cycles but need 32 cycles of line writes after the first
packet is judged, and the long packets' payload piles up behind the short ones.
Counted with no pipeline latency this mix needs 48 payload segments, and with
the pipeline's latencies up to about 56. A first sizing of 40 segments gave room
naks on such mixes in the unit bench's search over two-size bursts, so staging
holds 64 segments. 16 packet entries cover 16-byte packets, which need no payload
space but arrive two a cycle.

The short-then-long burst also shows why lines must not wait for headers: eight
16-byte packets take 16 cycles to write their headers, and eight 80-byte packets
behind them would otherwise fill 48 payload segments.

Tokens
~~~~~~

Tokens are credits. The transmit engine spends a header token for every packet
and a data token for every memory-channel packet with payload, and each comes
back as a pulse when the dispatcher frees the entry. The link side keeps each
queue's count of entries in use from acceptance on, so a packet that finds no
entry (an overrun) or no staging room is dropped and nak'd, and the link replays
it. Channel 3 counts two-word records: 32 records in its 64-word macro, one header
token each, no data token.

Queues
------

.. list-table::
   :header-rows: 1

   * - queue
     - macros
     - written
     - read
     - pointers reset by
   * - data, channels 0 to 2
     - 8 x ``fakeregfile_128x64``, 128 lines of 512 bits, partitions of 43, 43 and 42 lines
     - clk_mem
     - clk_mem
     - rst_mem_n
   * - headers, channels 0 to 2
     - 1 x ``fakeregfile_64x64`` each, 64 words
     - clk_mem
     - clk_mem
     - rst_mem_n
   * - channel 3
     - 1 x ``fakeregfile_64x64``, 32 two-word records
     - clk_mem
     - clk_fab
     - rst_fab_n

The pointers of a queue live in the domain that drains it, under that domain's
reset, so a reset of either side alone cannot make a queue look fuller or emptier
than it is. Channel 3's write pointer is a clk_mem register, because the packer
writes on clk_mem, and it is cleared by the clk_fab reset as seen in clk_mem. Its
records take two clk_mem cycles, and the pointer advances after the last word.

The DRAM dispatcher offers a channel only if its ready was high in the last
cycle, round robin, and may withdraw an offer whose ready has fallen, so one
stalled channel never blocks the others. The macros' write masks are tied high in
the wrappers, because writes are whole words, and that keeps 768 macro inputs out
of hold repair.

Resets
------

Each reset pin is synchronized in its own domain and the logic uses it
synchronously, because ASAP7's scan flops have no asynchronous reset. What each
reset alone does is specified in the interface specification. In test mode the
reset pins drive the resets directly, so that scan controls them.

Register ring
-------------

The ring node runs on clk_ring. It reaches the control registers and counters in
their home domains through request and acknowledge synchronizers with data held
stable while a request is pending. The crossing's request, data and acknowledge
registers are outside ``rst_ring_n``, so an access already handed to a domain
completes whole.

Test
----

Mode ``shift`` holds ``test_mode`` and ``scan_en`` at 1 and runs clk_lnk and
clk_ring at 100 MHz. Eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]`` are
balanced within 5%, with a lockup latch wherever a chain changes clock tree, and
no chain ends on a synchronizer's first stage. The flops are swapped to scan flops
after the floorplan, and the chains are stitched by location after the first
global placement.

Size
----

``SLOTS``, the number of packets resolved per beat, moves the size most. It is 3;
2 is allowed, and bursts then need packets of 32 bytes or more.

.. list-table:: Planned size
   :header-rows: 1

   * - unit
     - flops
     - cells after synthesis
   * - scanner
     - 1,800
     - 6,000
   * - CRC
     - 400
     - 10,000
   * - sequence checker
     - 150
     - 800
   * - staging (planned with 40 segments)
     - 3,900
     - 6,500
   * - packer
     - 1,500
     - 4,000
   * - dispatchers and tokens
     - 1,650
     - 3,600
   * - registers, counters, ring
     - 900
     - 3,000
   * - total
     - about 10,300
     - about 43,000

Repair adds about 1,000 cells, the clock trees about 1,500, hold buffers at the
950 macro inputs that are not tied about 4,700 (the macros need 50 ps of hold at
every corner) and scan hold about 2,500, so the placed design may reach 52,000
instances. The measured counts are in the run records.

Floorplan
---------

The outline is an L: a bounding box of 173 x 148 um less a notch of 55 x 65 um
at the northeast corner, where the PHY's lane-adaptation block sits. That is
25,604 - 3,575 = 22,029 um2. The rows stand 1.08 um inside the die on every
edge, so the core takes 21,326 um2.

Utilization counts standard cells, taps and macros over the core, and leaves
fill and decap out. The first outline (175 x 150 um with the same notch) was
sized from estimates: at 0.36 um2 a scan flop, 0.12 um2 a gate and 0.08 um2 a
buffer, the cells take about 8,500 um2 and the twelve macros 3,180 um2. The
first whole sign-off run (r007) measured 11,100 um2 on the routed design,
50.6% of that core. The outline was then drawn again around that area: at
173 x 148 um it gives 11,100 / 21,326 = 52.0%, the middle of the 50 to 54%
window. The notch keeps its size, since the PHY's block does.

The target holds for the routed design. From placement to routing, clock
trees, hold buffers and the last repair grew the used area of r007 from 48.4%
to 50.6% of its core, a factor of 1.045. The check of the placed design
(``make check-floorplan``) therefore holds it to 50 / 1.045 to 54 / 1.045,
that is 47.8 to 51.7%, and ``make signoff`` checks the routed design against
50 to 54%.

Data flows from the notch to the southwest:

- The input registers, scanner and CRC sit along the notch's two inner edges, and
  the clock entry with the dividers at its inner corner, where clk_lnk and
  ``lnk_sync`` enter.
- The sequence checker and the ack and token registers sit at the north edge just
  west of the notch, next to the ``tx_*`` pins.
- Staging and the packer sit in the middle, on the line from the scanner to the
  macros.
- The eight data macros form one row of four facing pairs about 12 um above the
  south edge, west of centre, with their pin edges toward a shared channel of
  about 12 um in each pair. Read data runs down the channels to the DRAM port
  registers between the row and the south edge, in the DRAM port's pin order.
- The four header macros form two facing pairs at the west edge above the data
  row, with channel 3's macro next to the fabric pins.
- The fabric dispatcher, the ring node and the test ports are on the west edge.

Signals use M1 to M7. The block's grid is M1 and M2 rails with M5, M6 and M7
straps, and its supply pins are the M7 straps, because M8 and M9 carry the top's
grid. IR drop is judged with feed points on the M7 straps every 20 um, standing
for the top's M8 straps. The static IR-drop limit of 2% is the block's share.

Each macro draws 3 mW at full rate from a footprint 8.4 um wide. The core grid's
M5 straps (0.12 um at a 5.4 um pitch) cross it once or twice, and that was
enough for 2.1% of drop at a header macro on the west edge. So the macros get a
grid of their own, with M5 straps at 1.08 um and M6 straps at 2.7 um over each
macro and vias up to M7. Only the area over the macros loses routing tracks to
it. The feed points are listed in ``signoff/rpe.power.toml``, which
``scripts/ir_sources.py`` writes from the placed DEF.
