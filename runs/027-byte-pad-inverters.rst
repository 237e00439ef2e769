027 Falling-edge byte registers clocked one stage after the byte pad, and a clean rebuild to GDS
================================================================================================

Run 026 left the 17 registers that take the byte bus on byte_clk's falling edge 0.626 ns after the
clock's mean arrival at the fast corner, where sign-off allows 0.6 ns. Their clock passed the byte
pad, the tree's two inverters, an 800 um wire to one of four leaf buffers and an inverter of each
register's own. At the specification's 1 ns input transition the pad passes a falling edge about
0.9 ns later than a rising one (0.972 against 0.055 ns at the fast corner), so every stage behind it
adds to a register that already starts late.

Change
------

Commit 784876f changes the ECO step: each of the four leaf buffers gives way to one sg13g2_inv_8
(``byte_fall_clk_0`` to ``_3``) at the centre of its registers, driven by the pad's own output and
driving the registers' clock pins. The old leaf buffers, their inverters and their nets are removed,
and the pad's output net now has five loads, within the Liberty's fanout limit of 8. Clock nets of
moved cells are rerouted too; before, the ECO rerouted signal nets only.

The first ECO run of that commit left one Metal1 loop on ``u_core.u_dec[0].u_decoder.u_recon.hist_q[205]``,
which the router's marker count does not include. Commit 88bd686 adds a repair round: a net with a
wiring fault loses its wire and is routed again, for at most two rounds; one round cleared it.

Runs
----

The ECO was built first in a clone at commit 88bd686, and its decks were started on its GDS; the
machine was shut down during the DRC tables, and the build was lost with it. A clean rebuild of
commit cd0bacc, whose layout inputs are those of 88bd686, gave the flow figures below and the first
deck run (``make final``: synthesis to the filled GDS with seal ring in 40 minutes on 8 threads). That
build was lost in a second shutdown too. The sign-off figures, own checks and decks below come from a
third clean build, of commit df97c3f, on 2026-12-21 (``make final`` from 09:37 to 10:18). Each of the
three ECO logs gives the same counts: 1,055 buffers from setup repair, 4,861 + 5 hold buffers,
13,208 nets touched, one Metal1 loop repaired in one round, 0 markers and 0 wiring faults left.

Flow
----

==================================  ======================  ======================
Figure                              Run 026                 Run 027
==================================  ======================  ======================
ECO hold buffers                    5,036                   4,866
nets touched by the ECO             8,828                   13,208
router markers, wiring faults       0, not checked          0, 0 (after one round)
func setup WNS, flow (slow)         -0.002 ns               +0.018 ns
byte_clk setup WNS, flow (slow)                             +0.179 ns
shift setup WNS, flow (slow)                                +0.781 ns
hold WNS, flow (slow, fast)         +0.257, +0.096 ns       +0.260, +0.097 ns
te register clock arrival (slow)                            0.155 ns
==================================  ======================  ======================

The flow's figures come from its own timing of each mode at one corner a session
(``build/backend/reports/5_4_eco/timing_summary.log``), in the build of commit cd0bacc.

Sign-off found at once that the netlist it writes from the layout was not legal Verilog: each new
inverter had the name of its own output net (``byte_fall_clk_0``), and structure, crossings, equiv and
rtl stopped on it. Commit df97c3f names the cells ``byte_fall_inv_0`` to ``_3`` and keeps the nets'
names. The ECO, fill and GDS were rebuilt from the same routed database. The new DEF equalled the
first but for those four component names, and the new GDS equalled the first record for record but
for the four instance-name properties and the dates. That build's own DRC tables found the same 845
Pad.fR items as below, and its LVS passed 25 of 26 items in 8,755 s; the one failure was the pending
row for LVS, under which nothing failed any more, so the row was removed. The build was lost before
its density deck ended.

Testbench
---------

The mutation check of commit cd0bacc left four of its 30 mutants alive (26 caught, 20 of 20 in
control logic, so the check passes). Commit d755fbc adds to the mbist_jtag run 780 short error
bursts that take the ECC-corrected, ECC-uncorrectable, CRC, truncation, window and protocol counters
past 255; STATUS must then read 255 for each, and the soft reset that follows must clear them. No run
had taken a counter past 7, so saturation was unchecked. The run fails on a copy of the RTL whose
counters stop at 254::

   ERROR at 2567016.3 ns: STATUS 000000000007fe00fefefefefe, expected 000000000007ff00ffffffffff
   (slice_cycles aside); ecc 254/254 crc 254 truncated 254 window 254 overflow 0 protocol 254

The survivors, and why each stands:

