033 Closing rebuild, second try: every check that ended passes or is the listed tool row
=========================================================================================

A clean checkout of commit e4fff43 (the same RTL, constraints and layout scripts as run 031's commit
0dfd3cb; only documents and the power and current-density scripts changed since) was built with
``make final`` and then judged with ``make signoff SIGNOFF_FLAGS="-j 12 --record"`` on 2026-12-22.
To keep the sign-off command's own process alive beside the decks, which ended run 031, the machine
was given 48 GB of swap space for this run (a machine setting, not part of the project).

``make final`` ran from 14:22 to 14:39 (synthesis to the filled GDS with seal ring). The sign-off run
started at 15:56. It had not ended when the work was handed in at about 17:20: the decks were still
running, and stopping the session stopped them. So this run, like run 031, gives no verdict, no
``report.json`` and no ``runs/signoff.csv`` row.

Checks that ended
-----------------

The figures that the two runs share are equal (146,480 cells; every timing, power and drop check
passes again), and the checks that run 031 never reached now ran::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 31 s
         note: the design has 146480 of the 300000 cells planned
   PASS  bench        9 of 9 items passed, 40 s
   PASS  coverage     3 of 3 items passed, 50 s
   PASS  placement    3 of 3 items passed, 143 s
   PASS  structure    6 of 6 items passed, 150 s
   PASS  antenna      1 of 1 items passed, 255 s
   PASS  crossings    9 of 9 items passed, 466 s
   PASS  equiv        6 of 6 items passed, 496 s
   PASS  gatesim      8 of 8 items passed, 718 s
   PASS  mutants      2 of 2 items passed, 749 s
   PASS  parasitics   3 of 3 items passed, 877 s
   PASS  electrical   28 of 28 items passed, 878 s
   PASS  slack        63 of 63 items passed, 886 s
   PASS  corners      15 of 15 items passed, 891 s
   PASS  grid         11 of 11 items passed, 987 s
   PASS  macros       11 of 11 items passed, 1230 s
   PASS  exceptions   3 of 3 items passed, 1473 s
   PASS  constrained  26 of 26 items passed, 1484 s
   PASS  clocks       33 of 33 items passed, 1485 s
   PASS  sdc          31 of 31 items passed, 1684 s
   PASS  power        5 of 5 items passed, 1804 s
   PASS  ir           2 of 2 items passed, 2294 s
   OPEN  routing      5 of 6 items passed, 3323 s
         fail top_layer: 60 nets above Metal5: byte_clk on TopMetal2 at 1459.000 105.000 um,
         byte_data[0] on TopMetal2 at 603.000 105.000 um, ... and 55 more [open: tool: ...]
         note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          7 of 7 items passed, 3629 s
         note: compared only with scan_en = 0
         note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
         note: not a full proof: 34 of 67327 compare points rest on 20000 random cycles
         (u_core.u_dec[0].u_decoder.u_pred.s1_bc[1], u_core.u_dec[0].u_decoder.u_rc.range_bpg_q[0], ...)

``rebuilt`` and ``frozen`` are N/A (no view listed, nothing frozen). The routing check's router found
no violation (its violations file is empty), and the only failing item is the top-layer one: the
same 60 chip ports, whose pins are the bond pads' TopMetal2, again counted as nets above Metal5 with
version 1.6d. The ``alfonsino:routing:top_layer`` row is therefore still true, and its ``tool:``
reason now names this run. The rtl check passes, with 34 of 67,327 compare points decided by random
simulation rather than proof (registers in
the decoders' rate control and predictor), as the sign-off command notes.

Not ended
---------

* drc and lvs: they were running beside the rest by 16:37 and had not ended at hand-in. On run 031's
  GDS, built from the same flow inputs, they passed alone (DRC with no marker, LVS 25 of 25), but
  that is another run's result and not this layout's verdict.
* goals, levels, faults and record, which come after the decks.
* The project's own scripts, which ``make signoff`` runs after the sign-off command.

With swap the run was not stopped by memory: at two readings, while the decks, the routing check
and the rtl check ran together, 42 GB was in use with 7 GB swapped, and 36 GB with 13 GB. The next try needs a session that
starts the whole run first: on this machine it needs about 17 minutes to the GDS and, from run 031's
decks, about three hours of sign-off.
