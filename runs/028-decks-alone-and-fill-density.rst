028 The decks alone on run 027's build, and a fill for the kit's density rules
==============================================================================

Run 027's deck run gave no verdict: the out-of-memory killer stopped it while another sign-off run ran
beside it. This run repeats the deck run alone, on the same build of commit df97c3f (no layout input
has changed since), tries the routing check's ``tool:`` row again, and reads the density deck's first
full result.

Decks
-----

``signoff run signoff/alfonsino.toml --only drc,lvs --record -j 8 --out build/signoff/decks``, from
15:04 to 18:16 on 2026-12-21, with nothing else heavy beside it. The database step took 37 minutes
(the command's own process 18.9 GB resident); the three DRC tables, the LVS extraction and the density
deck then ran side by side, and the machine's free memory fell to 4.8 GB at the tables' peak (7.8,
6.6 and 4.0 GB for the tables, 3.7 GB for the extraction, 2.9 GB for the density deck). Summary::

   FAIL  lvs          25 of 26 items passed, 8983 s
         fail pending/*: nothing fails under the pending row alfonsino:lvs: remove the row
   OPEN  drc          3 of 10 items passed, 11501 s
         fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ...
         fail rule/M1Fil.h: 8 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio ...
         fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' ...
         fail rule/M2Fil.h: 26 of ...    fail rule/M3Fil.h: 24 of ...
         fail rule/M4Fil.h: 24 of ...    fail rule/M5Fil.h: 25 of ...
         note: not counted: 845 markers inside black boxes, where a bond pad meets its I/O cell
               (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

* LVS passes every item (opens, shorts, ports, devices) on this build; the only failure was the stale
  pending row, which commit fc5a401 removed.
* The DRC tables find nothing but the 845 Pad.fR markers where each bond pad abuts its I/O cell, and
  the command notes these and does not count them.
* The density deck finished for the first time, in 2 hours 28 minutes, and found 109 markers in seven
  rules: Activ covers 32.92% of the die against 35% (AFil.g), Metal2 32.73% against 35% (M2.j), and
  800 um windows fall below 25%: Metal1 in 8 windows (24.15 to 24.67%, west and east of the bank
  strips), Metal2 in 26, Metal3 and Metal4 in 24 each and Metal5 in 25, all over the routed logic of
  the south half (Metal2 13.2 to 24.4%, Metal4 down to 12.1%). The north half, where the bank SRAMs
  bring 38 to 49% of metal of their own, passes.

Diagnosis
---------

In a 100 um square of the routed logic (x 1500 to 1600, y 800 to 900 um) Metal2's wires cover 9.1%,
and 45.5% of the square is free at least 1 um wide once the kit's 0.42 um to metal is kept, but the
fill covered 3.7%. The fill kept 1.5 to 2 um between its shapes, where the kit's rule is 0.42 um, and
its dots' margin made each dot need 2.2 um of free width, so that the channels between routed wires,
which are most of the free area, stayed empty. Activ was not filled at all.

Fill
----

Commits f46bf1f and 43c0647 change the fill stage:

* Activ: 3.4 um squares 1.6 um apart wherever no cell stands, 1.1 um clear of every cell's outline
  and 10 um inside the seal ring (no device layer over a cell). On run 027's layout: 53,740 squares,
  621,234 um2.
* Metal1 to Metal5: 3.5 um squares on a 5 um pitch where they fit, then bars of 2 x 3, 1 x 3 and
  1 x 2 um along the layer's routing direction and 1 um squares, each with an origin that moves until
  no more fit, all 0.42 um apart and 0.42 um from metal. Each lower metal fills in two processes, one
  a half of the die.
* The stage ends with ``flow/fill_density.py``, which gives each layer's coverage of the die and its
  lowest and highest 800 um window as the kit's density rules compute them. It is no check: the deck
  judges. On run 027's GDS it gave the deck's own figures (Activ 32.92%, Metal2 32.73% of the die,
  Metal1's lowest window 24.15% at (400, 3200), Metal2's 13.24% at (1200, 400)).

Three fills were tried on run 027's layout, each judged by that report. The first (dots on a 1.6 um
pitch with a 0.6 um margin, metal squares 1.5 um apart as before) barely moved the metal windows;
the second (f46bf1f: squares 0.42 um apart, 1 x 3 um bars) overshot the upper bounds over the banks;
the third (43c0647) is within every bound. Lowest and highest 800 um windows, and the die:

==========  ======================  ======================  ======================  ======================
Layer       Run 027's GDS (deck)    First trial             f46bf1f                 43c0647
==========  ======================  ======================  ======================  ======================
Activ       28.4 to 37.3, 32.92     30.0 to 48.7, 36.10     30.0 to 48.7, 36.10     30.0 to 48.7, 36.10
Metal1      24.2 to 55.7, 35.52     24.1 to 56.0, 35.63     35.8 to 70.8, 46.89     39.9 to 62.8, 49.31
Metal2      13.2 to 48.9, 32.73     14.9 to 49.3, 33.58     24.4 to 71.4, 49.21     25.5 to 56.6, 40.94
Metal3      17.2 to 62.4, 38.34     19.4 to 64.0, 40.99     28.4 to 74.2, 52.61     29.4 to 69.0, 47.91
Metal4      12.1 to 62.7, 38.59     19.1 to 64.2, 42.37     30.5 to 75.7, 58.38     31.7 to 69.7, 54.48
Metal5      13.4 to 62.2, 36.52     18.6 to 64.0, 41.46     35.0 to 76.9, 62.37     36.2 to 69.5, 53.84
==========  ======================  ======================  ======================  ======================

(Percent. Bounds: at least 25 and at most 75 in a window (Activ 65); over the die at least 35, and at
most 60 for the metals, 55 for Activ. The report counts the die's edge windows, 417 um wide, too.)
Metal2's lowest window, (1600, 800), has 0.5 points to spare. The fill stage of 43c0647 took 12
minutes on 13 processes, against 33 for the first dense fill on 5. The deck has not yet judged it:
a deck run on this GDS takes about three and a half hours alone, and is the next step.

Routing check again
-------------------

The routing check's ``tool:`` row was tried again (``--only routing``, 4 cores, its own folder) on
the same layout: 5 of 6 items passed in 1,927 s, and top_layer gave the same 60 port nets on the bond
pads' TopMetal2. The row stands.

``make final`` at commit 43c0647 reran the fill stage alone (its stamp changed, nothing before it)
and wrote the filled GDS at 20:41 with the same report, ``build/backend/fill/density.rpt``::

   Activ   die  36.10%  windows  30.03% at (2400, 3200) to  48.71% at (800, 4000)  within the bounds
   Metal1  die  49.31%  windows  39.88% at (800, 2400) to  62.82% at (4000, 2400)  within the bounds
   Metal2  die  40.94%  windows  25.52% at (1600, 800) to  56.62% at (4000, 400)  within the bounds
   Metal3  die  47.91%  windows  29.43% at (2000, 800) to  69.02% at (4000, 400)  within the bounds
   Metal4  die  54.48%  windows  31.70% at (2800, 800) to  69.66% at (2000, 4000)  within the bounds
   Metal5  die  53.84%  windows  36.24% at (1600, 1200) to  69.49% at (4000, 400)  within the bounds

The layout viewer exits with 0 when a script raises SystemExit, so the fill merge's guard (one top
cell of the design's name) could never have stopped the build. The viewer's scripts now raise
RuntimeError, and the guard was seen to stop a merge with a wrong top-cell name (exit 1), as the
Activ fill's was on a layout without a seal ring.

CI
--

A trial of commit f46bf1f on a clean clone with an empty HOME passed every step but the listed units
step (6 passed, 1 failed) in 31 minutes: test-model 80 s, sim 158 s, units 344 s (listed),
ci-signoff 731 s, ci-place 198 s, equiv 98 s, early 226 s. Commit 43c0647 changes only the fill stage's recipe, which CI does
not run; ``make -n final`` reads it.

Noticed and left
----------------

* The record step of the deck run (``--record``) ended in an error, "the checks that ran gave no
  figure", since neither check passed; ``runs/signoff.csv`` is unchanged.
* The fill's own report counts the die's edge windows (x or y from 4,000 um, 417 um wide) as well;
  whether the kit's deck counts them was not read from it.
