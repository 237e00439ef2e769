041 Routing and crossings checks alone on run 040's layout, with the crossing texts of be932fe
==============================================================================================

Commit be932fe changes texts only: the reason of the MBIST status crossing in the sign-off
configuration, a comment in the TAP's RTL, a sentence of the interface notes (Test access port) and
a README line. A checkout of be932fe was pointed at run 040's build folder, whose layout is that of
c93ddfa, and the sign-off command 1.6d ran two groups alone on 2026-12-24, from about 04:04, each
with its own output folder::

   signoff run signoff/alfonsino.toml --only crossings -j 4 --out build/signoff/crossings41
   signoff run signoff/alfonsino.toml --only routing -j 4 --out build/signoff/routing41

Crossings
---------

``PASS  crossings    10 of 10 items passed, 91 s``, with the new reason read from the
configuration; its notes are run 040's.

Routing
-------

``OPEN  routing      5 of 6 items passed, 1280 s``. top_layer fails on the same 60 chip ports as
before (byte_clk on TopMetal2 at 1459.000 105.000 um, byte_data[0] at 603.000 105.000 um and 58
more), which are the bond pads' TopMetal2 pins; inside, opens, rules, shorts and top_supply_layer
pass. The ``tool:`` row of ``signoff/pending`` stays and now names this run.

Netlist
-------

The comment change in the TAP's RTL makes the synthesis stamp differ, so a build of be932fe
synthesizes again. The CI trial of be932fe (a clean clone with an empty HOME, 04:06 to 04:27,
``.ci/run`` exit 0: 6 steps passed, and sim failed as the listed miss of cycles_late) wrote a
synthesized netlist whose SHA-256 (9e3b3382...) equals that of run 040's, byte for byte. Run 040's
layout figures therefore stand for be932fe; the layout itself was not rebuilt.
