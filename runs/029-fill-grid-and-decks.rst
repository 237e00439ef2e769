029 The new fill before the decks: off the drawing grid, then moved onto it
==========================================================================

Run 028 left the fill of commit 43c0647 unjudged. This run started the decks on its GDS, stopped them
once the DRC tables had found the fill off the kit's drawing grid, moved the fill onto the grid
(commit 5785906), rebuilt the fill stage and ran the decks again, alone, on the new GDS.

First deck run: 43c0647's fill
------------------------------

``make final`` at 43c0647 (run 028) had written the GDS. ``signoff run signoff/alfonsino.toml --only
drc,lvs --record -j 8 --out build/signoff/decks2`` ran from 21:17 on 2026-12-21, alone. The database
step took 35 minutes, and the three DRC tables then ran beside the LVS extraction and the density
deck (free memory down to 3.2 GB at 22:25). The tables ended at 22:46 (front 1,846 s, wells 1,911 s,
back 2,425 s) and found, beside the 845 Pad.fR markers that the command notes and does not count::

   metal4_filler_Offgrid   96,304    3.1 metal4_filler layer is Offgrid (All features are on a
   metal5_filler_Offgrid   83,220        drawing grid of 5 nm)
   metal3_filler_Offgrid   82,572
   metal1_filler_Offgrid   45,384

for example at (4244.019, 4242.68) on Metal1 and (4218.772, 4266.578) on Metal4. No other rule
of the tables failed: in particular no filler width, space or space-to-metal rule, and nothing on
Activ filler. The run was stopped at 23:17, with the density deck at rule M1Fil.k and the LVS
extraction under way, since its DRC verdict was already a fail and a deck run takes longer than the
time left to judge a fixed GDS otherwise.

Diagnosis
---------

The 3.5 um squares fill from a fixed origin on a 5 um pitch and stay on the grid. The bars and the
1 um squares fill with moving origins (the layout viewer's multi_origin), each origin taken from the
free area that is left, and those origins land on any 1 nm database unit. Metal2 happened to show
none, and TopMetal fill (fixed origin) and Activ fill (fixed origin) none.

Fix
---

Commit 5785906:

* ``flow/fill_merge.py`` moves every fill instance of the top cell to the nearest 5 nm grid point (at
  most 2 nm in x and y), stops if a fill cell's own shapes or an array's steps are off the grid, and
  prints how many instances it moved.
* ``flow/fill.drc`` keeps every margin one grid step wider than its rule: 0.425 um to metal and
  between fill shapes (MnFil.b, MnFil.c: 0.42), 1.005 um to TRANS (1.0), 5 nm clear of the
  keep-out layers and the seal ring's inner edge. After a move of up to 2 nm on each axis (2.8 nm on
  a diagonal), every fill shape still keeps 0.42 um to metal; two fill shapes that move toward each
  other keep at least 0.421 um where they face each other.
* ``tests/flow/test_fill_merge.py`` runs the merge on a small layout: two fill instances off the
  grid are moved to (1000, 2005) and (20005, 5000) nm, and a fill cell with an off-grid square
  stops the merge with no output. The second case is the bad input that the merge is seen to refuse.

``make final`` at 5785906 reran the fill stage alone (23:18 to 23:42; the parts 10 to 14 minutes
each on 13 processes, the merge and the coverage report 7 minutes). The merge moved 4,914 of 994,076
fill instances. The fill's own coverage report, ``build/backend/fill/density.rpt`` (percent of the
die; lowest and highest 800 um window)::

   Activ   die  36.10%  windows  30.03% at (2400, 3200) to  48.71% at (800, 4000)  within the bounds
   Metal1  die  49.21%  windows  39.87% at (800, 2400) to  62.68% at (4000, 2000)  within the bounds
   Metal2  die  40.89%  windows  25.44% at (1600, 800) to  56.59% at (4000, 400)  within the bounds
   Metal3  die  47.88%  windows  29.36% at (2000, 800) to  68.83% at (4000, 400)  within the bounds
   Metal4  die  54.40%  windows  31.64% at (2800, 800) to  69.68% at (2000, 4000)  within the bounds
   Metal5  die  53.77%  windows  36.08% at (1600, 1200) to  69.31% at (4000, 400)  within the bounds

