037 First sign-off of the repaired design: stopped on slack and one crossing
============================================================================

A clean checkout of commit 4a17499 (every repair of run 036, the ECO's te fix) was built with
``make signoff SIGNOFF_FLAGS="-j 12 --record"`` on 2026-12-23. ``make final`` ran from 07:52 to
08:14 and the sign-off command from 08:15. At 09:10, with the decks still running, the run was
stopped, because two checks had failed that needed a new ECO round and a configuration change. Every
other check that had ended passed::

   PASS  size, bench (13 of 13), structure, coverage, antenna, equiv, gatesim (16 of 16),
         mutants, placement, parasitics, electrical, corners, grid, power, exceptions, clocks,
         constrained, sdc, macros, ir
   FAIL  slack        61 of 63 items passed
         fail setup/func/slow_1p08V_125C: -0.59615 ns (at least 0),
         u_core.u_dec[0].u_decoder.u_recon.rec_q[39]$_SDFF_PP0_/Q to
         u_core.u_dec[0].u_decoder.u_recon.rec_q[75]$_SDFF_PP0_/D; 44 of 45128 endpoints miss,
         by 10.89 ns in all
         (the same in the bist mode)
   FAIL  crossings    8 of 10 items passed
         fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_mbist.running_q
         (core_clk) to u_core.u_link.u_ctrl_sync.meta_q[2] (byte_clk)

Slack
-----

The flow's own timing of the same routed layout gave this path +0.115 ns. Both timers read the
same extraction rules, but sign-off writes the slow corner's SPEF with its capacitance unit at
1.12 pF (and the fast corner's at 0.88 pF), which its documentation gives as the kit's corner
spread. Every net of the path carried 12% more load and every cell about 8% more delay::

   net driver                      flow           sign-off
   rebuffer78011/X (buf_1)         160 fF 0.790   179 fF 0.858 ns
   _098237_/Y (a21oi_1)             78 fF 0.854    87 fF 0.931 ns
   _101649_/Y (nand4_1)             72 fF 1.198    80 fF 1.298 ns
   arrival at rec_q[75]/D          13.493 ns      14.384 ns

Run 034's worst path was short and its wires light, so there the two timers agreed (+0.075 ns).
The repaired ICH update put long, heavily loaded nets into the reconstruction stage, where the
difference decides.

The ECO now reads the slow corner's parasitics with the same 1.12 capacitance unit, and the stage
reports take 1.12 at slow and 0.88 at fast, so that they show what sign-off measures. A first try
scaled the fast corner to 0.88 in the ECO too: its hold repair then added four more delay cells in
front of a byte-bus register and left that input 0.152 ns short of setup, while the previous
layout's hold at the nominal capacitance had passed sign-off's hold at 0.88. The ECO therefore
repairs hold on the nominal extraction, as before. On run 037's routed layout the ECO round with
this setting ends at:

==========  =====================================  ==============
Mode        Setup, slow (capacitance x 1.12)       Hold, fast
==========  =====================================  ==============
func, bist  -0.032 ns at te, +0.072 ns otherwise   +0.098 ns
shift       +0.558 ns                              +0.098 ns
==========  =====================================  ==============

te stays in the flow's report only: sign-off, which counts the output budget from the clock's mean
arrival at the registers, gave te +0.293 ns on the layout that the flow gave +0.010 ns.

Crossing
--------

MBIST's running level also holds the link, through the link's byte_clk synchronizer. The TAP now
takes MBIST's status as one word, so running_q had left the synchronizer entry of the crossing list
with the other status bits. It is listed there again, with the reason naming the level.

Not run
-------

DRC, LVS, rtl and routing had not ended when the run was stopped, and the project's own checks did
not run. Run 038 is the whole run of the mended flow.
