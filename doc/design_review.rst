Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked from the requirements and the plan alone. Each row below is a case that
broke the plan as first written, with the fix now in the plan and the test or run
that covers it. A second reading of the plan against the requirements gave the
cases marked S1 to S6, and the search over mixed bursts in the link unit's bench
gave S7, which changed the staging depth.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``fab_ready`` low, 33 management writes of one payload segment each
       fill channel 3's 64-word macro at two words a packet, so packet 33 is
       nak'd while the transmitter still holds tokens, and the freed words later
       return twice the tokens spent.
     - serious
     - Channel 3 holds 32 two-word records, one header token per record and no
       data token.
     - bench run ``test=stalls`` (40 management writes with ``fab_ready`` low and
       a token balance check); token model in the protocol models
   * - R2
     - With the write pointer under ``rst_lnk_n`` and the read pointer under
       ``rst_mem_n``, a reset of one side alone makes the dispatcher send stale
       entries or resend delivered ones and return extra tokens.
     - serious
     - Both pointers of a queue live in the draining domain under its reset; the
       link side keeps in-use counts and reloads them after its own reset.
     - bench runs ``test=rst_lnk``, ``test=rst_mem``, ``test=rst_fab``; reset
       cases of the protocol models
   * - R3
     - A ring reset in the middle of a write to a clk_fab register clears the
       request data while the domain already sees the request, so the register
       takes zeros or a mix of old and new bits.
     - serious
     - The crossing's request, data and acknowledge registers are outside
       ``rst_ring_n``; in reset the node ignores ``ring_in``; an access to a
       domain in reset completes at once with a defined value.
     - bench run ``test=rst_ring``
   * - R4
     - A dispatcher that holds a presented packet until its ready lets one
       channel whose ready stays low stop the other two, and the block can
       deadlock.
     - serious
     - A channel is offered only if its ready was high in the last cycle, and an
       offer whose ready fell may be withdrawn.
     - bench run ``test=stalls`` (``dram_ready[0]`` low under traffic on all
       three channels)
   * - R5
     - In shift mode the test mux skips the divider's clock-to-output, so the
       divided sinks arrive 40 to 150 ps before the clk_lnk sinks of the single
       shift clock.
     - serious
     - A delay matched to the divider's clock-to-output at both corners sits on
       each mux's bypass leg; the skew script runs in both modes.
     - skew check in ``shift`` at the slow and fast corners on the routed
       database (run r005: shift-mode clk_lnk group 52 ps without derates)
   * - R6
     - Divider flops clocked near the pin read 320 ps of skew against the other
       clk_lnk sinks, and logic reading them needs about 250 ps of hold delay.
     - serious
     - The divider flops stay out of clk_lnk's balance group with a written
       reason; ``lnk_sync`` is captured in a balanced port register; balanced
       phase registers give the clk_lnk units the phase.
     - phase-tracking assertions in the clock generator, run in every bench
       run; bench run ``test=sync``
   * - R7
     - A sink window of 280 to 340 ps misses the 350 ps insertion limit once
       derated, and the divider path in RVT takes 122 to 152 ps.
     - serious
     - Window of 275 to 325 ps at the slow corner without derates; divider,
       muxes and divided trunks in SLVT, counted in the 28% share.
     - insertion and skew check on each routed database (run r005: every ratio
       sink between 268 and 326 ps at the slow corner without derates)
   * - R8
     - Sixteen 48-byte packets back to back need 25 to 26 payload segments of
       staging against 24, and every stage added before the checker needs
       about 2.7 more.
     - serious
     - 40 payload segments, a room check that counts tentative entries, and
       added stages only after the checker.
     - bench run ``test=bursts``
   * - R9
     - With one ack per packet, a burst of 16-byte packets ends two packets a
       beat and the eighth ack leaves 11 cycles after its last beat.
     - serious
     - Cumulative acks with the highest accepted sequence number; a nak carries
       the expected number.
     - bench run ``test=acklat``; protocol models
   * - R10
     - With only clk_lnk and clk_ring in the abstract, DRAM data from a clk_mem
       register is timed at the top as a 1 ns clk_lnk arc, and nothing gives the
       neighbours the clk_mem phase.
     - serious
     - ``dram_clk`` and ``fab_clk`` are forwarded as generated clocks on their
       ports, and the DRAM and fabric budgets count from them.
     - sign-off timing with the forwarded clocks (run r005); abstract and
       Liberty views (not built yet)
   * - R11
     - An L of 170 x 150 um less the notch gives 50.1% for the plan's own area,
       and hold buffers at the macro inputs were under-booked.
     - minor
     - Write masks tied high in the RAM wrappers, hold buffers booked, first
       outline 175 x 150 um with a 55 x 65 um notch.
     - cell count at first synthesis (run r001) and utilization at placement
       and after routing (runs r003 and r005)
   * - S1
     - Eight 16-byte packets then eight 80-byte packets in one channel: the short
       headers take 16 cycles to write, and the long packets behind them fill 48
       payload segments against 40, so a packet with valid tokens is nak'd.
     - serious
     - Payload lines are written in packet order independently of headers that
       wait; a header is written after its line.
     - bench run ``test=bursts`` (mixed bursts)
   * - S2
     - A controller that grants channels 0 and 1 in alternate cycles, or that
       raises ready only after seeing valid, never completes a transfer with a
       dispatcher that offers only channels whose ready was high last cycle.
     - serious
     - The interface specification requires that ready never waits for valid
       and stays high until a transfer on its channel; the bench's controller
       model obeys and asserts both rules.
     - bench assertions on the DRAM model in every run
   * - S3
     - A memory-side reset with a channel 0 packet still in staging returns its
       token in the reset's return, then again when the packet is queued and
       freed after the reset, so the in-use count goes below zero.
     - serious
     - A drain-side reset discards that side's packets in staging and in the
       packer, and its tokens are returned only once these are gone.
     - bench run ``test=rst_mem`` with packets in staging
   * - S4
     - Channel 3's write pointer on clk_fab cannot follow two records written in
       two clk_mem cycles of one clk_fab period, so the second overwrites the
       first, which was already acked.
     - serious
     - Channel 3's write pointer is a clk_mem register cleared by the clk_fab
       reset; a record takes two clk_mem cycles and the pointer advances after
       its last word.
     - bench run ``test=stalls`` (back-to-back management packets)
   * - S5
     - A replayed packet 6 in front of a new packet 7 is dropped by a rollback of
       the staging write pointer, which also removes packet 7 after it was
       accepted and acked.
     - serious
     - Each staged packet has its own start position and keep or drop mark; a
       drop releases only that packet.
     - bench run ``test=errors`` (replay followed at once by a new packet)
   * - S6
     - A 2-bit counter restarted at zero makes clk_fab rise on clk_mem's falling
       edges, while divide-by-2 and divide-by-4 generated clocks assume common
       rising edges, so a 1 ns path is signed off at 2 ns.
     - serious
     - clk_fab toggles only at clk_mem rising edges, so every clk_fab rising edge
       is a clk_mem rising edge; the generated clocks are defined to match.
     - bench run ``test=sync`` checks the edges at the ports; phase assertions
   * - S7
     - Seven to eleven packets of 24 to 40 bytes followed by packets of 64 to 80
       bytes, all in one channel from empty: each packet with payload costs one
       line write per clk_mem cycle, so the long packets' payload waits behind
       the short ones and needs 48 to 56 segments against 40.
     - serious
     - Staging holds 64 payload segments, and segments are reserved as they
       arrive rather than for the whole packet at its header.
     - unit bench search over two-size bursts at both clk_mem phases; bench run
       ``test=bursts`` (mixed bursts)

