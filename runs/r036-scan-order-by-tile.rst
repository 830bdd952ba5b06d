r036: scan chains ordered by tile
=================================

About 2,000 of r034's hold cells were single ``HB1xp67`` cells ahead of scan
inputs. Timed in shift mode, such a link launched at 161 to 173 ps and
captured 25 to 35 ps later at the fast corner, so the next flop in the chain
sat on a later leaf::

   u_stage.entry_word[282]/CLK 161.7 -> QN 204.8 -> hold9097 (HB3) -> u_stage.entry_word[667]/SI, captured at 195.9, slack +38.2
   u_crc.sum_seq[33]/CLK 173.5 -> QN 210.6 -> hold9660 (HB1) -> u_crc.verdict[38]/SI, captured at 200.4, slack +28.1

r036 (trial commit f7f175d, not kept) ordered each chain's flops tile by tile (8 um tiles), so that
neighbours in a chain stand close in both directions and, we expected, share
a leaf more often. It did not help: 2,007 single-cell chains ahead of scan
inputs against 2,019 in r034, and 356.6 um2 of hold cells against 357.8. Many
of these links join registers behind different clock gates, whose groups the
stitching keeps together. The tree grew to 312.7 um2 with the new placement,
and the total came to 10,596.8 um2 (52.38%). The change was dropped.