The wider margins cost under 0.1 point on each layer; Metal2's lowest window keeps 0.44 points above
25%.

Second deck run: 5785906's fill
-------------------------------

``signoff run signoff/alfonsino.toml --only drc,lvs --record -j 8 --out build/signoff/decks3``, from
23:42 on 2026-12-21 to 02:24 on 2026-12-22, with only a CI trial beside it once the tables had ended
(free memory down to 3.1 GB at the tables' peak, at 00:47, before the trial began). The database step
took 45 minutes, the tables 30 to 40 minutes (front 1,816 s, back ended 01:08), the density deck
1 hour 55 minutes (6,906 s) and the LVS extraction and comparison 8,632 s. Summary::

   PASS  lvs          25 of 25 items passed, 8632 s
   FAIL  drc          3 of 4 items passed, 9688 s
         fail pending/*: nothing fails under the pending row alfonsino:drc: remove the row
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of
               over 10,000 cells
         note: not counted: 845 markers inside black boxes, where a bond pad meets its I/O cell
               (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   ERROR record       0 of 1 items passed, 0 s
         error run: the checks that ran gave no figure

* DRC: 591 of the kit's rules and its density deck ran, and none found a marker (drc_violations 0)
  beside the 845 Pad.fR markers that the command notes and does not count. The only failure is the
  pending row that run 028 had left, which commit 3f78f5d removes; with it gone the check passes.
  The kit's extra rules did not run: the command leaves them out above 10,000 cells.
* The density deck's own figures for the die equal the fill stage's report to the hundredth::

     Activ      Density % = 36.10%  [Min = 35.00%,  Max = 55.00%]
     GatPoly    Density % = 17.72%  [Min = 15.00%]
     Metal1     Density % = 49.21%  [Min = 35.00%,  Max = 60.00%]
     Metal2     Density % = 40.89%  [Min = 35.00%,  Max = 60.00%]
     Metal3     Density % = 47.88%  [Min = 35.00%,  Max = 60.00%]
     Metal4     Density % = 54.40%  [Min = 35.00%,  Max = 60.00%]
     Metal5     Density % = 53.77%  [Min = 35.00%,  Max = 60.00%]
     TopMetal1  Density % = 38.31%  [Min = 25.00%,  Max = 70.00%]
     TopMetal2  Density % = 36.86%  [Min = 25.00%,  Max = 70.00%]

  and no 800 um window rule (MnFil.h, MnFil.k) found a marker.
* LVS passes every item (GDS against the database, macros, opens, shorts, cell pins, ports, devices;
  697,904 instances, 212,063 nets and 64 ports compared) with the
  new fill, as it did with run 027's.

Before and after, on the same routed layout of run 027 (commit df97c3f):

==================================  ========================  ==========================
Item                                Run 028 (old fill)        Run 029 (fill of 5785906)
==================================  ========================  ==========================
DRC markers counted                 109 (density only)        0
Activ, Metal2 over the die          32.92%, 32.73%            36.10%, 40.89%
800 um windows under 25%            107 (Metal1 to Metal5)    0
LVS                                 pass                      pass
==================================  ========================  ==========================

CI
--

A trial of commit 425e248 (the fix and the integration notes) on a clean clone with an empty HOME ran
from 01:09 to 01:37 beside the density deck, under a guard that would have stopped it below 5 GB of
free memory (it never did): every step but the listed units step passed (6 passed, 1 failed; exit 0),
test-model 74 s with the merge's new test, sim 130 s, units 310 s (listed), ci-signoff 633 s,
ci-place 192 s, equiv 90 s, early 235 s.

Noticed and left
----------------

* The record step ended in an error again, "the checks that ran gave no figure", though LVS passed
  and DRC counted 0; ``runs/signoff.csv`` is unchanged.
* The routing check's ``tool:`` row was tried again after the decks (``--only routing -j 8``, its own
  folder, 02:25 to 03:01, 2,166 s) on the same layout: 5 of 6 items passed, and top_layer gave the
  same 60 port nets on the bond pads' TopMetal2 (byte_clk at (1459, 105) um and 59 more). The row
  stands.
* The kit's extra DRC rules, which the command leaves out above 10,000 cells, were not run.
