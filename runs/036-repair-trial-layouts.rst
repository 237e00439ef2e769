036 Trial layouts of the decoder, TAP and MBIST repairs
========================================================

Five faults of the RTL were mended after run 034: the decoders' ICH history update took the entry
to remove from the pixel's index instead of searching the history by value, the rate-control scale
wrapped from 63 to 0, the input path stalled a decoder for more than 760 cycles on streams that
spend most of their bits early in a slice, an MBIST start made while the core was in reset started a
run after the reset, and MBIST_STATUS could read done without pass at the end of a clean run. Each
mend comes with a test that fails on b9f5209 and passes after it (the ich, scale and cycles runs of
the testbench, the MBIST starts in reset in the mbist_jtag run, and the tap_status unit bench). The
late-transmission setup of the cycles runs still fails after the mend (771 cycles), and stays in as
a listed miss in its own run, cycles_late.

Three trial builds on 2026-12-23 judged the repaired RTL at placement, global route and ECO before
the closing runs (runs 037 and 038). Each ran ``make final`` from an empty build folder. A build of b9f5209's
successor 48b7035 on the same machine gave the reference for the global-route timing.

Outline
-------

The first trial (merge 5df1261, ICH and TAP repairs) derived a 4,436 um die, because the floorplan
generator sized the core from the netlist at 53% on every build. The outline was fixed at RTL freeze
and the die-area goal allows 19,510,000 um2 (4,417 um square), so the trial was stopped and the
generator now keeps the core side of the freeze (3,696.4 um, which gives the same 4,417 um die and
3,696.48 x 3,696.84 um core). The repairs raise the starting utilization on that outline, and the
starting-utilization check now allows one point above the frozen 53.0% (commit a4f5a20).

=====================================  ==============  ==============  ==============
Floorplan                              Run 034         Trial 2         Run 037
=====================================  ==============  ==============  ==============
commit                                 b9f5209         5a4ecc7         4a17499
die                                    4,417 um        4,417 um        4,417 um
cells (scan twins) and macros / core   53.0%           53.5%           54.0%
placement's effective utilization      58.5%           59.0%           59.5%
=====================================  ==============  ==============  ==============

Trial 2 had the ICH, TAP and input-queue repairs with a queue of five mux words, but not the
scale repair. Run 037 has every repair and a queue of eight mux words, which the cycles run needs
(763 cycles with five, 755 with eight, under the standard's setup).

Timing at global route
----------------------

Slow corner, estimated wires, from ``make grt``:

==========  ======================  ======================
Mode        48b7035 (reference)     Trial 2 (5a4ecc7)
==========  ======================  ======================
func, bist  -0.325 ns               +0.054 ns
shift       -0.325 ns               -0.445 ns (rst_n recovery)
hold, fast  +0.092 ns               +0.098 ns
==========  ======================  ======================

The repaired ICH update adds about 3,500 cells a decoder in the reconstruction stage (an estimate from its comparators), and the
reworked rate control forms the product of the scale and its base term a cycle early, so that
the path from the coded-bit count stays as deep as with the 6-bit scale. Neither became the worst
path. The shift mode's miss is the reset-recovery path through the byte_clk reset synchronizer's
bypass multiplexer, which routing and the ECO repair in every build. Trial 2 was stopped in
detailed routing once the queue depth and the scale repair changed.

ECO on the routed layout
------------------------

The third build (3244a4c, every repair) ended the ECO round with one setup miss, te at -0.008 ns
in the func and bist modes at the slow corner. An earlier repair had put two inverters between te's
register and the pad's buffer to serve the register's other load, which cost 0.13 ns on a path
where the pad alone takes 4.75 ns into the board's 10 pF::

   u_core.u_scanout.te_q/Q (sg13g2_sdfrbpq_1)   0.519
   rebuffer77784/Y (sg13g2_inv_2)                0.585
   rebuffer77785/Y (sg13g2_inv_4)                0.648
   te_drive83549/X (sg13g2_buf_16)               0.770
   u_pad_te/pad (sg13g2_IOPadOut16mA)            5.520   slack -0.008

The ECO script now connects the pad's buffer to the register's output itself and leaves the
inverters their other load; it stops if the stages between them invert or are not buffers. Run again
on the same routed layout, the ECO round ends with te at +0.010 ns and every other path of the slow
corner at +0.115 ns or more (inside decoder 0's reconstruction), shift +0.605 ns, and hold +0.098 ns
at the fast corner (commit 4a17499). Runs 031 and 034 showed the sign-off timer giving te more margin
than the flow's own timing (+0.018 ns in the flow, not the worst path in sign-off).

Not checked
-----------

* The trials ran no sign-off checks; runs 037 and 038 are the sign-off runs of the repaired design.
* Trial 2's shift-mode miss was not followed through routing, since the build was stopped.
