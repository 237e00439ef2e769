038 Sign-off of the repaired design: SIGNOFF OPEN with two listed rows
======================================================================

The build folder of run 037 (a clean checkout of 4a17499) was advanced to commit ab6823f, whose
only changes to what the layout reads are the ECO script (slow-corner capacitance as sign-off takes
it) and the crossing list, and built and judged with ``make signoff SIGNOFF_FLAGS="-j 12 --record"``
on 2026-12-23. The content stamps redid the ECO round, fill and GDS (09:10 to 09:19); synthesis,
placement, clock trees and routing are run 037's, made from an empty folder. The sign-off command
ran from 09:19 to 11:18 and the project's own scripts after it. The verdict::

   SIGNOFF OPEN alfonsino (not signed off): 27 passed; open: routing, goals; not applicable: frozen,
   rebuilt, levels, faults, record

Both open items stand in ``signoff/pending``:

* ``alfonsino:routing:top_layer``, the ``tool:`` row: 60 nets above Metal5, the chip ports' bond
  pads on TopMetal2, as in runs 026 to 034. The project's own top-layer check passes.
* ``alfonsino:goals:bench_max_slice_cycles``: 771 (at most 760), from the cycles_late run, the
  listed miss of the late-transmission setup. The standard's setup reads 755 in the cycles run.

Every other check passes. The slack check passes in all three modes at the three corners with
sign-off's 1.12 and 0.88 capacitance at the slow and fast corners; crossings pass with MBIST's
running level listed again. DRC passes (845 Pad.fR markers where each bond pad meets its I/O cell
noted and not counted, the kit's extra rules left out above 10,000 cells), and LVS passes 25 of 25.
The rtl check passes with 88 of 68,833 compare points resting on 20,000 random cycles (among them
the rate control's new ``c_scaled_q`` and the predictor's stage registers).

Worst paths
-----------

==========  ========  ===============================================  =======================================
Mode        Corner    Setup (ns)                                       Hold (ns)
==========  ========  ===============================================  =======================================
func, bist  slow      +0.023 u_dec[0] u_recon.rec_q[47] to rec_q[55]   +0.299
func, bist  typical   +1.759 byte_data[4] to u_link.rise_data_q[4]     +0.175
func, bist  fast      +2.657                                           +0.084 u_merge[1], entry to history
shift       slow      +5.976                                           +0.307
shift       typical   +7.576                                           +0.175
shift       fast      +8.471                                           +0.084
==========  ========  ===============================================  =======================================

te's output setup is +0.291 ns.

Before and after
----------------

===============================  ======================  ======================
Figure                           Run 034 (b9f5209)       Run 038 (ab6823f)
===============================  ======================  ======================
verdict                          OPEN, 1 row (tool)      OPEN, 2 rows (tool, throughput)
worst setup, slow corner         +0.075 ns               +0.023 ns
worst hold, fast corner          +0.067 ns               +0.084 ns
synthesized cells                158,258                 168,995
cell area                        3,060,519 um2           3,209,570 um2
starting utilization             52.99%                  54.01%
wire length                      13,106,873 um           13,895,900 um
power at the burst's activity    90.34 mW                103.70 mW
static drop, VDD and VSS         0.546%, 0.432%          0.586%, 0.445%
current density, worst           39.6% (TopMetal1)       42.2% (TopMetal1)
largest slice, bench             717 cycles              771 cycles (755 standard setup)
mutants caught                   26 of 30                26 of 30
===============================  ======================  ======================

Power rose by 13.4 mW, 7.8 mW of it in the pads: the burst run now writes a full screen with
scan-out showing a frame at its fastest timing, so the pixel outputs switch (run 034's write fell
in the first frame after reset, with scan-out asleep). The rest is the repaired logic and the
longer write.

Own checks
----------

======================  ==============================================================
Check                   Run 038
======================  ==============================================================
scan shift              pass, 8 chains, 21,709 flops
netlist MBIST           pass, mbist_jtag on the final netlist, done within 128,707 cycles
four-state outputs      pass, 14 control outputs known (RTL and netlist)
current density         pass, 2,331,666 wires and vias, worst 42.2% (TopMetal1, VDD)
starting utilization    pass, 54.01% against 54% (one point over the frozen 53.0%)
clock report            pass, te's register at 0.154 ns against 0.6 ns
throughput              FAIL, the listed miss: cycles_late reads 771 against 760
top layer               pass, no signal wire or via above Metal5
======================  ==============================================================

::

   clock core_clk: 20409 registers, 20406 on its tree, insertion 2.485 to 3.101 ns, mean 2.782 ns, skew 0.617 ns
   clock byte_clk: 1317 registers, 1298 on its tree, insertion 1.537 to 1.818 ns, mean 1.739 ns, skew 0.281 ns
   clock jtag_tck: 162 registers, 162 on its tree, insertion 0.720 to 1.930 ns, mean 0.795 ns, skew 1.210 ns
   gram worst capture skew +0.088 ns at u_core.u_gram_g[1].u_bank_c[1].u_sram, reported only

Because the throughput check fails, ``make signoff`` exits with an error after running every own
check. ``make power-report``, ``make pictures`` and ``make views`` ran in the same build after the
run: the power split, drop maps, current density per layer, the pictures, the scan-chain table and
the hand-off views (every view read back) come from it. A CI trial of f5ce348 on a clean clone with
an empty HOME passed 6 steps and failed the listed sim step (the cycles_late run), exit 0.

Noticed
-------

* The starting utilization passes the check's allowance of 54% only through its rounding to one
  decimal (54.01%).
* The flow's own stage timing gives te -0.032 ns where sign-off gives +0.291 ns; sign-off counts the
  output budget from the clock's mean arrival, the flow's report from the clock's edge.
* The rtl check's random compare points rose from 34 to 88 with the new rate-control and predictor
  registers; not investigated.
