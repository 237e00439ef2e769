034 Closing verdict: SIGNOFF OPEN, with only the listed top-layer tool row open
=================================================================================

A clean checkout of commit b9f5209 was built and judged with ``make signoff SIGNOFF_FLAGS="-j 12
--record"`` on 2026-12-22, in a build folder that started empty. Its RTL, constraints and layout
scripts are those of runs 031 and 033 (commits 0dfd3cb and e4fff43); only documents, records and the
power-report and current-density scripts changed since. The machine had 48 GB of swap space, as in
run 033 (a machine setting, not part of the project).

This is the first whole run of the closing rebuild that ended. It gives the verdict::

   SIGNOFF OPEN alfonsino (not signed off): 28 passed; open: routing; not applicable: frozen,
   rebuilt, levels, faults, record

The one failing item is the routing check's ``top_layer``, which stands in ``signoff/pending`` as a
``tool:`` row. Nothing else failed, and every project script that ``make signoff`` runs after the
sign-off command passed.

Timeline
--------

=========================  ==============  =================================================
Step                       Time            Notes
=========================  ==============  =================================================
``make final``             17:39 to 17:53  synthesis to the filled GDS with seal ring
sign-off command           17:58 to 20:10  decks from 18:33; DRC ended at 6,431 s, LVS at
                                           7,988 s
project's own scripts      20:10 to 20:17  scan shift to top layer, in ``make signoff``
=========================  ==============  =================================================

Memory stayed within the machine: the largest reading before a second run started beside this one
(run 035, from 19:15) was 46.3 GB in use with 12.6 GB swapped, at 18:44.

Sign-off summary
----------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  bench        9 of 9 items passed, 46 s
   PASS  placement    3 of 3 items passed, 87 s
   PASS  structure    6 of 6 items passed, 138 s
   PASS  antenna      1 of 1 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 316 s
   PASS  equiv        6 of 6 items passed, 386 s
   PASS  grid         11 of 11 items passed, 549 s
   PASS  gatesim      8 of 8 items passed, 637 s
   PASS  crossings    9 of 9 items passed, 688 s
   PASS  mutants      2 of 2 items passed, 789 s
   PASS  macros       11 of 11 items passed, 859 s
   PASS  parasitics   3 of 3 items passed, 1051 s
   PASS  electrical   28 of 28 items passed, 1052 s
   PASS  slack        63 of 63 items passed, 1063 s
   PASS  corners      15 of 15 items passed, 1068 s
   PASS  exceptions   3 of 3 items passed, 1990 s
   PASS  constrained  26 of 26 items passed, 1993 s
   PASS  clocks       33 of 33 items passed, 1994 s
   PASS  sdc          31 of 31 items passed, 1997 s
   PASS  power        5 of 5 items passed, 2001 s
   PASS  ir           2 of 2 items passed, 2590 s
   OPEN  routing      5 of 6 items passed, 3240 s
         fail top_layer: 60 nets above Metal5: byte_clk on TopMetal2 at 1459.000 105.000 um,
         byte_data[0] on TopMetal2 at 603.000 105.000 um, ... and 55 more [open: tool: ...]
         note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          7 of 7 items passed, 3803 s
         note: compared only with scan_en = 0
         note: not a full proof: 34 of 67327 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 6431 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of
         over 10,000 cells
         note: not counted: 845 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  lvs          25 of 25 items passed, 7988 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared

The goals hold: the burst's decoders need at most 717 cycles a slice (goal at most 760) and the die
is 19,509,889 um2 (goal at most 19,510,000). The DRC deck ran 591 rules and the density deck, and
found no marker outside the 845 noted where each bond pad meets its I/O cell.

The top-layer item
------------------

The routing check counts the 60 chip ports as nets above Metal5, because each port's pin is its bond
pad's TopMetal2. Its other five items pass (no wire outside the die, no open of 211,011 signal nets,
no rule violation, no short, nothing above TopMetal2), the router's wire report gives 0 um of signal
wire on TopMetal1 and TopMetal2, and the project's own top-layer check, which stands in, reads
3,363,748 routed wires of 210,951 nets in the routed DEF and finds none above Metal5. Version 1.6d
gives the same 60 nets here as on the layouts of runs 026, 027 and 033, so the ``tool:`` row is
still true, and its reason now names this run.