ECO 1 review
------------

The change request of release 1.1, the interface specification with its new
section on the CRC check and its count, and the ECO plan were reviewed by a
reviewer who had no part in the plan. The reviewer traced both netlists, ran
equivalence of the ECO netlist against the synthesis of the patched RTL, and
probed the checker and the register port in a unit simulation. Each row is a
case that broke the plan or the specification as first written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The ECO patch held only the RTL change. On the patched RTL the reference
       model still counted a mismatch only with the check enabled, so run
       ``test=ring`` read ``CRC_ERROR_COUNT`` one above the model; the run
       ``test=errors,crc_count`` did not exist and the configuration's fault
       patch was missing.
     - serious
     - The patch holds the model's new rule, the test ``crc_count`` and the
       bench's list of tests in one run; the fault puts the count's gating back.
     - every bench run of the ECO configuration; its fault
       ``eco1_gated_count``
   * - E2
     - A write to ``CRC_ERROR_COUNT`` against a mismatch of a beat ending at edge
       n: loaded at n+5 or n+6 the mismatch is counted, at n+7 it is lost. The
       specification named only the checker's cycle, so a reader expected the
       loss at n+5. A load also drops every event of its edge, up to three.
     - minor
     - The specification gives the counters' edge (n+7) and says that a write
       loaded there replaces all of that edge's events.
     - unit bench ``rpe_eco1_edges_tb`` (write swept from n+5 to n+9, one and
       three mismatches)
   * - E3
     - ``NAK_COUNT`` moves at edge n+8, one edge after the other counters, while
       the specification said all counters of a beat move together.
     - minor
     - The specification names the exception.
     - unit bench ``rpe_eco1_edges_tb``
   * - E4
     - A write sets bit 0 with the new value arriving at edge M, and a
       mismatching packet's verdict loads at M: release 1.0.1 accepted it
       uncounted, 1.1 naks and counts it. The change request says nothing
       changes with the check enabled.
     - minor
     - Kept in releases 1.1 to 1.3, where the checker's cycle alone decides.
       Release 1.3.1 restores 1.0.1's judgement at both write edges with
       ECO 2, a copy of the enable one cycle late made of spare cells in
       metal only (``doc/eco2.rst``); the review of that change is rows M1
       onwards.
     - ECO 2's unit bench (``make eco2-unit``: write swept over the verdict
       edge both ways, one and three mismatches), its bench run
       ``errors,crc_count`` with the fault ``eco2_edge_restored``, and the
       sign-off of ``signoff/rpe_eco2.toml`` at both grades
   * - E5
     - After a slot overflow the rest of the beat is ignored, so a packet there
       with a good frame and a bad CRC produces no verdict and is counted
       nowhere, against "every packet with a CRC mismatch".
     - minor
     - The rule is stated for packets that the block resolves, and Framing
       errors says that the ignored rest of a beat enters no counter.
     - specification only; the reviewer's probe of the front end showed the
       case, and no committed test places a mismatch behind an overflow
   * - E6
     - The plan said the four AND pins need a tie cell. Strapping each pin to
       another input of its own AND gives the same function without one.
     - minor
     - The plan says so, and keeps the tie because the change needs new cells
       anyway.
     - sign-off's frozen check and goals (cells added 3)
   * - E7
     - The script ran repair only on negative slack, while the plan said it
       works to the closure flow's margins (40 ps setup, 20 ps hold).
     - minor
     - The script compares the six changed registers with the margins, and the
       rest of the block with zero, since some untouched endpoints already sit
       at 17.2 ps of hold at the flow's extraction.
     - ECO stage log (changed registers 36 ps hold or more, no repair)

