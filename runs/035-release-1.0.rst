035 Release 1.0: the release run of commit b9f5209 fails only on the top-layer tool row
=======================================================================================

Release 1.0 is commit b9f5209. A clean checkout of it (build folder empty at the start) was built
and judged three ways on 2026-12-22, all in that one checkout and build:

=====================================================  ==============  =============================
Command                                                Time            Result
=====================================================  ==============  =============================
``make signoff SIGNOFF_FLAGS="-j 12 --record"``        17:39 to 20:17  SIGNOFF OPEN, own checks pass
                                                                       (run 034)
``make views``                                         18:00 to 18:03  exit 0, every view read back
release run (below)                                    19:15 to 21:20  SIGNOFF FAIL on the one
                                                                       open item
=====================================================  ==============  =============================

The release run was ``signoff run signoff/alfonsino.toml --release -j 10 --out
build/signoff/release``. It ran beside run 034's decks, which saved about two hours. With the
release bars, an item on the pending list fails instead of standing open, so the one ``tool:`` row
of run 034 makes this verdict::

   SIGNOFF FAIL alfonsino (not signed off): 29 passed; failed: routing; not applicable: frozen,
   rebuilt, levels, faults

Release 1.0 is therefore not signed off. Commits after b9f5209 change only documents, records,
pictures and the pending row's reason (``git diff --stat b9f5209`` shows no file under ``rtl/``,
``constraints/``, ``flow/``, ``tools/`` or ``tb/``), so a clean checkout of any of them builds the
same layout.

Release run
-----------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  bench        9 of 9 items passed, 44 s
   PASS  coverage     3 of 3 items passed, 48 s
   PASS  structure    6 of 6 items passed, 135 s
   PASS  placement    3 of 3 items passed, 136 s
   PASS  antenna      1 of 1 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 412 s
   PASS  gatesim      8 of 8 items passed, 727 s
   PASS  grid         11 of 11 items passed, 769 s
   PASS  crossings    9 of 9 items passed, 938 s
   PASS  mutants      2 of 2 items passed, 1000 s
   PASS  parasitics   3 of 3 items passed, 1109 s
   PASS  electrical   28 of 28 items passed, 1124 s
   PASS  macros       11 of 11 items passed, 1134 s
   PASS  slack        63 of 63 items passed, 1136 s
   PASS  corners      15 of 15 items passed, 1146 s
   PASS  exceptions   3 of 3 items passed, 1874 s
   PASS  constrained  26 of 26 items passed, 1874 s
   PASS  clocks       33 of 33 items passed, 1875 s
   PASS  sdc          31 of 31 items passed, 1876 s
   PASS  power        5 of 5 items passed, 1924 s
   PASS  ir           2 of 2 items passed, 2384 s
   FAIL  routing      5 of 6 items passed, 3166 s
         fail top_layer: 60 nets above Metal5: byte_clk on TopMetal2 at 1459.000 105.000 um,
         byte_data[0] on TopMetal2 at 603.000 105.000 um, ... and 55 more
   PASS  rtl          7 of 7 items passed, 3441 s
         note: not a full proof: 34 of 67327 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 6263 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: not counted: 845 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  lvs          25 of 25 items passed, 7499 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s

Every figure equals run 034's. The record check compared the run's figures with
``runs/signoff.csv`` in the same checkout, which run 034's ``--record`` had rewritten an hour
before with the same values (that file is committed with run 034's record). The failing item is
the one that ``signoff/pending`` lists as a ``tool:`` row: the check counts the 60 chip ports,
whose pins are the bond pads' TopMetal2, as nets above Metal5, and the project's own top-layer
check, which finds no signal wire or via above Metal5, stands in (run 034).

Hand-off views
--------------

``make views`` wrote every view into ``build/views`` from the final layout, and each read back:

=============================  ==============================================================
View                           Read back
=============================  ==============================================================
GDS                            one top cell, 4,417.000 x 4,417.000 um, 458 cells, TopMetal2 at
                               all 74 bond pads
LEF abstract                   4,417.0 x 4,417.0 um, 64 pins on 74 bond pads, obstructions on
                               Metal1 to TopMetal2
netlist with supplies          210,310 instances, every supply pin connected
netlist, SPEF, Liberty         flat timing: setup 0.018 / 1.734 / 2.536 ns, hold 0.257 / 0.162 /
                               0.096 ns at slow / typical / fast, equal to the layout's own
                               session at every corner
SDC per mode                   func and bist: setup 0.157 ns; shift: setup 1.373 ns, hold
                               0.043 ns; the same worst and total slacks, and the same worst
                               slack at every port, as the source constraints (sessions without
                               parasitics, so their hold figures are not the chip's)
scan chains                    8 chains, 21,196 flops
pinout                         equal to the committed pinout note (74 pads: south 35, west 13,
                               north 10, east 16)
=============================  ==============================================================

The timing models differ from flat timing by at most 6 ps through the byte-bus and JTAG ports at
every corner; at rst_n (setup up to 1.387 ns optimistic) and the pixel outputs (up to 0.255 ns
pessimistic) they differ for the reasons that run 032 gives and that the integration notes list.

SHA-256 of three views of this build, to identify the files handed over. The LEF and netlist
hashes repeat in the rebuild below; the GDS hash does not, because the stream carries its write
dates::

   f6188ead5d940f0ff15bc687dd93a4cfa9ec9409754f05edec10ebd161664dd0  alfonsino.gds (395,048,360 bytes)
   a74c7212d592dd54c624311423b0686bbea631afbb3193fb2cdb12431c255c35  alfonsino.lef
   e1008961b855492ea76064f92564e16e54df8ce14ddd29d5cbf2d789b37d0fdd  alfonsino.v

Rebuild of the documentation head
---------------------------------

To show that the commits after b9f5209 build the same views, a clean checkout of commit 8af5823
(the last commit of run 034's and this record's documents) ran ``make final`` and ``make views``
from 21:31 to 21:53 (exit 0). Against the release build:

* the LEF abstract, both netlists, the three Liberty models, the scan-chain table and the
  model-against-flat report are byte for byte equal, and the pinout check passes again;
* the flat-timing and constraint read-back figures are the same;
* the two GDS files differ in 2,754 bytes, the first in the library header's date record, and
  KLayout's layout comparison (``LayoutDiff``) finds the two layouts equal.

No sign-off run was made on that rebuild.

Not done
--------

* ``make signoff`` was run once at the release commit, as run 034, and not again after run 034's
  record landed; the release run used that build.
* Only the failing routing item keeps the release from passing the release bars. It stays open
  while the sign-off command counts a pad ring's bond pads as routing above Metal5.
