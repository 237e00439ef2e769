015 The back end on the placement of run 021
============================================

The placement of run 021 replaced that of run 009 in the flow's folder, and the back end took it
over through its copy step and ran from the clock tree to the GDS with the settings of run 014,
in about 14 minutes to the final DEF. The ECO then ran again with a setup margin (below).

Stages
------

==============================  ============================
Figure                          Run 015
==============================  ============================
core_clk insertion, skew        2.93 to 3.19 ns, 260 ps
byte_clk insertion              1.06 to 2.02 ns
te register insertion           0.155 ns (slow)
global route overflow           12 tracks, none over 1 an edge
tightest area, of routable      107%
router violations, antennas     0, 0
loops left by the mending step  2 (not violations)
signal wire, vias               12.93 m, 1,451,114
==============================  ============================

Sign-off against the flow
-------------------------

The sign-off command's slack and electrical checks on this layout, before the margin, agreed with
the flow but for one path::

   fail recovery/func/slow_1p08V_125C: -0.055022 ns (at least 0), rst_n to
        u_core.u_byte_rst.meta_q$_DFF_PN0_/RESET_B; 2 of 2876 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -2.9478 ns (at least 0), ... to scan_out[4]; 7 of 25 endpoints miss
   figures: period_ns=11.764 setup_slack_ns=-2.9478 hold_slack_ns=0.081635

The flow read the reset path at +0.010 ns. Sign-off extracts the slow corner at the maximum RC,
about 11% over the nominal rules that the flow uses, and the path is 3.9 ns of repeaters from the
rst_n pad on the west edge to the link's reset synchronizer at the south edge. The electrical
misses are the 26 output pads' own pins, each driving the 10 pF board load.

Fix
---

The ECO keeps 0.15 ns of setup slack. Only the reset path and te lay under it, so the round
changed little beyond what it repairs anyway.

==========================  ===============  ===============
Figure (flow, extracted)    margin 0         margin 0.15
==========================  ===============  ===============
func setup WNS (slow)       -2.868 ns        -2.873 ns
func setup TNS (slow)       -19.57 ns        -19.58 ns
rst_n to byte_clk resets    +0.010 ns        +0.254 ns
te output                   -                +0.018 ns
hold WNS (slow, fast)       +0.265, +0.101   +0.262, +0.102
nets touched by the ECO     11,805           12,617
==========================  ===============  ===============

The functional TNS is the seven scan outputs alone. te cannot take the margin, since its pad sets
its time. The ECO's setup repair runs in the flow's own reading of the constraints, with test_mode
free, and so also buffers paths through the reset bypass that no sign-off mode times (worst -0.83 ns
there).

The sign-off command's slack and electrical checks on the final DEF, after the margin::

   FAIL  slack        61 of 63 items passed
         fail output_setup/func/slow_1p08V_125C: -2.9535 ns (at least 0), ... to scan_out[4]; 7 of 25 endpoints miss
   figures: period_ns=11.764 setup_slack_ns=-2.9535 hold_slack_ns=0.080273

The reset path passes, and what fails is the scan outputs in the functional and BIST modes and the
output pads' pins under the board load, both for the constraints and the sign-off configuration.

GDS
---

The GDS takes the kit's seal ring as a cell of the top and metal fill on Metal1 to TopMetal2 by the
kit's fill rules, each layer in a process of its own (18 minutes, Metal2 the longest). Activ and
GatPoly have no fill. Neither the kit's DRC with its density rules nor LVS was run on it.