Clock gating review
-------------------

The clock gating of release 1.2 changes the clock architecture, so its plan
(the plan's section Clock gating, with the requirements and the interface
specification) was reviewed by a reviewer who had no part in it. The reviewer
worked the cases through the documents and checked figures against the kit's
gate cell, with small netlists in the timer and the simulator. Each row is a
case as the reviewer put it, with what the runs then showed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - With ``scan_en`` held at 1 the timer passes no rising edge through a
       gate, so in shift the paths into and out of the 5,888 gated flops,
       the scan links between gate groups among them, would go untimed, and
       so would the shift-mode views at the top.
     - serious
     - The sign-off times the gated registers in shift: its shift reports
       of r019 hold paths launched at gated ring flops, with the clock through
       the gate. The flow's and the own checks' shift sessions leave
       ``scan_en`` free. Chains now start on ungated flops and end on clk_ring
       flops, so no scan port's path passes a gate and the shift views keep
       every port arc.
     - sign-off shift timing (r019, r020); chain report; views check and top
       trial (r021, r022)
   * - G2
     - A gate's clock leads its flops by about 77 ps and the gate needs 63 to
       71 ps of setup, so an enable has about 130 ps less than the select path
       it replaced. Any 1.1 staging select path with less than that slack
       fails at the gate's ``ENA``.
     - medium
     - The plan gives the enable's budget. The enables are checked like every
       other path, at both corners.
     - r019: worst ``ENA`` setup +154 ps at SS (block worst +78 ps), hold at
       ``ENA`` +125 ps or more at FF; r021: +162.9 ps setup, +108.1 ps hold;
       r022, with the delay cells behind the gates: +110.7 ps setup (block
       worst +80.7 ps), +149.7 ps hold
   * - G3
     - The gates' tree is balanced by its mean arrival only, which bounds no
       register's insertion or skew. Between ungated and gated clk_lnk flops
       a pair can need about 88 ps of hold, as the 77 ps offset of the first
       trial did when hold repair ran out of buffers.
     - medium
     - The gates' tree is balanced by its latest gate, and then each gate on
       its own against the middle of clk_lnk's ungated registers: early gates
       get delay cells behind them, late outliers move up a level (r021
       balanced by the gate at nine tenths of the range against clk_lnk's
       mean, with the delay cells ahead of the gates). The own skew and
       insertion check counts every gated register and found the first
       balance short (r020: 110 ps skew, 358 ps insertion with derates).
     - own clock check, r021: clk_lnk 49 ps skew (79 with derates),
       insertion 326 ps (342 with derates), cross-ratio pairs 76 ps at most;
       hold +15.7 ps at sign-off; r022: clk_lnk 38 ps skew (68 with
       derates), insertion 320 ps (336 with derates), cross-ratio pairs 71 ps
       at most, hold +15.0 ps at sign-off
   * - G4
     - A link reset that acts at an edge where clk_mem rises would clear a
       queue write register at that edge, so a zero-delay simulation and the
       silicon would disagree on one queue write.
     - medium
     - No change: the write enables and the gated data registers load only
       when ``mem_phase`` is set, also while the link side is in reset or
       flushes, so none of them changes at a clk_mem rising edge. The plan now
       says so.
     - bench runs ``test=rst_lnk`` and ``test=sync`` on RTL and netlists
   * - G5
     - The plan puts a lockup latch wherever a chain changes clock tree, and
       the gates' tree parts from clk_lnk's at the pin, yet the chains add
       none there.
     - minor
     - The plan says that gated registers belong to clk_lnk's tree for the
       chains, and that the links are repaired for hold instead.
     - scan shift simulation through every chain; shift hold at sign-off
   * - G6
     - The outline is locked, yet the plan draws it again, and its floorplan
       text still derived 173 x 148 um. About 1,000 of the 6,793 fewer cells
       were not explained by the removed selects.
     - medium
     - The outline is drawn again for the specification's 52%, within the
       locked area's maximum, with the notch, pin sides and pin order kept;
       the plan and the integration notes give the derivation. The other
       cells were 792 inverters that fed the selects' enables and a few
       reshaped gates.
     - own utilization check at 165.5 x 148 um (a trial 52.0%; 53.2% in r021
       and r022); pin order check; top trial (r021, r022)
   * - G7
     - ``scan_en`` is held in both modes, so its path to the gates' and the
       flops' test enables is timed in none, while capture needs it to fall
       in time.
     - minor
     - From release 1.3 the test mode leaves ``scan_en`` free with the shift
       budget, so shift, capture with the dividers bypassed and ``scan_en``
       itself are timed at 100 MHz, hold included. Up to 1.2 the tester had
       to settle it before the capture edge.
     - the sign-off's test mode timing at both corners: on r022's database
       32,979 endpoints, ``scan_en`` to 10,470 pins with +18.8 ps of hold and
       5.4 ns of setup; the release run of 1.3 (r027: no failing endpoint
       in the test mode at either corner, hold +13.2 ps at ``rst_lnk_n``)

