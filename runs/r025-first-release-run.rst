r025: the first release run of 1.3
==================================

A fresh clone at 4b49e9d, with the locked folder beside it: ``make signoff
FLOW_THREADS=8 SIGNOFF_FLAGS="-j 7 --record"``. Against r024 it carried the
test mode's reset crossings and 10 ps more hold uncertainty between clk_lnk
and clk_ring in the test mode.

Both sign-offs passed, side by side on one database:

::

   SIGNOFF PASS rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rpe_900ps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup was +183.5 ps at 1.0 GHz and +86.5 ps at 900 ps (``u_crc.sum_residue[5]``,
slow corner), hold +17.3 ps in the functional mode and +11.9 ps in the test
mode (``rst_lnk_n`` into ``u_rst_lnk.meta``, fast corner). Power was 89.25 and
99.02 mW. ``signoff run --release`` of both configurations on the same build
passed every group as well.

The own checks then failed at both grades, on one item:

::

   func | slow | with | skew, clk_mem group | 1005 | 83 | 80 | FAIL | latest 356 u_dataq.g_ram[5].u_ram.u_mem/wclk,
        earliest 274 u_memdisp.dram_data[326]$_SDFF_PP0_/CLK
   checks failed: check-clock-skew(1000ps) check-clock-skew(900ps)

Without derates the domain spread over 51.4 ps (288.0 to 339.4 ps). The
macro clock buffers of ``g_ram[4]`` and ``g_ram[5]`` take their clock from the
input net of the tree's nearest leaf, which was 26 and 38 um away (the flow's
log, FLW-31), so their pins came at the far end of that net, 5 ps after the
latest register. In a timing session on the sign-off's SPEF, larger macro
buffers made them later (BUFx16f +1.6 ps, BUFx24 +6 ps), a larger driver of
their net gained 1.9 ps, and the five tree cells one level above the
earliest registers' leaves, moved from SLVT to RVT, took the skew with
derates to 78.4 ps. So the ECO stage trims the divided trees that way until
the skew with derates is 4 ps inside the limit (commit ef28cee). On a copy of
this build the stage moved seven cells and read 71.9 ps, and the own check
on its own extraction passed at 73 ps (clk_mem), 75 ps for the clk_lnk to
clk_mem pairs.

Every other own check passed: divided clocks and cross-ratio report at both
grades, utilization 53.58%, SLVT 6.69%, gate placement (median 0.5 um, at
most 7.4 um), spare cells (36 groups, 540 cells, 71.4 um2), four-state reset
on RTL and netlist, scan shift on 8 chains. The target stopped at the failed
checks, so the ack latency run, the idle power, the views and the pictures
did not run on this build. r026 is the release run that followed.
