031 Closing rebuild: every check that ran passes, and the whole run ran out of memory
=====================================================================================

Run 027 left three pending rows (the cell limit, the routing check's top-layer item and the
mbist_chip unit bench) and four surviving mutants. The commits between 4f0db10 and 0dfd3cb dealt
with them at their causes, and this run rebuilt commit 0dfd3cb from a clean checkout with
``make signoff SIGNOFF_FLAGS="-j 12 --record"`` on 2026-12-22.

Changes since run 027
---------------------

* The locked limits now plan 150,000 cells (a ceiling of 300,000) from the trial synthesis of run
  022, and hold the die area of RTL freeze as a goal (at most 19,510,000 um2). The size check
  passes with 146,480 cells, so its pending row was removed (4a41dd2).
* The ECO repairs setup in the modes that sign-off times (313fedf). Before, it timed the functional
  clocks with test_mode free and buffered paths through the test bypasses that no mode times.
  Now it holds test_mode and scan_en low for func, then the 13 BIST enables high for bist. Shift
  clocks at 50 ns and needs no repair. Hold repair still runs with both pins free, so that the
  shift paths are repaired with the rest.
* A wiring fault that the router leaves again after a round of rerouting now costs the nets of the
  cells within 4 um their wires too, and the ECO stops if a fault is left after three rounds.
* The mbist_chip bench's failures were a bench fault (see below). The bench holds rst_n low from
  time zero, the interface specification states the power-up rule, and merger's no_overflow
  assertion is disabled while the merger's reset is asserted (47edaf9). The units row was removed.
* The top-level bench's mbist_jtag run sends 32 more words after the DCS soft reset, which must be
  dropped uncounted, reads the MBIST status across the soft reset, and pulses jtag_trst_n during a
  running MBIST with a status read in the first TCK cycle after it (31a46f4).
* The mbist_chip bench checks that the MBIST engine's gated clock gives no edge while the engine is
  idle in functional mode (0dfd3cb).
* The clock report, the design review's coverage column, the interface specification's minimum
  core_clk, the pictures, the hand-off views and the pinout note.

The units miss was a bench fault
--------------------------------

The mbist_chip bench held rst_n high from time zero and pulled it low only from 100 to 200 ns. The
reset synchronizers' registers start unknown in four-state simulation, and while rst_n is high
they clock the high level in, so core_rst_n rose at 17.6 ns although nothing had been reset. The
merger's no_overflow assertion then compared unknown counters. All 18 failures (one per core_clk
edge and merger, from 5.882 to 99.994 ns) came before rst_n first went low. The first completed
reset ends when byte_rst_n rises at 230 ns, and nothing failed after it::

   Time: 99994  Scope: mbist_chip_tb.dut.u_core.u_merge[1].u_merger.no_overflow
   100000 core's rst_n -> 0
   218000 core_rst_n -> 1
   230000 byte_rst_n -> 1

A chip must see rst_n low from power-up until its clocks run, so the stimulus broke a rule that
the interface specification had not stated. With the bench following it, the old merger passes
too; the assertion's reset qualifier is there so that it says nothing while its own registers are
in reset. ``make units`` passes 52 of 52 (was 51 of 52).

Mutants
-------

Sign-off's mutation check passes with the same four survivors as run 027 (26 of 30 caught, 20 of
20 in control logic):

* 15, bit 2 of the overflow counter stuck at 0, and 31, the rate buffer's count of finished abort
  marks stuck at odd. Neither state can be reached from the pins at the specified clocks (run 027
  gives the measurements).
* 26, the bit-plane search table without reset. Every slice start clears it, and it is read only
  while a slice decodes.
* 25, the MBIST engine's clock gate always on in functional mode. Its gated clock reaches only the
  SRAMs' BIST clock pins, so the ports cannot show it, and a bench check has to look inside the
  design. The sign-off command's design check fails a top-level bench that reaches inside the
  design (``bench/inside``), so the check went into the mbist_chip unit bench instead. There it
  catches the mutant: with the gate's test enable inverted at the MBIST engine alone, the bench
  fails in Verilator and in the simulator with ``mbist clock edges while idle: got 0000067e,
  expected 00000000`` (1,662 edges). Sign-off's own count does not see that bench.

ECO
---

======================================  ======================  ======================
Figure                                  Run 027                 Run 031
======================================  ======================  ======================
setup buffers inserted                  1,055                   4 (3 in func, 1 in bist)
cells resized by setup repair                                   21
hold buffers inserted                   4,866                   4,869
nets touched                            13,208                  8,667
wiring faults after routing             1, cleared in 1 round   3, then 1, then 0 (its
                                                                24 neighbours rerouted)
======================================  ======================  ======================

The func repair started from -0.016 ns at te alone in the flow's own timing of the routed layout.
The slow-corner setup of the flow's stage timing was the same as run 027's (func +0.018 ns at te,
byte_clk +0.190 ns), and the trial build of 313fedf on run 027's routed layout gave the same counts.

Sign-off
--------

``make final`` ran from 04:40 to 05:17, and the sign-off run from 05:17. At 06:22 the kernel's
out-of-memory killer stopped the sign-off command's own process (29 GB resident), four minutes after
the decks had started beside it with their DRC tables and Magic's extraction::

   Out of memory: Killed process 23234 (python3) total-vm:34408916kB, anon-rss:29002692kB