* 15, bit 2 of the overflow counter stuck at 0. The overflow counter cannot be raised from the pins
  at the specified clocks. A next row's slice start is queued only at the end of that row's first
  line (32 words for one column), and decoder 0 finishes the previous row 0.54 to 0.70 us after its
  last word, so the 20-entry command FIFO never fills. This was measured with a probe on decoder 0's
  busy flag and the FIFO and mark flags over twelve slice contents, and with the stimulus that should
  overflow the FIFO (a full row, the next row's first line and a PPS, then three one-word commands):
  all three commands were taken.
* 31, the rate buffer's count of finished abort marks stuck at odd. It matters only with two marks
  pending, and decoder 0 decodes an abandoned slice's first line (0.5 us) before the host can send the
  next write_memory_start line (0.64 us), so a second mark is never pending.
* 25, the MBIST engine's clock gate always on in functional mode. In IDLE every register on that clock
  holds or changes only what the next start reloads, and the collar reaches the SRAMs only while BIST
  is enabled, so the ports cannot show it.
* 26, the bit-plane search table without reset. Every slice start clears it, and it is read only
  while a slice decodes.

A slower core clock was tried as a way to stretch the decoder's tail for 15 and 31 and dropped: below
about 50 MHz the rate buffer's own mark_room assertion fires, because it holds each pointer update for
three byte_clk cycles (60 ns) while the core reads it two to three core cycles later. The interface
specification states no minimum core clock frequency; that is listed as an open point.

Sign-off
--------

On the build of commit df97c3f, every check but the decks ran in one run (4 cores, ``--record``)
beside the deck run (8 cores). The sign-off command wrote the run's figures to ``runs/signoff.csv``
(generated by ``signoff run --record``), against which a later whole run compares its own. Its summary, times from the run's start::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   OPEN  size         1 of 2 items passed, 65 s
         fail cells: 1.4648e+05 cells (at most 96000), buffers and ties aside; 64000 planned
   PASS  structure    6 of 6 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 437 s
   PASS  crossings    9 of 9 items passed, 523 s
   PASS  coverage     3 of 3 items passed, 552 s
   PASS  bench        9 of 9 items passed, 973 s
   PASS  placement    3 of 3 items passed, 1566 s
   PASS  gatesim      8 of 8 items passed, 1722 s
   PASS  power        5 of 5 items passed, 2305 s
   PASS  antenna      1 of 1 items passed, 2372 s
   PASS  grid         11 of 11 items passed, 2482 s
   PASS  parasitics   3 of 3 items passed, 2741 s
   PASS  electrical   28 of 28 items passed, 2741 s
   PASS  slack        63 of 63 items passed, 2754 s
   PASS  corners      15 of 15 items passed, 2758 s
   PASS  macros       11 of 11 items passed, 3001 s
   PASS  ir           2 of 2 items passed, 3317 s
   PASS  exceptions   3 of 3 items passed, 3630 s
   PASS  constrained  26 of 26 items passed, 3632 s
   FAIL  clocks       33 of 34 items passed, 3632 s
         fail pending/*: nothing fails under the pending row alfonsino:clocks: remove the row
   PASS  sdc          31 of 31 items passed, 3633 s
   PASS  rtl          7 of 7 items passed, 5653 s
         note: not a full proof: 34 of 67327 compare points rest on 20000 random cycles
   OPEN  routing      5 of 6 items passed, 6056 s
         fail top_layer: 60 nets above Metal5: byte_clk on TopMetal2 at 1459.000 105.000 um, ...
   PASS  mutants      2 of 2 items passed, 6246 s
   PASS  goals        1 of 1 items passed, 0 s

Every clock item passed, the port skew among them, so the ``alfonsino:clocks`` row was removed and
clocks was run again alone with the list as it now stands (below). The run's verdict was FAIL for that
stale row alone. Port skew of the registers that take the byte bus, against byte_clk's mean arrival:

======================  ==================  ==================  ==================
Corner                  Run 026             Run 027             Limit
======================  ==================  ==================  ==================
slow, 1.08 V, 125 C     0.434 ns            0.134 ns            0.6 ns
typical                 0.577 ns            0.367 ns            0.6 ns
fast, 1.32 V, -40 C     0.626 ns            0.493 ns            0.6 ns
======================  ==================  ==================  ==================

The clocks check, run again alone on the same build with the row removed::

   PASS  clocks       33 of 33 items passed, 2293 s
         note: 1 listed registers are not held to the mean arrival

The worst register at the typical and fast corners is still ``u_core.u_link.fall_data_q[4]`` (1.146 ns
against a mean of 0.653 ns at the fast corner). The worst slack over every mode and corner is now
+0.184 ns, setup from ``byte_data[9]`` to its rising-edge register at the slow corner (recovery of
rst_n +0.734 ns, te's output +0.299 ns), and the worst hold +0.071 ns at the fast corner, inside
merger 1. Power at the burst's activity is 90.35 mW, and the static drop 0.55% on VDD and 0.43% on
VSS. Mutants: 26 of 30 caught, 20 of 20 in control logic, with the four survivors above.

The routing check's top_layer item was tried again on this layout, as the ``tool:`` row asks, and
gave the same 60 port nets; its other five items passed (0 of 212,059 signal nets open, no rule
violation, no short). The row stands, and the project's own top-layer check stands in for it.

Own checks
----------

========================  ====================================================
Check                     Run 027
========================  ====================================================
scan shift                pass, 8 chains, 21,196 flops
netlist MBIST             pass, mbist_jtag on the final netlist
four-state outputs        pass, 14 control outputs known (RTL and netlist)
current density           pass, 2,276,991 wires and vias, worst 39.6% (TopMetal1, VDD)
starting utilization      pass, 52.99% (outline's definition)
clock report              pass, te's register at 0.153 ns against 0.6 ns
throughput                pass, at most 717 cycles a slice against 760
top layer                 pass, no signal wire or via above Metal5
========================  ====================================================

::

   clock core_clk: 19896 registers, insertion 0.153 to 3.279 ns, mean 3.108 ns, skew 3.126 ns
   clock byte_clk: 1317 registers, insertion 1.418 to 3.003 ns, mean 1.694 ns, skew 1.585 ns
   clock jtag_tck: 173 registers, insertion 0.789 to 1.945 ns, mean 0.816 ns, skew 1.157 ns

Decks
-----

The deck run (drc and lvs, 8 cores, ``--record``) started at 10:19, and the first run was started
beside it at 10:31. The deck run's database step ended at 11:17. At 11:20 the machine had 1.2 GB of
memory left, and the kernel's out-of-memory killer stopped the deck run's own process (18.9 GB
resident)::

   Out of memory: Killed process 17463 (python3) total-vm:21011924kB, anon-rss:18858176kB

The deck processes that it had started ran on, but no check of the deck run gave a verdict. Their
own reports:

* The three DRC tables ended between 12:01 and 12:11 and found the same 845 items as in runs 025 and
  026, all of the recommended rule Pad.fR, and nothing else::

     front 0    wells 0
     back  845: Pad.fR_M2 454, Pad.fR_M3 74, Pad.fR_M4 74, Pad.fR_M5 74, Pad.fR_TM1 74, Pad.fR_TM2 95

* The LVS extraction ended at 13:18; the compare, which the killed process would have started, never
  ran. On the build of commit cd0bacc, whose GDS differed only in the names of four inverters, every
  LVS item had passed, so the row for LVS is listed again, with that reason.
* The kit's density deck runs its windowed rules one at a time on one thread. On this die the Activ
  and gate-poly rules took 10 to 12 minutes each, Metal1's density rules 8 minutes, those of Metal2 to
  Metal5 under one, and the metal-fill coverage rules (800 um windows) 43 and 29 minutes for Metal1, 29
  and 7 for Metal2 and 11 for Metal3's first. It was stopped at 14:06, at Metal3's second, with the
  other metal-fill and the TopMetal rules still to come, since no verdict could come of it; the
  density deck has not finished on any build.

The cause of the memory shortage is the two runs side by side: the deck run's database step holds
about 19 GB and its tables up to 8 GB each, while the first run's own process held 12 GB and its
timing sessions a few GB each. The next deck run must run alone, and needs about four hours with the
density deck, more than was left in this session.

CI
--

A trial of commit df97c3f on a clean clone with an empty HOME (``HOME=$(mktemp -d) CI=true bash
.ci/run``) passed every step but the listed units step, in 26 minutes (6 passed, 1 failed, exit 0):
test-model 103 s, sim 205 s, units 466 s (listed), ci-signoff 767 s, ci-place 178 s, equiv 93 s,
early 208 s. Its lock check was not applicable in the clone's folder, which has no locked limits
beside it. A second trial, of commit e639c21 (the pending list as it now stands), gave the same in 30
minutes: test-model 74 s, sim 179 s, units 436 s (listed), ci-signoff 684 s, ci-place 135 s, equiv
71 s, early 198 s.

Noticed and left
----------------

* The sign-off command counts 158,258 synthesized cells where synthesis's own report, quoted in the
  plan, gives 158,283; the 25 cells between the two counts were not traced.
