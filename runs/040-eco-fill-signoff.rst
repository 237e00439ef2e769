040 Sign-off after the ECO and fill repairs: SIGNOFF OPEN with two listed rows
==============================================================================

A clean checkout of 7719a3f was built in an empty build folder with ``make route`` on 2026-12-23
(synthesis to detailed routing, 21:18 to 21:50). The ECO script and the fill were then changed and
tried in that build, the changes committed as 75f887e and 5588a16 with the pending list's update
(c93ddfa), and the checkout was moved to c93ddfa. Its files then equal the commit's, so the content
stamps kept the ECO round that had run on the same script (22:16 to 22:23) and redid the fill and
GDS. ``make signoff SIGNOFF_FLAGS="-j 12 --record"`` ran the sign-off command from 23:22 to
01:40 (2026-12-24) and the project's own scripts after it, to 01:52. Commit 01f94e7, later, changes the region fill
only where no window is short, which does not arise on this layout (both layers got pieces), and
adds its tests. The verdict::

   SIGNOFF OPEN alfonsino (not signed off): 27 passed; open: routing, goals; not applicable: frozen,
   rebuilt, levels, faults, record

Both open items stand in ``signoff/pending``, as in run 038: the top-layer ``tool:`` row (the same 60
bond-pad nets on TopMetal2; the project's own top-layer check passes) and the throughput goal, 771
cycles in the cycles_late run against 760. Every other check passes, slack and DRC among them.

ECO
---

Run 039 failed setup at the slow corner on byte_data[13] into its falling-edge register (-0.450 ns,
func and bist) and recovery in shift mode from rst_n through the byte_clk reset bypass (-0.020 ns).

* The falling-edge byte registers are driven from the pad through one inverter since the ECO of run
  038, but the route's hold repair had padded their branches for the clock of four stages that they
  had before. The ECO now takes off the buffers and delay cells that feed one such register alone (61
  cells) before its hold repair, which then put back what the new clock needs. Sign-off reads the
  byte bus's worst setup at +1.105 ns at the slow corner (byte_valid to fall_valid_q), and no byte
  bus register among the worst hold paths (worst hold +0.083 ns, inside merger 1).
* Shift mode's setup and recovery are repaired too: the ECO reads shift mode's constraints from the
  source, repairs (one cell sized down on the rst_n path), and reads the route's constraints back.
  Redefining a clock drops every exception that names it, so the stage compares the constraints that
  it writes out before and after and stops if they differ. In the first try they differed (a byte
  input delay of shift mode, 5.9 ns, outlived the read-back because a delay read with -add_delay keeps
  the larger value), and the stage stopped; shift mode's port delays now go before the read-back.
  Sign-off reads rst_n's recovery into the link's queue at +0.186 ns at the slow corner.

Fill
----

Two Metal2 windows read 24.52% and 24.36% against the density rules' 25% in run 039. The pattern
fill places squares and bars of fixed sizes, and over the decoders it covered 13.3% of the window at
(800, 800) um while the free area that keeps 0.42 um from metal and is at least 1 um wide was 35.9%
(measured on this build's layout before the new step). A new step fills the rest of that free area
in every 800 um window of Metal2 and Metal3 that the pattern fill leaves under 30%: 71,369 Metal2
pieces (221,848 um2, 2,592 pieces dropped for breaking a fill rule) in 21 windows and 45,818 Metal3
pieces (147,936 um2, 993 dropped) in 20. The fill stage's own account of coverage, before and after:

=======  ==================================  ==================================
Layer    Lowest window, pattern fill alone   Lowest window, with the new step
=======  ==================================  ==================================
Metal2   24.35% at (2000, 800) um            28.77% at (2000, 800) um
Metal3   26.96% at (2000, 800) um            29.40% at (2000, 800) um
Metal4   30.27% at (2400, 800) um            30.27% (not filled again)
=======  ==================================  ==================================

The kit's DRC rules, density deck included, find no marker (845 Pad.fR markers where each bond pad
meets its I/O cell noted and not counted, the extra rules left out above 10,000 cells), and LVS
passes 25 of 25 on the filled GDS.

Slack
-----

Worst slack of each kind, from the slack check (the same in func and bist but where noted):

==========  ========  ======================================================  ==========================
Mode        Corner    Setup and recovery (ns)                                 Hold (ns)
==========  ========  ======================================================  ==========================
func, bist  slow      +0.295 te's output; +0.816 inside core_clk (GRAM bank    +0.214
                      to its collar); recovery +1.498