The run therefore gave no verdict, wrote no report and no ``runs/signoff.csv`` row. Every check that
had ended passed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 46 s
         note: the design has 146480 of the 300000 cells planned
   PASS  bench        9 of 9 items passed, 54 s
   PASS  coverage     3 of 3 items passed, 72 s
   PASS  placement    3 of 3 items passed, 132 s
   PASS  structure    6 of 6 items passed, 210 s
   PASS  antenna      1 of 1 items passed, 309 s
   PASS  grid         11 of 11 items passed, 595 s
   PASS  equiv        6 of 6 items passed, 653 s
   PASS  macros       11 of 11 items passed, 806 s
   PASS  mutants      2 of 2 items passed, 1162 s
   PASS  gatesim      8 of 8 items passed, 1163 s
   PASS  crossings    9 of 9 items passed, 1212 s
   PASS  parasitics   3 of 3 items passed, 1705 s
   PASS  electrical   28 of 28 items passed, 1708 s
   PASS  slack        63 of 63 items passed, 1720 s
   PASS  power        5 of 5 items passed, 1720 s
   PASS  corners      15 of 15 items passed, 1736 s
   PASS  exceptions   3 of 3 items passed, 3114 s
   PASS  constrained  26 of 26 items passed, 3126 s
   PASS  clocks       33 of 33 items passed, 3126 s
   PASS  sdc          31 of 31 items passed, 3134 s
   PASS  ir           2 of 2 items passed, 3626 s

The rtl and routing checks, the goals and the decks had not ended. So the routing check's top-layer
item, the one ``tool:`` row left, was not tried on this layout.

Worst paths, from the slack check's reports (setup reports include recovery):

==========  ========  ====================================================  ====================================================
Mode        Corner    Setup (ns)                                            Hold (ns)
==========  ========  ====================================================  ====================================================
func, bist  slow      +0.075 u_dec[1] u_vld.st_coded[0] to                  +0.296 u_gram_g[2] u_collar_c[2].capture_q[11] to
                      u_rc.range_bpg_q[5]                                   u_arb.capture_q[133]
func, bist  typical   +1.746 byte_data[9] to u_link.rise_data_q[9]          +0.172 u_link.rise_data_q[15] to s1_word_q[30]
func, bist  fast      +2.593 rst_n to u_byte_rst.meta_q                     +0.067 u_merge[1] g_entry[1].entry_q[378] to
                                                                            g_entry[0].entry_q[145]
shift       slow      +0.234 rst_n to u_byte_rst.sync_q                     +0.296 as func
shift       typical   +1.760 rst_n to u_byte_rst.sync_q                     +0.172 as func
shift       fast      +2.593 rst_n to u_byte_rst.meta_q                     +0.067 as func
==========  ========  ====================================================  ====================================================

Against run 027 the worst setup fell from +0.184 ns (byte_data[9] at the slow corner) to +0.075 ns,
inside decoder 1's rate control. The ECO's repair works to a margin of 0.15 ns and did not take this
path, so its own timing reads the path at least 0.075 ns better than sign-off does. In run 027 the
same path stood at +0.184 ns or better, after the free-mode repair's 1,055 buffers. Worst hold is +0.067 ns at the fast corner (was
+0.071 ns). Power at the burst's activity is 88.9 mW (was 90.35 mW), and the static drop 0.55% on
VDD and 0.43% on VSS, as before.

Own checks
----------

The project's own checks ran in the same build beside the sign-off run, at the same commit, with
``CHECKS_STAGE=6_final`` as ``make signoff`` gives them; the current-density check ran once the
sign-off run's drop analysis had written its currents.

========================  ====================================================
Check                     Run 031
========================  ====================================================
scan shift                pass, 8 chains, 21,196 flops
netlist MBIST             pass, mbist_jtag on the final netlist
four-state outputs        pass, 14 control outputs known (RTL and netlist)
current density           pass, 2,257,960 wires and vias, worst 39.6% (TopMetal1, VDD)
starting utilization      pass, 52.99%
clock report              pass, te's register at 0.153 ns against 0.6 ns
throughput                pass, at most 717 cycles a slice against 760
top layer                 pass, no signal wire or via above Metal5
========================  ====================================================

::

   clock core_clk: 19896 registers, 19893 on its tree, insertion 2.845 to 3.282 ns, mean 3.108 ns, skew 0.437 ns
   clock byte_clk: 1317 registers, 1298 on its tree, insertion 1.427 to 1.752 ns, mean 1.700 ns, skew 0.325 ns
   clock jtag_tck: 173 registers, 173 on its tree, insertion 0.788 to 1.945 ns, mean 0.816 ns, skew 1.156 ns

The 17 falling-edge byte registers sit 0.106 to 0.110 ns after byte_clk's tree mean. The GRAM
banks' read-capture registers are clocked -0.024 to +0.335 ns after their banks (reported only).

A CI trial of commit 0dfd3cb on a clean clone with an empty HOME passed every step (7 passed,
0 failed) in 30 minutes.

Decks
-----

The decks then ran alone on the run's GDS (``signoff run signoff/alfonsino.toml --only drc,lvs -j 8``,
from 06:24 to 09:19, lowest free memory about 3 GB)::

   PASS  lvs          25 of 25 items passed, 8547 s
   PASS  drc          3 of 3 items passed, 10474 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: not counted: 845 markers inside black boxes, where a bond pad meets its I/O cell

The DRC tables found only the 845 Pad.fR markers, and the density deck none (Activ 36.07%, Metal2
40.92% of the die).

Not run
-------

* The rtl and routing checks and the goals on this layout. A whole run needs more memory than the
  machine's 47 GB at 12 cores once its decks start, and the decks alone took until 09:19.
* ``make pictures`` and ``make power-report`` read the whole run's report, which was not written,
  and stopped as they should. The pictures and the power-integrity figures stay those of run 027.