Speed grade review
------------------

The 900 ps grade of release 1.3 was reviewed by a reviewer who had no part in
its plan, with the requirements, the design plan (Speed grades, Spare cells)
and the interface specification. The reviewer recomputed the ratio-path and
port budgets at 0.9, 1.8 and 3.6 ns and compared them with the sign-off's
timing reports of r022 at both grades and of the trial r023 at 900 ps, grouped
by launch and capture clock in both modes and at both corners. The power
table was checked against r022's power check at 900 ps and its instance
list, and Vt, cell types and cell area were counted in both netlists. The
loop's budget, the class table, r023's figures, the SLVT shares, the
``scan_en`` figures, the spare cells' area and the scaled power goals matched
their sources. Each row is a case as the reviewer put it, with what was done
and what the runs then showed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The budget table put the token return with clk_mem to clk_fab, at
       1.8 ns with about 1.5 ns for logic. It is a path from clk_mem or
       clk_fab into clk_lnk, timed at one clk_lnk period: ``hq3_free`` to
       ``u_hdr3.room[1]`` had +132.8 ps on r022 at 1.0 GHz and +35.8 ps at
       900 ps, under the flow's 40 ps margin. About 710 ps is left for logic.
       An older section still said that the queue writes keep 1 ns.
     - medium
     - The token return has its own row (900 ps, 27 ps, launched up to
       30 ps late on a divided tree, about 710 ps for logic), and the older
       text says one clk_lnk period.
     - own cross-ratio report at 900 ps; sign-off setup at the slow corner
       at 900 ps (r023: token return +116.4 ps; r027: +189.5 ps)
   * - V2
     - With ``scan_en`` free, capture times the ring crossings as
       single-cycle paths between clk_lnk and clk_ring, whose pins the test
       constraints put in phase with no skew. In r023 at the fast corner the
       hold slack was +15.2 ps from clk_lnk to clk_ring (43 endpoints) and
       +22.6 ps the other way (371 endpoints). Nothing bounded the skew
       between the two pins at a top, so more than about 15 ps would fail
       capture in silicon while the block signs off.
     - medium
     - The test constraints carry 10 ps more hold uncertainty between the two
       clocks (20 ps in all), which the flow repairs to. The interface
       specification and the integration notes require the two pins to rise
       within 10 ps of each other in test mode.
     - sign-off hold in the test mode at the fast corner (on r024's database
       before repair, with the extra 10 ps: +9.6 ps; r027: the test mode's
       worst hold +13.2 ps, at ``rst_lnk_n``, no failing endpoint)
   * - V3
     - The expected 0.5 mW of 1.3 was mostly put down to the leakage of about
       1,100 more SLVT cells, said to leak a third of the block's 1.6 mW. In
       r022 at 900 ps all 1,852 SLVT cells leak 0.072 mW, and the macros
       1.547 mW of 1.628. What 1.3 adds is dynamic (more LVT and SLVT cells,
       repair buffers, larger tree buffers) and was not estimated. The goals
       on the flops leave 1.7% (900 ps) and 1.4% (1.0 GHz), and IR drop at
       900 ps was scaled, not run.
     - medium
     - The plan's leakage sentence is corrected. The goals stay as written
       before the first sign-off, and the power and IR-drop checks of both
       grades measure them.
     - sign-off power and IR drop at both grades (r024; r027: 89.24 and
       99.01 mW, flops 7.89 and 8.75 mW, IR drop 1.23% and 1.37%)
   * - V4
     - At the 165.5 um outline r022 measured 53.23% routed, and the spares
       add 0.36 points, so 1.3 comes to about 53.6%, 0.4 points (about
       80 um2) under the 54% ceiling. A later change or more hold buffers
       must fit in that.
     - minor
     - The plan states the measured figure with the spares in and the
       headroom left; the window is the specification's and stays.
     - own utilization check (r024: 53.59%; r027: 53.58%)
   * - V5
     - The plan gave r023's hold as +17.1 ps in either mode, but the test
       mode read +13.4 ps (``rst_lnk_n`` into ``u_rst_lnk.meta``, an input
       with 0 ps minimum delay). With the 4 to 6 ps that a top adds, about
       7 ps remain.
     - minor
     - The plan quotes both modes. The input is covered at a top by the
       models' hold guard (4.5 ps); the flow's repair is unchanged.
     - sign-off hold in the test mode at the fast corner; the scratch top's
       timing comparison of the shift models
   * - V6
     - The interface specification gave only 1.0 GHz, 500 MHz and 250 MHz
       for clk_lnk, ``dram_clk`` and ``fab_clk``, so a neighbour reading it
       would expect a 2.0 ns ``dram_clk`` at the 900 ps grade.
     - minor
     - The specification gives both grades' rates, and the test mode's pin
       relation of V2.
     - the bench's workload run at ``+period_ns=0.9`` in the 900 ps grade's
       sign-off (power check)
   * - V7
     - The plan said that r023 met the 900 ps grade at the sign-off, but only
       the timing checks ran on it; power, IR drop, crossings, equivalence
       and the 1.0 GHz grade did not, and no cross-ratio report was made on
       trees that had changed (r022's tightest skew was already 71 ps with
       derates against 80).
     - minor
     - The plan says that only the timing checks ran on r023. The whole
       sign-off of both grades and the own cross-ratio reports run on the
       release database.
     - ``make signoff`` at both grades on the release database (r027)

