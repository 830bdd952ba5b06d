r017: ECO 1 on the database of release 1.0.1
=============================================

ECO 1 makes ``CRC_ERROR_COUNT`` count a CRC mismatch whether the check is enabled
or not. The RTL change removes the enable from the CRC verdict register and from
the checker's count event, and leaves it in the checker's acceptance. These runs
were made in the working build at commits af17ca1 to 4d4c2e7, on release
1.0.1's routed database, which make rebuilt unchanged from the frozen sources
(the trial clone at 97eb235 gave a release DEF identical to the working one).

Netlist change
--------------

``make eco1`` (``flow/eco1.tcl``) found the six registers by their RTL names and
made these changes, as the plan (``doc/eco1.rst``) traced them. Gate and net
names are those of the release netlist.

.. list-table::
   :header-rows: 1

   * - register
     - cell and pin
     - before
     - after
   * - ``u_crc.verdict[19]`` (slot 0 crc_err)
     - AND4 ``_61358_`` C
     - enable (``_11925_``)
     - ``eco1_check_tie_net``
   * - ``u_crc.verdict[40]`` (slot 1)
     - AND4 ``_61327_`` C
     - enable
     - ``eco1_check_tie_net``
   * - ``u_crc.verdict[61]`` (slot 2)
     - AND4 ``_61344_`` C
     - enable
     - ``eco1_check_tie_net``
   * - ``u_seqchk.ev_crc_err[2]``
     - AND4 ``_43922_`` C
     - enable
     - ``eco1_check_tie_net``
   * - ``u_seqchk.ev_crc_err[0]``
     - AND3 ``_43918_`` A
     - ``_11641_`` (NOR2 ``_40657_``: mismatch and enable, shared with acceptance)
     - ``eco1_crc_err_0_net``
   * - ``u_seqchk.ev_crc_err[1]``
     - AND3 ``_43921_`` B
     - ``_11762_`` (OR2 ``_40775_`` and INV ``_40776_``, shared)
     - ``eco1_crc_err_1_net``

New cells: ``eco1_check_tie`` (TIEHIx1_ASAP7_75t_L at 60.966, 125.28 um),
``eco1_crc_err_0`` (INVx1_ASAP7_75t_R at 58.914, 125.01, input ``_09430_``, the
QN of ``u_crc.verdict[19]``) and ``eco1_crc_err_1`` (INVx1_ASAP7_75t_R at 58.86,
124.74, input ``_09421_``). Rerouted: ``_09421_``, ``_09430_``, ``_11641_``,
``_11762_``, ``_11925_`` and the three new nets. The detailed router met one
violation in its first pass and none after the second; no antenna violation.
The stage ran in 37 to 54 seconds. Fill changed only in the three rows that the
new cells entered.

.. image:: img/eco1_region_r017.png

The picture (``make floorplan-images``, ``scripts/eco_region_image.py``) shows
the region before and after: new cells in red, the six rewired cells in orange,
and the wires of the eight nets by layer.

Frozen check and goals
----------------------

The goals were written into ``signoff/rpe_eco1.toml`` from the plan after the
stage's first trial and before the first sign-off run. ``signoff run
signoff/rpe_eco1.toml --only frozen,goals``::

   PASS  frozen       6 of 6 items passed, 102 s
   figures: cells_added 3, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 9

Nine nets were rerouted against the plan's eight: the router moved one
neighbour. Fill cells taken out and put back are not counted by the check.

Timing
------

Slack at the changed registers, ``make endpoint-slack`` on the sign-off's own
parasitics of each database (ps, func mode):

.. list-table::
   :header-rows: 1

   * - register D pin
     - setup SS, 1.0.1
     - setup SS, ECO 1
     - hold FF, 1.0.1
     - hold FF, ECO 1
   * - ``u_crc.verdict[19]``
     - 549.1
     - 549.2
     - 37.2
     - 37.1
   * - ``u_crc.verdict[40]``
     - 544.6
     - 544.5
     - 37.4
     - 37.3
   * - ``u_crc.verdict[61]``
     - 541.1
     - 541.1
     - 39.4
     - 39.4
   * - ``u_seqchk.ev_crc_err[0]``
     - 608.6
     - 608.6
     - 45.0
     - 42.0
   * - ``u_seqchk.ev_crc_err[1]``
     - 600.0
     - 599.9
     - 50.4
     - 43.0
   * - ``u_seqchk.ev_crc_err[2]``
     - 587.3
     - 587.2
     - 35.9
     - 35.9

The new inverters put 3 and 7 ps of hold slack on the count paths of slots 0 and
1 and shorten nothing. The block's worst paths are the same before and after,
from the sign-off's reports: setup +75.0 ps at ``u_crc.sum_residue[11]`` (SS),
the CRC combine of cycle 3, and hold +17.1 ps at
``u_scanner.g_slot[1].g_entry[0].g_reg.seg[21]`` (FF). The CRC verdict of
cycle 4 is not the worst path in this design, since the compare to zero has
about 540 ps of slack.

Sign-off of the ECO configuration
---------------------------------

``signoff run signoff/rpe_eco1.toml -j 10`` in the working build, 16 minutes::

   PASS  frozen       6 of 6 items passed, 208 s
   PASS  slack        36 of 36 items passed, 239 s
   PASS  equiv        6 of 6 items passed, 419 s
   PASS  bench        16 of 16 items passed, 551 s
   PASS  coverage     3 of 3 items passed, 670 s
   PASS  gatesim      24 of 24 items passed, 716 s
   PASS  rtl          7 of 7 items passed, 744 s
   PASS  drc          3 of 3 items passed, 864 s
   PASS  mutants      2 of 2 items passed, 915 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 175 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rpe_eco1: run once with --record, and commit it
   SIGNOFF FAIL rpe_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Every check but ``record`` passed; the ECO configuration had no recorded
figures yet, and the release run (r018) records them. The mutants check kept
the release's two survivors, and ``make mutant-proofs`` now proves the
sequence checker's survivor on the patched copy as well (the staging unit is the
same in both). ``make equiv-eco1`` proved the ECO netlist equal to the synthesis
of the patched copy (EQUIVALENT, exit 0, 25 s), and ``make
check-bad-equiv-eco1`` found release 1.0.1's netlist NOT-EQUIVALENT at the
slot 2 verdict AND. The unit bench ``make eco1-unit`` passed with no mismatch,
and on the frozen RTL it reported 170.

What failed or was not checked
------------------------------

- The first sign-off of the ECO configuration's layout groups ran while the
  stage was rerun beside it with a changed script. The rerun's DEF and netlist
  were identical, and the whole run above started afterwards.
- ``make endpoint-slack`` times in the project's own sessions on the sign-off's
  SPEF; its slack at the changed registers is not the sign-off's own figure,
  and the port budgets in those sessions are not the sign-off's.
- The acceptance of a packet judged in the first cycle after a write that sets
  ``LNK_CTRL`` bit 0 differs from 1.0.1 (review row E4); it is open until the
  customer agrees.