func, bist  typical   +2.331 te; +2.386 byte_data[11] to its register         +0.170
func, bist  fast      +2.981 recovery; +3.113 byte_data[11]                   +0.083 merger 1, history
                                                                              to entry
shift       slow      +0.186 recovery, rst_n to u_link.queue_tail_q[0]        +0.214
                      (10 ns bound); +5.727 setup
shift       typical   +1.649 recovery (same path)                             +0.170
shift       fast      +2.452 recovery (same path)                             +0.083
==========  ========  ======================================================  ==========================

Before and after
----------------

===============================  ======================  ======================
Figure                           Run 039 (197eeb0)       Run 040 (c93ddfa)
===============================  ======================  ======================
verdict                          FAIL (slack, drc)       OPEN, 2 rows
worst setup, slow corner         -0.450 ns               +0.186 ns (recovery)
worst hold, fast corner          +0.083 ns               +0.083 ns
synthesized cells                168,777                 168,777
logic cells (sign-off)           155,923                 155,923
cell area                        3,220,912 um2           3,220,758 um2
wire length                      13,553,304 um           13,552,569 um
power at the burst's activity    101.91 mW               101.91 mW
static drop, VDD and VSS         0.561%, 0.443%          0.561%, 0.443%
current density, worst           41.7% (TopMetal1)       41.7% (TopMetal1)
DRC markers counted              2 (M2Fil.h)             0
Metal2, lowest window            24.36%                  28.77% (fill account)
mutants caught                   27 of 30                27 of 30
===============================  ======================  ======================

Own checks
----------

======================  ==============================================================
Check                   Run 040
======================  ==============================================================
scan shift              pass, 8 chains, 21,709 flops
netlist MBIST           pass, mbist_jtag on the final netlist
four-state outputs      pass, 14 control outputs known (RTL and netlist)
current density         pass, 2,328,934 wires and vias, worst 41.7% (TopMetal1, VDD)
starting utilization    pass, 54.01% against 54%
clock report            pass, te's register at 0.153 ns against 0.6 ns
throughput              FAIL, the listed miss: cycles_late reads 771 against 760
top layer               pass, no signal wire or via above Metal5
======================  ==============================================================

``make power-report``, ``make pictures`` (routed, placement and worst-setup-path pictures, all
from this run), ``make views`` (every view read back) and ``make pinout-check`` (the pinout note
matches) ran in the same build. A CI trial of 01f94e7 on a clean clone with an empty HOME passed 6
steps and failed the listed sim step (the cycles_late run), exit 0, in 24 min 35 s.

Noticed
-------

* The ECO's session read the falling-edge registers' hold at -1.131 ns right after their padding
  left. On the layout of a first try of this ECO (the same removal, a faulty shift-mode step), a
  timing session of one corner at a time read those registers' hold at +0.481 ns after the repair
  had put 0.55 ns of delay cells on byte_data[4]'s branch, so the ECO's session, with both corners
  loaded, seems about 1 ns pessimistic there; this was not traced further. Its reading of the byte
  bus's setup at the slow corner (+1.083 ns) lies 0.022 ns under sign-off's.
* The ECO's setup repair in func mode, on te's -0.089 ns, inserted 1,276 buffers and could not
  repair it fully; its hold repair found 283 ends under its 0.1 ns margin and inserted 4,818 hold
  buffers. Sign-off reads te at +0.295 ns and the worst hold at +0.083 ns. Whether earlier ECO
  rounds did the same was not looked at (their logs are gone).
* The ECO's own timing after its route reads -0.65 ns of setup where sign-off reads +0.186 ns.
* The worst-setup-path picture script still cannot read a failing slack item; nothing failed here.
* The region fill takes about 12 minutes and 8 GB a layer, in parallel.