ECO 2 review
------------

The interface specification's new table, the ECO plan (``doc/eco2.rst``), the
ECO stage and configuration and release 1.3's reports (r027) were reviewed by
a reviewer who had no part in the plan, with the trial database and its
sign-off at 900 ps (r028). The reviewer ran the sequence checker and the
register block of 1.0.1, 1.3 and the patched 1.3.1 side by side in a unit
simulation, with writes of ``LNK_CTRL`` bit 0 taking effect at every edge from
n+2 to n+6 in both directions, and beats of one mismatch, three mismatches,
and mismatches beside good packets, framing errors, replays and packets ahead
of E. Every counter and every ack and nak of 1.3.1 matched the table, and
equalled 1.0.1's at every write edge, the count with the check off aside; 1.3
differed from it only at n+4, as the specification says. The reviewer also
checked the trial netlist's spare cells against their Liberty functions. Each
row is a case as the reviewer put it, with what was done.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - At review the ECO's patch, its fault patch and ``make/eco2.mk`` were not
       yet in the tree, while ``make/eco2.mk``, the plan and the
       configuration's fault table named them, so ``make eco2-src`` from a
       clean clone would stop at the patch.
     - serious
     - The patch (RTL, reference model, bench and unit bench), the fault
       patch and the make include are committed with the stage.
     - ``make eco2-src`` in CI from a clean clone; the release run r029 from a
       fresh clone
   * - M2
     - The copy that was reviewed held only the RTL change, so its unit bench
       was ECO 1's. For a write that takes effect at edge n+4 it expects the
       new value to decide and ``CRC_ERROR_COUNT`` to step by one, while 1.3.1
       accepts that packet uncounted, so ``make eco2-unit`` would fail on the
       patched RTL and its bad input would pass.
     - serious
     - The patch's unit bench takes the verdict's and the checker's values
       apart and expects 1.0.1's judgement at both edges, with a case of three
       mismatches at the edge. It fails on the frozen RTL.
     - ``make eco2-unit`` (UNIT PASS) and ``make check-bad-eco2-unit`` (the
       frozen RTL fails), both in CI
   * - M3
     - The plan put the scan coverage lost at the spare flop's pins and its
       output. A pattern generator that takes a non-scan flop as unknown in
       capture, its usual default, also loses the XOR, the three count gates
       and the count registers' mismatch inputs, and the acceptance gates'
       enable while the check is on.
     - minor
     - The plan lists all of these and says that the patterns must model the
       spare flop as loading on shift, or mask ``ev_crc_err`` in capture.
       Closed by release 1.4, where the register is mainline RTL
       (``u_seqchk.crc_check_en_late``) and a scan flop of chain 1.
     - r039: the stitch report and the hand-off's ``rpe_scan_chains.txt``
       (chain 1), and the scan check, which shifts every chain on the final
       netlist; no test pattern generation runs for this block
   * - M4
     - The plan's "about a picosecond" on leaf 7 was an estimate, while the
       test mode's clk_lnk skew in 1.3 was 79 ps with derates against 80.
     - minor
     - The own clock checks run on the ECO database at both grades and in
       both modes before release.
     - ``make signoff`` own checks on the ECO database: r028 and r029 (skew
       71 and 79 ps with derates, insertion 346 ps, as in 1.3)
   * - M5
     - The stage stops (FLW 91) on any leaf but ``clknet_leaf_7_clk_lnk_root``,
       so the plan's fallback leaves cannot be taken without editing it.
     - minor
     - Kept: a different leaf is a different ECO, which the plan must name.
       The fallback is a one-line change of ``planned_leaf`` in
       ``flow/eco2.tcl``, whose stamp then redoes the stage.
     - the plan, section Clock leaf
   * - M6
     - None found. A link reset one edge long with the check off before it
       leaves the copy at the old value from the reset edge r to r+1, but no
       verdict is valid before r+2; the other domains' resets touch neither
       the enable nor the copy.
     - none
     - The plan states the one-edge case.
     - the reset check on the patched RTL and the ECO netlist (r029); the
       review's reading of the RTL
   * - M7
     - Hold of the new paths was quoted from the flow's extraction only, and
       not for the test mode.
     - minor
     - The run record gives the sign-off's hold at the spare flop's D and at
       ``ev_crc_err[k]`` in both modes at both grades.
     - ``make endpoint-slack`` on r029's ECO database with the sign-off's
       parasitics

