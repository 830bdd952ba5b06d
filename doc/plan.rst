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
0.63 V, 100 C), with about 48,000 placed instances. From release 1.3 the same
layout also serves a 900 ps grade (see Speed grades).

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
that they track the dividers after every sync pulse, in functional mode.

Every clk_lnk register that clk_mem or clk_fab logic reads, or that drives a
macro on those clocks (the queue write enables, addresses and data), changes only
at the clk_lnk edge where clk_mem falls, and holds through the next clk_mem rising
edge. The write path still gets 1 ns, hold at the rising edge is never at risk,
and a zero-delay simulation, where the divided clock moves a delta after the
clk_lnk registers, sees the same values as the silicon. The opposite direction
needs no such rule, because clk_lnk registers sample before the divided clocks
move. clk_mem and clk_fab move in the same step through equal mux depth, so their
paths to each other need none either. The phase registers' tracking and this
rule are functional mode's: in test mode the divided clocks are clk_lnk and
``scan_en`` opens the clock gates, so the assertions that check them are off
while ``test_mode`` (the phase) or ``scan_en`` (the queue write registers) is
high.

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
entry or no staging room is dropped and nak'd, and the link replays it. A packet
sent without a token (an overrun) finds no entry unless one has been freed whose
token is still on its way (interface specification, Tokens and queues). Channel 3 counts two-word records: 32 records in its 64-word macro, one header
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

Mode ``shift`` holds ``test_mode`` at 1 and runs clk_lnk and clk_ring at
100 MHz. ``scan_en`` is free in it from release 1.3, so shift and capture are
both timed there (see Test mode timing). Eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]`` are
balanced within 5%, with a lockup latch wherever a chain changes clock tree, and
no chain ends on a synchronizer's first stage. The flops are swapped to scan flops
after the floorplan, and the chains are stitched by location after the first
global placement.

Clock gating
------------

Release 1.1 drew 97.8 mW at the workload (r018, typical corner). Most of a
register bank's power is its clock, which every flop takes on every cycle
whether it loads or not, and most banks load rarely. From release 1.2 the
banks that load rarely sit behind integrated clock gates, and the select gates
that held their contents go.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The sign-off's power check of r018, with its instance list summed by unit and by
bank. The macros take 69.2 mW, of which 36.0 mW is the fixed allowance of
3.0 mW a macro that the sign-off adds, and 33.2 mW the macro views' own power,
which charges every clock edge. The logic takes the other 28.6 mW.

.. list-table::
   :header-rows: 1

   * - group (r018)
     - mW
   * - total (``power_mw``)
     - 97.85
   * - macros, with the allowance (``macro_power_mw``)
     - 69.23
   * - flops (``sequential_power_mw``)
     - 13.47
   * - combinational logic
     - 9.47
   * - clock tree (``clock_power_mw``)
     - 5.67
   * - leakage, inside the groups above
     - 1.58, of which the macros 1.55

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - flop power (mW)
     - logic fed by the unit (mW)
   * - staging
     - 5,595
     - 6.87
     - 2.34
   * - scanner
     - 1,346
     - 2.48
     - 1.28
   * - packer
     - 1,005
     - 1.45
     - 2.58
   * - CRC
     - 525
     - 1.03
     - 2.39
   * - DRAM dispatcher
     - 783
     - 0.70
     - 0.22
   * - registers, checker, tokens, ring, fabric
     - 1,045
     - 0.90
     - 0.16

A flop's clock costs about 1.2 uW at 1 GHz with its data still, and its share
of the leaf buffers and leaf nets another 0.44 uW. Cell leakage is 0.03 mW at
the typical corner, so leakage needs no fix of its own. The clock tree's
5.7 mW is almost all leaf buffers and leaf nets, which a gate stops with its
flops, so it gets no other fix either.

With the link idle (resets released, no packets, dividers and clk_ring running)
release 1.1 draws 85.4 mW (``make power-idle``: the idle testbench on the
final netlist, with the sign-off's typical parasitics and the func
constraints). The same script on the workload's activity gives 97.9 mW, within
0.1% of the sign-off.

Gated banks
~~~~~~~~~~~

Enable activity is the share of the bank's clock cycles in which it loads,
counted in the RTL run of the workload (2,433 clk_lnk cycles). With the link
idle every enable below stays at 0. The saving counts the flops' clock and
their share of the leaf clock in the cycles without a load, the removed select
gates, and the gates' own power.

.. list-table::
   :header-rows: 1

   * - bank
     - flops
     - gates
     - enable
     - activity
     - saving at the workload (mW)
     - saving at idle (mW)
   * - staging ring, one gate per 64-bit segment
     - 4,096
     - 64
     - ``bank_write[b] && bank_rows[b][r]``
     - 0.046
     - 6.1
     - 6.4
   * - staging entry headers, bits 63 to 8
     - 896
     - 16
     - ``hdr_write[i]``
     - 0.026
     - 1.4
     - 1.4
   * - staging entry tags, bits 7 to 0 (from r020)
     - 128
     - 16
     - ``tag_write_entry[i]``
     - 0.026
     - 0.2
     - 0.2
   * - packer first half line (``line_low``)
     - 256
     - 4
     - ``line_start``
     - 0.42
     - 0.3
     - 0.4
   * - packer queue write data (``dq_wdata``)
     - 512
     - 8
     - ``line_finish``
     - 0.42
     - 0.5
     - 0.8
   * - packer management word
     - 64
     - 1
     - ``line_mgmt``
     - 0
     - 0.1
     - 0.1
   * - packer header write data (``hq_wdata``)
     - 64
     - 1
     - ``head_write || mgmt_write``
     - 0.42
     - 0.1
     - 0.1
   * - total
     - 6,016
     - 110
     -
     -
     - 8.6
     - 9.4

