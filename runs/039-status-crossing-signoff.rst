039 Sign-off of the MBIST status repair: SIGNOFF FAIL on slack
==============================================================

Commit 197eeb0 was built from a clean checkout in an empty build folder with ``make final`` and
``make signoff SIGNOFF_FLAGS="-j 12 --record"`` on 2026-12-23. The RTL differs from run 038 in the
MBIST status crossing alone: the core's status word changes one field at a time, four core_clk
cycles apart, and each bit crosses into jtag_tck through its own two-stage synchronizer, in place
of the word held behind a toggle and the TAP's echo. The sign-off command ran from 17:52 to
20:18, and the project's own scripts ran by hand after it in the same build (``make -k checks``
with the ECO's results), because ``make signoff`` stops when the sign-off command fails. The verdict::

   SIGNOFF FAIL alfonsino (not signed off): 25 passed; failed: drc, slack; open: routing, goals; not
   applicable: frozen, rebuilt, levels, faults, record

Slack fails on four endpoints, each at the slow corner alone, and DRC fails on the density deck's
M2Fil.h in two windows. Every other check passes but the top-layer ``tool:`` row and the listed
throughput miss. All four failed items now stand in ``signoff/pending``.

Route
-----

The first route of the new netlist left a short on Metal2 at (537.5, 847.0) um, in the track column
beside rate buffer 0's turned pins, and the ECO's first extraction refused the layout.
Rerouting the marker's nets, and then the nets of every cell and macro pin within
12 um, did not converge in three rounds: the fault moved by a track or split in two, and a clip of
the layout around it showed a real M2.b spacing fault to the kit's deck. The cause is that the two
rate buffers' A and B BIST addresses, their two BIST enables and groups of BIST data inputs share
one net each, while their pins lie up to 273 um apart on the pin edge, 0.51 um from their
neighbours. The router joined them with a Metal2 wire along the edge, through the column that every
pin between them leaves by.

The ECO now gives each such pin after the first a buffer of its own, 12 um out from the pin (30 nets
on the two rate buffers). After that the route left no marker at the rate buffers. A ring on Metal1
beside a decoder cell's pin then came back in three wiring-fault rounds, and was gone after one
round with vias to Metal1 pins kept inside the pins. The ECO now mends route markers before its
first extraction and after its repair's route, and stops on any that is left. The routing check
found no router marker, open or short.

Slack
-----

==========  ========  ===================================================  ======================================
Mode        Corner    Setup (ns)                                           Hold (ns)
==========  ========  ===================================================  ======================================
func, bist  slow      -0.450 byte_data[13] to u_link.fall_data_q[13]        +0.214
func, bist  typical   +1.644 (same path)                                   +0.171
func, bist  fast      +2.805 (same path)                                   +0.083 u_merge[1], history to entry
shift       slow      -0.020 rst_n to u_link.queue_tail_q[0] (10 ns bound)  +0.214
shift       typical   +1.518 (same path)                                   +0.171
shift       fast      +2.363 (same path)                                   +0.083
==========  ========  ===================================================  ======================================

Inside core_clk the worst setup path at the slow corner has +0.816 ns (GRAM bank to its collar's
capture register), against +0.023 ns in run 038, and te's output has +0.295 ns.

* byte_data[13] reaches its falling-edge register through 3.6 ns of delay cells that the flow's
  earlier hold repairs placed on the register's own branch, and 0.95 ns more (``hold84881``,
  ``hold84882``) that the ECO's hold repair placed between the pad and the branch to the rising-edge
  register, for that register's hold at the fast corner. The falling-edge register then misses the
  slow corner's setup by 0.450 ns. The ECO's timing of the slow corner did not stop that repair; why
  it did not is not yet known. The next bus bit, byte_data[8], has +0.422 ns.
* In shift mode rst_n reaches three reset pins of the link's queue through the byte_clk domain's
  reset bypass, 32 buffers and a delay cell, 0.020 ns after the 10 ns bound on rst_n into the
  byte_clk domain. The ECO repairs setup in the func and bist modes only, so these paths were never
  repaired. They passed in run 038 by 1.55 ns at the bypass's own register.

Both need a new ECO round and another sign-off. This run is recorded as it ended.

Other checks
------------

* DRC: the kit's rules find no marker (845 Pad.fR markers where each bond pad meets its I/O cell
  noted and not counted). The density deck's M2Fil.h (at least 25% of Metal2 and its fill in any
  800 um window) fails in two windows: 24.52% at (800, 800) to (1600, 1600) um and 24.36% at (2000,
  800) to (2800, 1600) um. The whole die has 40.27% of Metal2. Run 038's layout passed, so these
  windows lie near the limit; the metal fill keeps 0.42 um from every wire.
* LVS passes 25 of 25, crossings pass with the status word's 14 bits as synchronizer crossings, and
  the rtl check passes with 93 of 68,863 compare points resting on 20,000 random cycles.
* Routing: no router marker, open or short; only the top-layer ``tool:`` row (the same 60 bond-pad
  nets).
* Mutants: 27 of 30 caught, 20 of 20 in control logic; the mbist_status run catches a mutant of the
  new status module.

Before and after
----------------

===============================  ======================  ======================
Figure                           Run 038 (ab6823f)       Run 039 (197eeb0)
===============================  ======================  ======================
verdict                          OPEN, 2 rows            FAIL (slack, drc)
worst setup, slow corner         +0.023 ns               -0.450 ns (+0.816 in core_clk)
worst hold, fast corner          +0.084 ns               +0.083 ns
synthesized cells                168,995                 168,777
logic cells (sign-off)           156,319                 155,923
cell area                        3,209,570 um2           3,220,912 um2
starting utilization             54.01%                  54.01%
wire length                      13,895,900 um           13,553,304 um
power at the burst's activity    103.70 mW               101.91 mW
static drop, VDD and VSS         0.586%, 0.445%          0.561%, 0.443%
current density, worst           42.2% (TopMetal1)       41.7% (TopMetal1)
DRC markers counted              0                       2 (M2Fil.h)
mutants caught                   26 of 30                27 of 30
===============================  ======================  ======================

Own checks
----------

======================  ==============================================================
Check                   Run 039
======================  ==============================================================
scan shift              pass, 8 chains, 21,709 flops
netlist MBIST           pass, mbist_jtag on the final netlist, done within 128,707 cycles
four-state outputs      pass, 14 control outputs known (RTL and netlist)
current density         pass, 2,328,963 wires and vias, worst 41.7% (TopMetal1, VDD)
starting utilization    pass, 54.01% against 54%
clock report            pass, te's register at 0.153 ns against 0.6 ns
throughput              FAIL, the listed miss: cycles_late reads 771 against 760
top layer               pass, no signal wire or via above Metal5
======================  ==============================================================

``make power-report``, ``make views`` (every view read back) and ``make pinout-check`` (the pinout
note matches) ran in the same build. ``make pictures`` drew the routed and placement pictures and
then stopped: its worst-path picture cannot read a slack item that fails, so that picture stays
run 038's. A CI trial of 197eeb0 on a clean clone with an empty HOME passed 6 steps and failed the
listed sim step (the cycles_late run), exit 0.

Noticed
-------

* The worst-path picture script fails on a failing slack item instead of drawing the path.
* Cases 1 and 2 of the mbist_status run (resets while jtag_tck runs) pass on the earlier RTL too,
  so only its cases 3 and 4 (jtag_tck stopped) tell the two apart; the tap_status unit bench cannot
  build against the earlier TAP, whose ports differed.