Area recovery review
--------------------

The area plan of release 1.4 (the plan, Area and utilization), the roll-in of
ECO 2 and its proof, r029's reports and the first runs' scripts were reviewed
by a reviewer who had no part in them. The reviewer timed each change on
r029's database with placement estimates before and after, and worked the
plan's figures through again. It found no fault in the rolled-in register's
reset (it is unknown until the second edge of a link reset, the one-edge case
of row M6) or in the spare cells' protection and reach (22.2 um against 25,
14.6 um against 18 by the listed units), and confirmed that the new register
joins a scan chain.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - Macro clock buffers one level up their trees put 19 of 24 on one clk_mem
       net, whose driver went from 29 to 87 ps of slew at the slow corner. Its
       424 registers came 32 ps later, the data macros g_ram[0] to g_ram[5]
       came later, not earlier, and 878 ends lost over 5 ps of hold at the fast
       corner (``u_dataq.line_wptr[0]`` from 36.8 to 4.9 ps).
     - major
     - Dropped. Each macro buffer stands beside its leaf and drives the wire
       to the macro pin.
     - r031 (the flow stopped: clk_fab 80.4 ps with derates); r033 and r038,
       own clock checks; r039's sign-off
   * - N2
     - Nothing in the plan lowered clk_lnk's insertion from 346 ps to the
       planned 340 with derates. The overshoot that the plan blamed was the
       flow's estimate, and trimming clk_lnk's delay cells would push the
       ``dq_wdata`` to macro pairs from 75 to about 91 ps.
     - minor
     - The gates aim 4 ps early, and the leaf clusters take ``BUFx12f``;
       clk_lnk's delay cells stay. The insertion still misses the margin
       (not the limit), and the README lists it.
     - own clock checks of r033, r034, r038 and r039
   * - N3
     - The hold buffers drive weakly: above 15 fF at the slow corner an HB cell
       passes the 320 ps slew limit, 75 of r029's hold buffers drove more
       than that, and an HB4's delay moves three times as much with load as a
       ``BUFx2``'s, which widens the gap between the flow's hold and the
       sign-off's.
     - minor
     - Design repair after hold repair mends any slew that an HB cell breaks,
       and hold is judged at the sign-off in both modes.
     - r038's final report (no slew violator, worst slew 83 ps inside the
       limit); r039's sign-off, electrical and hold in both modes
   * - N4
     - The trial's savings rested on no run record, left out r029's 959 hold
       buffers after global routing and had every weak cell free, while the
       bound is now 52.0%.
     - minor
     - The trial and every run after it are recorded, and the saving is
       measured on routed designs.
     - r030 to r038 records; r039's utilization check
   * - N5
     - Figures in the plan did not add up (the area column's rounding, the
       fewer hold cells, the hold buffers' delay ratios, the split of the hold
       buffers by load).
     - minor
     - Corrected in the plan from the DEF.
     - ``make area-classes``
   * - N6
     - The roll-in proof allowed every register to pair with its complement,
       its bad input ran in no target, and the documents did not say what it
       covers.
     - minor
     - The proof's copy of the netlist holds the one rolled-in register in
       complement between two inverters, and every other register pairs with
       one polarity. ``make signoff`` runs the bad input. The proof covers the
       synthesized netlist of the mainline against ECO 2's patched copy of
       5c6a6a2, synthesized again; the routed netlist is proved against the
       mainline RTL by the sign-off's equivalence check.
     - ``make equiv-rollin`` (EQUIVALENT) and ``check-bad-equiv-rollin``
       (NOT-EQUIVALENT) in r039