With the first 94 gates, release 1.2 should draw about 89.4 mW at the
workload, 8.6% less than 1.1, with the clock tree at about 3.5 mW and the
flops at about 7.4 mW. These three figures stand in the sign-off configuration
as goals, each with a little room above it, and were written there before the
gated design was first signed off. The saving stays under 10% because 71% of the block's power is in
the macros, which this release leaves as they are, and register gates can only
reach the 28.6 mW of logic.

Banks left ungated:

- The scanner, the CRC and ``stage_hdr`` load on every cycle, and have no enable
  to gate by.
- The DRAM port registers clear to zero whenever no channel loads, because the
  interface holds ``dram_hdr`` and ``dram_data`` at zero while ``dram_valid`` is
  low. They load on every clk_mem cycle and would need that rule changed first.
- The entry spans (4 bits an entry) would need a gate for every 4 flops, which
  costs about a fifth of what it saves.
- The counters and control registers of the register file and the sequence
  checker load on every cycle or seldom carry data, for at most 0.3 mW.
- The macros' clocks. The macro views charge 1.345 pJ on every edge of both clock
  pins whatever the enables do, and gating each write and read clock by its
  enable would save about 8.2 mW at the workload by those views (27.6 mW at
  idle). That figure rests on the typical-only abstract model and is an
  estimate of the model's behaviour, not of a real memory, which gates its own
  array by its enables. A gate ahead of a macro clock also adds its delay to
  the macro's clock, where the 1 ns queue write from the packer and the macros'
  50 ps hold at every corner already bind. We leave them for a release with
  the real memories' views.

The gates therefore sit on clk_lnk only. clk_mem and clk_fab carry no gate, and
the token return and the header macro's clk_mem write and clk_fab read keep
their clock paths as they were.

What the first sign-off showed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first sign-off of the gated design (r019, 94 gates, at the old outline) gave
89.7 mW in all, on the expected total, but 8.8 mW in the flops against the
7.4 mW expected, and the combinational logic that much below its share. A
gated ring flop still drew 0.32 uW at the workload, almost all of it at its D
pin. In release 1.1 the select held D while a row was not written. Without it
every flop of a bank sees the bank's write data change on every write to any
of its 16 rows. The estimate had left that out, since it moved power between
the two groups rather than adding any.

So the ring's write data go to the rows by group of four: a group's data are
held at zero unless one of its rows is written. That costs 1,024 AND gates (a
group's data is one AND a bit) and spares three quarters of the ring's flops
their data toggles, about 0.8 mW in the flops. The entry tags got gates of
their own as well (16 gates, 0.2 mW), since their selects had held them the
same way. Release 1.2 ships with these 110 gates.

The first release run (r021) drew 89.1 mW, 9.0% less than 1.1, with 7.90 mW in the
flops. The clock tree came to 4.03 mW against the 3.5 mW expected and the goal
of 4.0 mW. The estimate had counted the leaf clock that the gates stop, but
not what the gates add in the tree: the gates' own tree (0.19 mW), the gates
(0.07 mW) and the delay cells that bring each gate's registers into clk_lnk's
band (0.20 mW in r021), which the skew limit needs (see Clock trees with
gates). That goal was missed.

In r022 the delay cells sit behind the gates and are hold buffers where they
fit, the gates stand at their registers' centres, and the macros' clock
buffers are smaller (see Clock trees with gates). The clock tree came to
3.83 mW, the flops to 7.89 mW and the block to 88.9 mW (9.2% less than 1.1),
with every goal met; r022 is the release run of 1.2.


``rpe_clkgate`` instantiates the kit's integrated clock gate
(``ICGx2_ASAP7_75t_R``): a latch that is open while the clock is low, followed
by an AND. Its enable is sampled before the rising edge and held through the
high phase, so a glitch on the enable never reaches the gated clock. The test
enable is ``scan_en``, which opens every gate in scan shift. Simulation uses the
kit's own model of the cell, like the clock muxes, in both simulators and in
the netlists.

A bank behind a gate is written ``always_ff @(posedge gated_clk)`` without an
enable, so the select gates go. No gated bank has a reset. Its contents before
the first write are unknown, as they were before, and are never read, since
the entry and segment state that says what is valid stays on the free-running
clock and is reset. A register with a synchronous reset could not sit behind
a gate unless the reset also opened the gate, so none does.

Clock trees with gates
~~~~~~~~~~~~~~~~~~~~~~

A gated register sees the clock after the gate and the small tree below it. As
a leaf sink of the clk_lnk tree, the gated registers arrived 77 ps after the
rest in a first trial, and hold repair ran out of buffers. So the gates get a
tree of their own, ``clk_gate_root``, from a root buffer at the clock entry
beside clk_lnk's, and the tree builder builds a small tree below each gate
(one buffer below each of the 110 gates in r022).

Before the trees are built, each gate is moved to the centre of the registers
that it clocks, and legalized there. The placer had put each gate beside its
enable's logic, at the edge of its registers' spread: in r021 a gate stood a
median 35 um (at most 75 um) from their centre, while the registers spread
over a median 99 um (half the perimeter of their box), so one side of the
tree below it was long. At the centre the enable, which loads one pin, takes
the long wire instead. The own check ``make check-gate-placement`` holds each
gate inside its registers' box and within 15 um of their centre.

The tree balance step treats ``clk_gate_root`` as a fifth tree. The trees
below the gates differ, though: a gate's registers arrive anywhere in a band
of about 80 ps, by the gate's distance from the entry and the size of the
tree below it. So the gates' tree meets the others by its latest gate (the
middle of that gate's registers' arrivals), and every other gate is then
balanced on its own in a second routed trial against the middle of the window
of clk_lnk's ungated registers, rather than their mean, since the skew limit
takes the latest register against the earliest, gated or not. A gate whose
registers' middle comes more than 5 ps early gets delay cells until it is
within 8 ps; one more than 12 ps late would take its clock from one level up
the gates' tree (none in r022).

