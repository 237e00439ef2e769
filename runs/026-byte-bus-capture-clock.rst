026 Falling-edge byte-bus registers moved up the byte_clk tree, and the final layout's sign-off
===============================================================================================

Run 025 found the 17 registers that take the byte bus on byte_clk's falling edge 1.0 ns after the
clock's mean arrival, where sign-off lets a port register stray by 0.6 ns (3% of the period, with
macros). Commit e379554 adds a step to the ECO: the four leaf buffers that feed those registers'
inverters now hang on the tree's first net of the pad's polarity, behind the pad's two inverters, five
levels nearer the pad. Run 024's routed database was taken again, and the ECO, fill, seal ring and GDS
were rebuilt from it; every earlier stage was reused (the clock tree, run once more by mistake, came
out byte for byte the same).

Flow
----

===================================  ======================  ======================
Figure                               Run 024                 Run 026
===================================  ======================  ======================
ECO setup repair                     1,490 cells resized     taken back (RSZ-9930)
ECO hold buffers                     5,048                   5,036
nets touched by the ECO              12,442                  8,828
router violations, antennas          0, 0                    0, 0
func setup WNS, flow (slow)          +0.018 ns               -0.002 ns
hold WNS, flow (slow, fast)          +0.283, +0.097 ns       +0.257, +0.096 ns
===================================  ======================  ======================

The flow's setup figure comes from its own reading of the constraints, with test_mode free; sign-off
times the func, shift and bist modes apart.

Sign-off
--------

All checks but the decks ran in one run (partA, 4 cores) and drc, lvs and antenna in another (decks),
partly beside it::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   OPEN  size         1 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    9 of 9 items passed
   PASS  placement    3 of 3 items passed
   PASS  gatesim      8 of 8 items passed
   PASS  grid         11 of 11 items passed
   PASS  power        5 of 5 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   OPEN  clocks       31 of 33 items passed
         fail port_skew/func/fast_1p32V_m40C/byte_clk: 0.62641 ns (at most 0.6),
              u_core.u_link.fall_data_q[4]$_DFF_N_/CLK at 1.234, mean 0.6078; 17 of 34 port registers over
         fail port_skew/bist/fast_1p32V_m40C/byte_clk: (the same)
   PASS  sdc          31 of 31 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 34 of 67327 compare points rest on 20000 random cycles
   PASS  antenna      1 of 1 items passed

The first run was stopped after rtl, before mutants and routing, because the deck run beside it
needed the memory (40 GB in its own processes). Mutants ran in the CI trial of the same RTL (26 of 30
caught, 20 of 20 in control logic), and routing in a run of its own afterwards. The worst slack over
every mode and corner is +0.187 ns (recovery of rst_n at the byte reset synchronizer, slow corner), the
worst setup between a port or register and a register +0.309 ns (byte bus), te's output +0.279 ns,
and the worst hold +0.067 ns (fast corner). Power at the burst's activity is 90.4 mW, and the static
drop 0.55% on VDD and 0.43% on VSS.

Port skew of the falling-edge registers against byte_clk's mean arrival:

======================  ==================  ==================  ==================
Corner                  Run 025 (024)       Run 026             Limit
======================  ==================  ==================  ==================
slow, 1.08 V, 125 C     1.014 ns            0.434 ns            0.6 ns
typical                 0.914 ns            0.577 ns            0.6 ns
fast, 1.32 V, -40 C     0.822 ns            0.626 ns            0.6 ns
======================  ==================  ==================  ==================

The registers gained 0.48 ns at the slow corner, but byte_clk's mean arrival rose from 1.32 to 1.43 ns,
since the four new loads on the pad's second inverter delay the whole tree behind it, and at the fast
corner the pad's slower falling edge is a
larger share of the arrival. The miss is 26 ps at the fast corner in the func and bist modes. Feeding
the leaf buffers from the pad's own output would take two more inverters off their path; that is the
next ECO step and has not been tried.

Own checks
----------

========================  ====================================================
Check                     Run 026
========================  ====================================================
scan shift                pass, 8 chains, 21,196 flops, 0 wrong, 0 unknown
netlist MBIST             pass, done within 128,707 core cycles
four-state outputs        pass, 14 control outputs known (RTL and netlist)
current density           pass, 2,259,120 segments, worst 39.6% (TopMetal1, VDD)
starting utilization      pass, 52.99% (outline's definition)
clock report              pass, te's register at 0.153 ns against 0.6 ns
throughput                pass, at most 717 cycles a slice against 760
========================  ====================================================

::

   clock core_clk: 19896 registers, insertion 0.153 to 3.282 ns, mean 3.107 ns, skew 3.130 ns
   clock byte_clk: 1317 registers, insertion 1.217 to 3.008 ns, mean 1.498 ns, skew 1.791 ns
   clock jtag_tck: 173 registers, insertion 0.789 to 1.945 ns, mean 0.816 ns, skew 1.156 ns

Decks
-----

The deck run started at 00:47 beside the first run. Its three DRC tables found the same 845 items as
in run 025, all of the recommended rule Pad.fR, and nothing else::

   Pad.fR_M2  454    Pad.fR_TM2  95    Pad.fR_M3  74    Pad.fR_M4  74    Pad.fR_M5  74    Pad.fR_TM1  74

The tables took 80 to 88 minutes here against 38 to 48 in run 025, because a memory guard meant for
the fill step also matched the deck run's processes and held them for 31 minutes. Antenna passed (the
pads' and bond pads' inputs carry no gate area in their LEF). The density deck and the LVS extraction
were still running when these figures were written; the run has given no verdict.

Routing
-------

The routing check ran alone after the DRC tables, for the ``tool:`` row of run 024::

   OPEN  routing      5 of 6 items passed, 2766 s
         fail top_layer: 60 nets above Metal5: byte_clk on TopMetal2 at 1459.000 105.000 um, ...

The 60 nets are the chip ports at the bond pads, as before, so the row stands.

CI
--

A trial of commit 72206db, which carries these records, on a clean clone with an empty HOME passed
every step but the listed units step, in 32 minutes (6 passed, 1 failed, exit 0). An earlier trial
of commit b257918 gave the same in 37 minutes, but its summary line counted one more failure: a second attempt, started by mistake in the same folder with an
emptied environment, failed its test-model step and ended there.