Worst paths
-----------

From the slack check's reports (setup reports include recovery). The figures equal run 031's: the
flow gives the same layout from the same inputs.

==========  ========  =====================================  ===========================================
Mode        Corner    Setup (ns)                             Hold (ns)
==========  ========  =====================================  ===========================================
func, bist  slow      +0.075 u_dec[1] u_vld.st_coded[0] to   +0.296
                      u_rc.range_bpg_q[5]
func, bist  typical   +1.746                                 +0.172
func, bist  fast      +2.593                                 +0.067 u_merge[1], between two of its entries
shift       slow      +0.234                                 +0.296
shift       typical   +1.760                                 +0.172
shift       fast      +2.593                                 +0.067
==========  ========  =====================================  ===========================================

Before and after
----------------

Against run 027, the last whole run with a verdict (SIGNOFF OPEN with three pending rows):

===============================  ======================  ======================
Figure                           Run 027 (df97c3f)       Run 034 (b9f5209)
===============================  ======================  ======================
verdict                          OPEN, 3 rows open       OPEN, 1 row open (tool)
worst setup, slow corner         +0.184 ns               +0.075 ns
worst hold, fast corner          +0.071 ns               +0.067 ns
cell area                        3,082,620 um2           3,060,519 um2
wire length                      13,141,600 um           13,106,873 um
power at the burst's activity    90.35 mW                90.34 mW
static drop, VDD and VSS         0.545%, 0.432%          0.546%, 0.432%
current density, worst           39.6% (TopMetal1)       39.6% (TopMetal1)
synthesized cells (logic)        146,480                 146,480
mutants caught                   26 of 30                26 of 30
===============================  ======================  ======================

The setup margin is smaller because the ECO no longer buffers paths that no sign-off mode times
(1,055 setup buffers in run 027, 4 now; run 031 gives the change). The worst Metal1 current density
rose from 29.3% to 32.8% and stays under the 70% limit.

Own checks
----------

======================  ==============================================================
Check                   Run 034
======================  ==============================================================
scan shift              pass, 8 chains, 21,196 flops
netlist MBIST           pass, mbist_jtag on the final netlist, no macro failing
four-state outputs      pass, 14 control outputs known (RTL and netlist)
current density         pass, 2,257,960 wires and vias, worst 39.6% (TopMetal1, VDD)
starting utilization    pass, 52.99%
clock report            pass, te's register at 0.153 ns against 0.6 ns
throughput              pass, at most 717 cycles a slice against 760
top layer               pass, no signal wire or via above Metal5
======================  ==============================================================

::

   clock core_clk: 19896 registers, 19893 on its tree, insertion 2.845 to 3.282 ns, mean 3.108 ns, skew 0.437 ns
   clock byte_clk: 1317 registers, 1298 on its tree, insertion 1.427 to 1.752 ns, mean 1.700 ns, skew 0.325 ns
   clock jtag_tck: 173 registers, 173 on its tree, insertion 0.788 to 1.945 ns, mean 0.816 ns, skew 1.156 ns
   gram worst capture skew -0.028 ns at u_core.u_gram_g[2].u_bank_c[0].u_sram, reported only

After the run, ``make power-report`` and ``make pictures`` read this run's report: the power split,
drop maps and current density per layer in the integration notes (section "Power integrity") and
the placement, routed and worst-path pictures come from it. ``make views`` ran in the same build
beside the sign-off run (18:00 to 18:03, three threads) and gave the same read-back and the same
model-against-flat differences as run 032.

Noticed
-------

* Run 031's record and the project overview gave the burst's power as 88.9 mW. That is the power
  that the drop analysis solves, which leaves out the pads' own 1.4 mW; the power check's figure is
  90.34 mW. The overview now gives both.
* The rtl check's 34 compare points that rest on random cycles (registers of the decoders' rate
  control and predictor) are a note of the sign-off command, not a failure; they were not
  investigated further.