The delay cells sit between the gate and the one buffer that it drives, so
they switch only while the gate is open: under 5% of the cycles for the
ring's and headers' gates at the workload, 42% for the packer's. Ahead of the
gate they switched on every cycle, and in r021 86 of them (``BUFx2``, about
2.2 uW each) drew 0.19 mW of the clock group. They are the kit's hold
buffers, from the slowest that fits the missing delay (``HB4xp67`` to
``HB1xp67``, 20 to 90 ps), and a ``BUFx2`` where less than the fastest of
them is missing; each step is measured at a register below the gate, so that
the slow edge of a hold buffer into the next cell counts. The macros' clock
buffers went from ``BUFx16f`` to ``BUFx12f``, which is as fast into a macro
pin's 25 fF for a fifth less energy.

The packer's gates are cloned per 64-bit lane (four on ``line_start``, eight on
``line_finish``), so that each sits by its lane's flops instead of one gate
pulling a long net across the data macros' row.

A gate's clock arrives at the gate ahead of its registers by the gate and the
small tree below it (about 70 ps at the slow corner), and the gate needs about
65 ps of setup against the scan flop's 30 ps. An enable path therefore has
about 100 ps less than the select path it replaces, and about 20 ps more of
on-chip variation, since the gates' tree parts from clk_lnk's at the pin. The
enables come from the slot and pack cycles' registers through a rank compare
and a row decode (ring), the allocation (headers and tags) or the phase
(packer). Their checks are setup checks at the gates' ``ENA`` pins, held to
the same margins as every other path at both corners. In r019 the worst of
them had 154 ps at the slow corner (an entry header's gate, from the
scanner's slot count), where the block's worst path had 78 ps. With the delay
cells behind the gates, a gate's clock comes earlier still by what they add
(up to about 75 ps): in r022 the worst enable had 110.7 ps at the slow corner
(an entry tag's gate, from the same slot count), against 162.9 ps in r021,
and the block's worst path 80.7 ps.

Scan and test mode
~~~~~~~~~~~~~~~~~~

In shift, ``scan_en`` opens every gate, so the 8 chains shift through every
gated flop at every edge. In capture ``scan_en`` is low and each gate follows
its functional enable, which is built from scanned registers. Up to release 1.2
the constraints held ``scan_en`` at 0 or 1 in each mode, so its transition
was timed in neither. From 1.3 the test mode leaves it free and times it (see
Test mode timing).

The gated registers belong to clk_lnk's tree for the chains: the gates' tree
starts at the same pin and is balanced to the same arrival, so a chain takes
no lockup latch between gated and ungated flops, and those links are repaired
for hold like any other. The chains keep the flops of one gate next to each
other, so that few links join registers whose clock paths part at the pin,
and every chain starts on an ungated flop.

The timer passes no rising edge through an integrated gate whose test enable
is held at 1. Up to release 1.2, when the shift constraints held ``scan_en``
at 1, the shift-mode sessions of the flow and of the own clock checks left it
free, so that the gated registers were timed and repaired in shift, and the
sign-off timed them itself (in r019 its shift reports hold paths launched at
gated ring flops, with the clock through the gate). From 1.3 the constraints
leave it free, and every session reads them as they are. Since the chains start on ungated flops and end on
clk_ring flops, no scan port's own path passes a gate, and the shift-mode
timing models of the hand-off need no such step.

Cross-ratio paths through gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dq_wdata`` and ``hq_wdata`` are launched on gated clk_lnk registers and
written into the data and header macros on clk_mem. These paths keep their
one clk_lnk period, and their launch clock now passes a gate, so their launch-to-capture skew
is counted from the gated registers' arrival. Their gates open only with
``line_finish`` or the header writes, which are qualified by the clk_lnk phase
where clk_mem falls (``mem_phase``), also while the link side is held in reset
or flushes. So the rule that every register a clk_mem macro reads changes only
at that edge still holds with the gates in. The cross-ratio report of the
release run lists them with the others. The token return and the header
macro's clk_fab read have no gate on either side.

Area at release 1.2
~~~~~~~~~~~~~~~~~~~

With the first 94 gates synthesis gave 31,227 cells and 8,463.5 um2, against
38,020 cells and 9,312.9 um2 for release 1.1 (9.1% less area). The selects were
mostly inverting ``OAI22`` and ``AO32`` cells (5,952 fewer), and 792 inverters
that fed their enables went with them. With the ring's data groups and the
tags' gates release 1.2 synthesizes to 32,344 cells and 8,560.7 um2. The routed design at the locked outline came to 49.3%
utilization, below the 50 to 54% window, so the outline is drawn again for
52% (see Floorplan). No cell is added to hold the figure.

Speed grades
------------

From release 1.3 one layout serves two speed grades. The 1.0 GHz grade is the
one the block was built for. The 900 ps grade runs clk_lnk at 0.9 ns
(1.11 GHz), clk_mem at 1.8 ns and clk_fab at 3.6 ns. clk_ring and scan shift
keep their 5 ns and 10 ns, and every other requirement stays as it is.

.. list-table::
   :header-rows: 1

   * - grade
     - clk_lnk
     - clk_mem
     - clk_fab
     - setup uncertainty
   * - 1.0 GHz
     - 1.0 ns
     - 2.0 ns
     - 4.0 ns
     - 30, 60, 120 ps
   * - 900 ps
     - 0.9 ns
     - 1.8 ns
     - 3.6 ns
     - 27, 54, 108 ps

The port budgets are the same absolute times at both grades (PHY beat
400 ps, ``tx_*`` 450 ps, DRAM 900 and 800 ps, fabric 2.0 ns, ring 2.5 ns), and
so are the insertion, skew, SLVT, utilization and IR-drop targets. Hold
uncertainty is 10 ps at both. A hold check compares the same two edges at
either period, so the grades have the same hold checks, and the 900 ps
grade is the harder one in setup on every path. We therefore build the
layout against the 900 ps grade and sign it off against both.

``constraints/rpe_func.sdc`` holds the 1.0 GHz grade.
``constraints/rpe_func_900ps.sdc`` sets the period to 900 ps and reads it, so
the grades cannot drift apart. Everything that the specification ties to
the period follows it: the divided clocks at 2 and 4 times clk_lnk, the
setup uncertainties at 3%, the one-period bounds on the reset pins and the
ring crossings, and the scan inputs' 30% in the functional mode. Synthesis
and the flow read the 900 ps file. The test mode's constraints are shared.

Release 1.2 at 900 ps
~~~~~~~~~~~~~~~~~~~~~

Release 1.2's routed database (r022, rebuilt from c03d5b6) was timed by the
sign-off's timing check against the 900 ps limits, in both modes and at both
corners. Setup failed at 16 of 23,010 functional endpoints at the slow
corner, by at most 16.3 ps. Nothing failed at the fast corner, and hold was
the same as at 1.0 GHz (+15.0 ps at the fast corner, a scan link in the
scanner). By class, at the slow corner:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - failing
     - worst setup slack
     - under 100 ps
   * - expected-sequence loop (``expect_seq``)
     - 96
     - 12
     - −16.3 ps
     - 48
   * - staging (``free_packets`` from the packer's head pointer)
     - 11,186
     - 1
     - −7.2 ps
     - 50
   * - CRC combine (``sum_residue``)
     - 1,050
     - 1
     - −4.0 ps
     - 145
   * - macro inputs from ``dram_ready`` (header read address)
     - 115
     - 1
     - −2.1 ps
     - 30
   * - packer (``line_rows`` from ``line_ptr``)
     - 2,010
     - 1
     - −1.1 ps
     - 208
   * - gate enables (``ENA``)
     - 110
     - 0
     - +13.7 ps
     - 92
   * - rest of the sequence checker
     - 162
     - 0
     - +13.7 ps
     - 34
   * - token counters
     - 280
     - 0
     - +35.8 ps
     - 29
   * - ``tx_*`` outputs
     - 21
     - 0
     - +185.5 ps
     - 0
   * - 512-bit queue write into the clk_mem macros
     - 837
     - 0
     - +295.1 ps
     - 0

Every failing path was short by under 2% of the period, and each was a path
that synthesis and repair had left in RVT or LVT at 1.0 GHz because it met
timing there. The worst one, the expected-sequence loop, runs from
``hdr_taken`` through 20 cells to ``expect_seq``: 100 ps of clock-to-output,
761 ps of logic and 18 ps of setup, against 900 ps less 27 ps of
uncertainty and 10 ps of clock skew after pessimism removal.

Budgets at 900 ps
~~~~~~~~~~~~~~~~~

The budgets at the slow corner with derates, from the paths of r022 at
900 ps. Clock-to-output is that of the launching cell, skew is the capture
clock's arrival less the launch clock's after pessimism removal.

.. list-table::
   :header-rows: 1

   * - class
     - period
     - clock-to-output
     - setup
     - uncertainty
     - insertion and skew
     - left for logic
   * - clk_lnk register to register (loop, staging, CRC, packer)
     - 900 ps
     - 75 to 100 ps
     - 18 to 35 ps
     - 27 ps
     - −10 to −40 ps of skew
     - 700 to 770 ps
   * - gate enables
     - 900 ps
     - 75 to 100 ps
     - 63 to 71 ps at ``ENA``
     - 27 ps
     - the gate's clock leads its registers by up to 75 ps
     - about 630 ps
   * - queue write into clk_mem macros
     - 900 ps (one clk_lnk period)
     - 75 to 100 ps
     - the macro's, with 10% derate
     - 27 ps
     - −10 to −40 ps
     - about 700 ps
   * - ``tx_*`` outputs
     - 900 ps
     - 75 to 100 ps
     - 450 ps outside the block
     - 27 ps
     - counted from the registers' mean arrival
     - about 330 ps to the pin
   * - ``dram_ready`` into clk_mem
     - 1.8 ns
     - 900 ps outside the block
     - the macro's or the flop's
     - 54 ps
     - counted from ``dram_clk``
     - about 800 ps
   * - clk_mem to clk_fab (header macro written on clk_mem, read on clk_fab)
     - 1.8 ns
     - the macro's, with 10% derate
     - 18 to 35 ps
     - 108 ps
     - −10 to −40 ps
     - about 1.5 ns
   * - token return (clk_mem or clk_fab into clk_lnk)
     - 900 ps (one clk_lnk period)
     - 75 to 100 ps
     - 18 to 35 ps
     - 27 ps
     - launched up to 30 ps late on a divided tree
     - about 710 ps

The port budgets count from the registers' mean clock arrival, so the tree's
insertion is not taken from them. The ``tx_*`` registers keep about 190 ps at
900 ps, and no early clock branch is needed for them.

Fixes
~~~~~

Each class fits its budget without a change to the RTL: the deepest path, the
expected-sequence loop, needs 16 ps out of 761 ps of logic, which one step
of threshold voltage on part of its 20 cells gives. The loop keeps its four
registers (E to E+3) and its one-cycle select, and the checker already sits
in one place at the north edge, so the loop takes no placement bound. So the
fixes are the flow's own, at the cause:

- Synthesis maps for 900 ps, so the deep cones (loop, CRC combine, staging's
  counts) come out with more parallel logic.
- The flow's repair works to the same margins (40 ps of setup, 20 ps of
  hold) against the 900 ps constraints, and swaps cells to SLVT and sizes
  them where a path needs it. The SLVT share is planned at under 10% overall
  against the specification's 28%: the clock trees stay as they are (about
  80% SLVT, 1,300 cells), the sequence checker may go to about 15%, and the
  other units stay under 10%.
- Hold is repaired against the same checks as at 1.0 GHz, so the swaps to
  SLVT can only add hold buffers where they speed up a short path. The fast
  corner's hold is checked at both grades like every other figure.
- No useful skew is planned, and the trees keep the window of 1.0 GHz.

The first release run of 1.3 (r025) passed both sign-offs but missed the own
skew check in clk_mem: 51.4 ps without derates, and 82.8 ps with the 5%
derates against 80. The data macros ``g_ram[4]`` and ``g_ram[5]`` stand 26 to
38 um from their tree's nearest leaf, on the far end of that leaf's input
net, and were clocked at 339 ps, while the DRAM port registers below the
macros were clocked from 288 ps. The derates alone take 0.05 of the sum of
the two, about 31 ps. So the closure flow's ECO stage now trims the divided
trees on the routed design: while a divided domain's skew with derates is
within 4 ps of the limit, the tree cells one level above the earliest
registers' leaves go from SLVT to RVT, which has the same footprint and needs
no new routing. On r025's routed design seven such cells took clk_mem to
71.9 ps with derates by the stage's own extraction. The release run of 1.3
(r027) built the same layout, the stage moved the same seven cells, and the
own check read 73 ps with derates on the sign-off's parasitics.

A flow trial built this way from the current RTL (r023, without spare
cells) met the 900 ps grade in the sign-off's timing checks, which were the
only ones run on it: setup +65.2 ps at the slow corner (the checker's
``naks`` from ``expect_seq``), hold +17.1 ps at the fast corner in the
functional mode and +13.4 ps in the test mode (``rst_lnk_n`` into its
synchronizer), no failing endpoint in either mode, and 6.2% SLVT. The token
return, the tightest path of the cross-ratio report at 900 ps on r022
(+35.8 ps), came to +116.4 ps. The loop
came to +89.3 ps, the gate enables to +74.7 ps, the ``tx_*`` outputs to
+197.1 ps.

.. list-table:: SLVT share by unit (gates counted with the nearest register they reach)
   :header-rows: 1

   * - unit
     - r022 (1.0 GHz)
     - r023 (900 ps)
     - r027 (release 1.3)
   * - sequence checker
     - 5.3%
     - 12.7%
     - 15.7%
   * - packer
     - 2.1%
     - 7.9%
     - 9.7%
   * - registers and counters
     - 9.2%
     - 7.2%
     - 7.4%
   * - staging
     - 1.4%
     - 4.2%
     - 4.4%
   * - token counters
     - 0.8%
     - 4.2%
     - 6.1%
   * - CRC
     - 1.3%
     - 3.7%
     - 5.2%
   * - DRAM dispatcher
     - 2.3%
     - 3.2%
     - 3.2%
   * - scanner
     - 0.2%
     - 1.2%
     - 1.6%
   * - clock trees
     - 78.1%
     - 84.0%
     - 80.8%
   * - block
     - 4.04%
     - 6.23%
     - 6.68%

Power at 900 ps
~~~~~~~~~~~~~~~

Dynamic power follows the clock rate. At 900 ps the macros' own power grows
with clk_mem's rate, and the sign-off's allowance for each macro rises from
3.0 to 3.34 mW. Release 1.2's database timed at 900 ps in the sign-off's
power check drew 98.6 mW at the workload (r022 at 900 ps), against 88.9 mW at
1.0 GHz:

.. list-table::
   :header-rows: 1

   * - group
     - r022 at 1.0 GHz
     - r022 at 900 ps
     - 1.3 expected at 1.0 GHz
     - 1.3 expected at 900 ps
   * - block
     - 88.9 mW
     - 98.6 mW
     - 89.4 mW
     - 99.1 mW
   * - clock tree
     - 3.83 mW
     - 4.25 mW
     - 3.85 mW
     - 4.27 mW
   * - flops
     - 7.89 mW
     - 8.75 mW
     - 7.92 mW
     - 8.78 mW

The layout of 1.3 was expected to add about 0.5 mW at either grade, for
about 1,100 more SLVT cells, a few larger flops and about 400 more repair
buffers. That estimate gave most of it to the SLVT cells' leakage, which is
wrong: the macros leak 1.55 mW of the block's 1.63 mW, and all 1,852 SLVT
cells of r022 leak 0.07 mW, so 1,100 more add about 0.04 mW. What 1.3 really
adds is dynamic (more LVT and SLVT cells, repair buffers and large tree
buffers), and that was not estimated cell by cell. The spare cells switch
nothing, since their inputs and clocks are tied, and leak almost nothing. So 1.3 should draw about 0.5 mW (0.6%) more than 1.2 at
1.0 GHz, and 11.5% more at 900 ps. The goals in each configuration keep
1.2's maxima at 1.0 GHz (90.5, 4.0 and 8.0 mW) and scale them with the clock
rate at 900 ps (100.5, 4.45 and 8.9 mW). The IR drop grows with the power:
r022 dropped 1.23% at 1.0 GHz, and about 1.4% is expected at 900 ps, against
the 2% limit.

The release run of 1.3 (r027) measured 89.24 mW at 1.0 GHz (clock tree 3.90,
flops 7.89 mW) and 99.01 mW at 900 ps (4.32 and 8.75 mW), 0.2 to 0.1 mW under
the estimates, and an IR drop of 1.23% and 1.37%. So 1.3 draws 0.35 mW (0.4%)
more than 1.2's 88.9 mW at 1.0 GHz. With the link idle it draws 76.5 mW at
1.0 GHz (76.4 mW in 1.2) and 84.9 mW at 900 ps (``make power-idle``). All
of these rest on the macros' typical-only views and are estimates.

Test mode timing
~~~~~~~~~~~~~~~~

Up to release 1.2 the test mode held ``scan_en`` at 1, so neither its own
transitions nor the functional paths that capture takes with the dividers
bypassed were timed. From 1.3 the test mode leaves ``scan_en`` free with the
shift budget of 3 ns, and test_mode stays at 1. The timer then times shift
(scan input to scan flop) and capture (every functional path, on clk_lnk and
clk_ring at 100 MHz with the dividers bypassed) together, hold included, and
``scan_en`` to every scan flop and gate. On r022's database this mode had
32,979 endpoints and no failure: hold +15.0 ps at the fast corner, and
``scan_en`` to its 10,470 pins +18.8 ps of hold and 5.4 ns of setup. The flow's repair already saw
``scan_en`` free in this mode.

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

The outline is an L: a bounding box of 165.5 x 148 um less a notch of 55 x 65 um
at the northeast corner, where the PHY's lane-adaptation block sits. That is
24,494 - 3,575 = 20,919 um2. The rows stand 1.08 um inside the die on every
edge, so the core takes 20,232 um2.

Utilization counts standard cells, taps and macros over the core, and leaves
fill and decap out. The first outline (175 x 150 um with the same notch) was
sized from estimates: at 0.36 um2 a scan flop, 0.12 um2 a gate and 0.08 um2 a
buffer, the cells take about 8,500 um2 and the twelve macros 3,180 um2. The
first whole sign-off run (r007) measured 11,100 um2 on the routed design,
50.6% of that core. The outline was then drawn again around that area: at
173 x 148 um it gave 11,100 / 21,326 = 52.0%, the middle of the 50 to 54%
window, and releases 1.0 to 1.1 kept it (52.89% routed in r018).

The clock gates of release 1.2 took 9% of the cell area away. At 173 x 148 um
the gated design used 10,509 um2 routed (r019), 49.3% of that core, below the
window. So the L is drawn once more for 52%: 10,509 / 0.52 = 20,210 um2 of
core. The width gives way and the height stays, because the west edge is full
above the header macros (the 137 fabric and ring pins at 0.192 um start at
119.1 um and end at 145.4 um). At 165.5 um the core is 20,232 um2, which gives
51.9% for that area. The east edge comes 7.5 um closer to the data macros'
row, and the DRAM port's last pins (header bits, ending near 154 um) still
sit west of it. The notch, the pin sides and the order within every pin run
stay as they were, and each run keeps its offset from the macros or from the
notch corner that it is tied to, so only the notch's and the north edge's runs
move west by about 7.5 um.

The target holds for the routed design. From placement to routing, clock
trees, hold buffers and the last repair grew the used area of r007 by a factor
of 1.045, and that of the gated design at the new outline by 1.085, since
the hold buffers stayed while the placed cells shrank. The check of the placed
design (``make check-floorplan``) therefore holds it to 50 / 1.085 to
54 / 1.085, that is 46.1 to 49.8%, and ``make signoff`` checks the routed
design against 50 to 54%.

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

Spare cells
~~~~~~~~~~~

From release 1.3 the layout carries spare cells, so that a later functional
change can be made in metal only. They are placed after global placement in
groups of 15 cells: 36 groups, 540 cells and 71.4 um2 in the layout of 1.3. Each group holds what
our own changes have needed so far:

.. list-table::
   :header-rows: 1

   * - cells in a group
     - kind
   * - 2 ``INVx1``, ``BUFx2``
     - inverters and a buffer
   * - ``NAND2x1``, ``NOR2x1``, ``XOR2x1``
     - simple gates
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - complex gates
   * - ``AO22x1``
     - a multiplexer, with both select senses at hand
   * - 2 ``SDFHx1``
     - the design's flop (it has no asynchronous-reset flop)
   * - ``TIEHIx1``, ``TIELOx1``
     - a spare high tie, and the low tie that holds every input of the group

The logic is RVT like most of the netlist, the ties LVT like the flow's own.
No clock gate is kept spare, because the clock tree step takes every gate as
a clk_lnk sink with registers of its own.

Every point of the rows outside the macros lies within 25 um of a complete
group, and every register of the sequence checker, the register ring, the
register block with its counters, the token counters and both dispatchers
within 18 um, since functional changes land there most often. A grid of 6 by
5 points (about 27 by 29 um) gives 26 groups, after the four points in the
notch are dropped and those on a macro are moved beside it. More groups then
stand by those units wherever their registers are out of reach: in the
layout of 1.3 ten, one by the sequence checker, one by the ring, one by the
register block, six by the DRAM dispatcher's registers along the south edge
and one by the fabric dispatcher. The placement script aims at 22 and 15 um,
so that legalization keeps the groups inside the rule. The names (``spare_<group>_<kind>_<n>``) tell them apart from the
design's cells.

The spares take 0.36 points of utilization of the 20,232 um2 core and about
0.7% of the routed cell area. With them the working build of 1.3 (r024) came
to 53.59% routed, so 0.4 points (about 80 um2) of the 50 to 54% window are
left for later changes and their hold buffers. Their 540 cells are about 1% of the 48,000
placed instances that the block was sized for.

A spare flop's clock pin is tied low through its group's tie cell, like its
other inputs. It then loads no clock tree, draws no clock power and adds no
skew. A change that uses one moves that pin to a nearby leaf net of the tree.
Clocked at clk_lnk, the 72 spare flops would draw about 0.12 mW at 1.0 GHz
and 0.13 mW at 900 ps (1.36 uW of internal power each with the data held, in
the kit's typical Liberty, and 0.23 uW for 0.48 fF of clock pin at 0.7 V),
before the tree buffers that would reach them.

Area and utilization
--------------------

The specification asks for 52% utilization: standard cells with taps, and
macros, over the L's core of 20,232 um2. That is 10,520 um2 at most. The
routed design of release 1.3.1 holds 10,841 um2 (53.58%). The table splits it
by class, as ``scripts/area_classes.py`` finds them in the final DEF and the
synthesized netlist, beside release 1.2's (r022). Logic is counted at its
synthesized size, and what the layout's resizing added to it is a class of its
own. A cell of logic goes to the unit of the first register that its output
reaches. The Vt mix is the share of LVT, RVT and SLVT area in 1.3.1.

.. list-table:: Routed area by class, um2
   :header-rows: 1

   * - class
     - 1.2 (r022)
     - 1.3.1 (r029)
     - change
     - LVT / RVT / SLVT %
   * - logic, CRC
     - 617.7
     - 619.5
     - +1.8
     - 14 / 83 / 3
   * - logic, data queues
     - 36.8
     - 33.8
     - -3.0
     - 0 / 94 / 6
   * - logic, fabric dispatcher
     - 21.6
     - 22.1
     - +0.5
     - 1 / 99 / 0
   * - logic, header queues
     - 13.1
     - 17.6
     - +4.5
     - 6 / 74 / 20
   * - logic, DRAM dispatcher
     - 129.0
     - 132.5
     - +3.5
     - 7 / 89 / 4
   * - logic, packer
     - 518.0
     - 518.4
     - +0.4
     - 26 / 68 / 6
   * - logic, registers and counters
     - 168.6
     - 169.1
     - +0.5
     - 6 / 85 / 9
   * - logic, register ring
     - 33.0
     - 33.1
     - +0.1
     - 1 / 98 / 1
   * - logic, scanner
     - 144.8
     - 145.2
     - +0.4
     - 3 / 94 / 2
   * - logic, sequence checker
     - 134.4
     - 135.6
     - +1.2
     - 43 / 45 / 12
   * - logic, staging
     - 483.8
     - 485.3
     - +1.5
     - 16 / 76 / 8
   * - logic, tokens
     - 110.4
     - 111.5
     - +1.1
     - 16 / 77 / 7
   * - logic, clocks, resets, ports and the rest
     - 40.5
     - 41.0
     - +0.5
     - 
   * - flops and lockup latches
     - 3,787.4
     - 3,786.6
     - -0.8
     - 3 / 96 / 1
   * - clock gates
     - 30.5
     - 30.5
     - +0.0
     - 0 / 100 / 0
   * - clock tree cells
     - 299.4
     - 280.8
     - -18.6
     - 11 / 3 / 86
   * - setup repair buffers
     - 175.9
     - 178.8
     - +2.9
     - 15 / 60 / 25
   * - setup repair upsizing
     - 14.7
     - 11.6
     - -3.1
     - 14 / 69 / 17
   * - hold buffers
     - 598.4
     - 608.9
     - +10.5
     - 0 / 100 / 0
   * - slew, capacitance and fanout repair
     - 9.9
     - 8.0
     - -1.9
     - 31 / 43 / 26
   * - port buffers
     - 80.2
     - 78.7
     - -1.5
     - 0 / 99 / 1
   * - tie cells
     - 33.8
     - 33.8
     - +0.0
     - 100 / 0 / 0
   * - taps
     - 103.5
     - 103.5
     - +0.0
     - 100 / 0 / 0
   * - spare cells
     - 0.0
     - 71.4
     - +71.4
     - 4 / 96 / 0
   * - macros
     - 3,183.5
     - 3,183.5
     - +0.0
     - 
   * - total
     - 10,768.9
     - 10,841.1
     - +72.2
     - 
   * - utilization of the 20,232 um2 core
     - 53.23%
     - 53.58%
     -
     -

The rows are rounded, and the total is the script's sum. Release 1.2 was
already at 53.23%, so the 900 ps layout of 1.3 did not cost
the area that its timing might suggest. The 72 um2 between the two releases
are the 540 spare cells (71.4 um2). Logic, flops and repair moved by a few um2
each, and the trees lost 19 um2 when the divided trees were trimmed. The
utilization check allowed 50 to 54% until now, so neither release failed it.
From 1.4 it holds the design to the specification's 52.0%, and to 50% at the
low end.

Hold buffers are the largest class that the layout adds: 7,733 cells and
609 um2, 5.6% of the total. About 3,960 of them sit in chains of one to nine
cells ahead of the macros' inputs, which need 50 ps of hold at every corner
(975 of them ``BUFx4``), about 1,740 ahead of scan inputs and about 1,980 on
other paths. The kit's hold buffers (``HB1xp67`` to ``HB4xp67``) give 1.3 to
3.2 times the delay of a ``BUFx2`` at the slow corner, and 1.2 to 2.8 times at
the fast one, for 0.8 to 1.4 times its area, but the flow's list of barred
weak cells (``*xp*``) held them out of repair.

Measures
~~~~~~~~

The first measure was tried on r029's database after the trees, before the
first run: with its hold buffers removed and hold repaired again, 6,774
buffers and 522 um2 became 3,628 cells and 272 um2 (r030's record). The
planned measures and what the runs made of them:

.. list-table:: Measures and their saving in the routed design
   :header-rows: 1

   * - measure
     - expected
     - measured
   * - the kit's hold buffers free for hold repair, the other weak cells
       still barred
     - about -290 um2
     - -260 um2 (r030: 7,733 cells and 609 um2 became 4,953 and 349)
   * - cells with more than the setup margin downsized after the trees, hold
       repaired again
     - under -90 um2
     - none: setup repair at global routing took it back (r030), so the step
       was dropped
   * - one tie cell a macro and value, kept from design repair
     - -33 um2
     - -33 um2 (r034: 772 ties became 16)
   * - setup repaired to 25 ps in place of 40 (the 900 ps grade read 15 ps
       better at the sign-off than in the flow in r027)
     - some of the 190 um2 of setup buffers and upsizing
     - -13 um2 (r034)
   * - leaf clusters driven by ``BUFx12f`` in place of ``BUFx16f``
     - about -23 um2
     - -70 um2 (r038: 1,276 tree cells and 290 um2 became 974 and 220)

Two other tries saved nothing and were dropped: the scan chains ordered tile
by tile, against the hold buffers ahead of scan inputs (r036), and the macro
clock buffers one level up their trees (r031, review row N1). Synthesis stays
as it is. The netlist is mapped for 900 ps, but release 1.2's logic, mapped
for 1.0 GHz, was within 15 um2 of 1.3.1's, so mapping each path class to its
own period would save little. The spare cells, their groups and the reach
rule stay as in 1.3.1. The rule placed 38 groups (570 cells) in r034 to r039,
two more than in 1.3.1, since the placement of the DRAM dispatcher's
registers changed.

Hold is repaired to the same 20 ps margin at the fast corner, in both modes.
A hold buffer has a larger delay spread between corners than a ``BUFx2``, and
that spread falls on paths with setup slack to spare, since hold repair only
pads paths that meet setup.

Clock margins
~~~~~~~~~~~~~

The trees are planned to sit at least 5 ps inside every skew limit in both
modes and at least 10 ps inside each insertion limit, with derates: 75 ps of
skew, 340 ps of clk_lnk insertion and 410 ps of divided insertion. Release
1.3.1 had 71 ps in the functional mode (clk_lnk group), 79 ps in test mode,
75 ps between clk_lnk and clk_mem registers, and 346 ps of clk_lnk insertion
(r029, slow corner, with derates).

In test mode every clock comes from clk_lnk, so the check takes all of its
sinks as one group: the macros' clock pins on the divided trees, the lockup
latches on clk_fab and the clk_lnk registers. The latest sink was a data
macro's read clock (334 ps without derates, 351 with), and the earliest a
lockup latch on clk_fab (286 and 272 ps). In the functional mode the two sit
in different groups. Each macro clock pin has a buffer beside it, driven from
the input net of the nearest leaf cell. That leaf is up to 38 um away from a
data macro's pin, and the macros came 15 to 30 ps after the registers around
them. The plan was to drive the macro buffers from one level higher in their tree.
That overloaded one clk_mem net and moved a header macro from the latest
sink to the earliest (r031, review row N1). Each macro buffer now stands
beside its leaf and drives the wire to the macro pin (r033), and with the
leaf clusters on ``BUFx12f`` the macros' pairs came to 65 ps and the test
mode's group to 75 ps (r038, the own check's extraction).

clk_lnk's insertion follows the balance. The trees meet at the mean of the
latest ratio tree, clk_mem's (315.5 ps in r029), and delay cells ahead of
clk_lnk's root stop within 7 ps of it. In r029 the last cell overshot to
321.6 ps, and the latest clk_lnk register, a staging ring register behind its
gate, came 7 ps later still (329 ps, 346 with derates). The gates are balanced
against the middle of clk_lnk's registers and only moved up a level when 12
ps late. From r032 on they aim 4 ps before the middle. The insertion still
read 332 to 346 ps with derates between runs (r033, r034, r038), its latest
sinks staging ring registers behind their gates, so the planned 10 ps margin
is not met (see the release run's record).

The margins cost no tree cells: the macro buffers moved, and the leaf
clusters took smaller cells, which also draw less clock power.

Power
~~~~~

The power goals are 1.3.1's totals, 89.25 mW at 1.0 GHz and 99.02 mW at
900 ps (r029), with the clock tree within 4.0 and 4.45 mW and the flops within
8.0 and 8.9 mW, as at 1.3. Fewer and smaller cells switch less: about 2,600
fewer hold cells on data that toggles at the workload, and smaller leaf
buffers in the trees. The flops are unchanged.
