Integration notes
=================

These notes are for the module and board designers who place Alfonsino-DDIC
between the D-PHY receiver, the host and the panel's column drivers. The pin
order, timing and register behaviour are in the interface note.

Pad ring and supplies
---------------------

The die is 4,417 x 4,417 um, fixed at RTL freeze (the implementation plan,
section "Outline at RTL freeze"), with a ring of the kit's sg13g2 I/O cells. All 35 signals to the flex sit on the
south edge in the previous part's order, so the flex carries over unchanged.
Clock, reset, JTAG and test pads are on the west, east and north edges. Every
bond pad, with its slot, I/O cell and centre on the die, is listed in the
pinout note (Alfonsino-DDIC pinout), which is generated from the final layout.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Supply
     - Pads
     - Notes
   * - VDD, VSS
     - 5, 5
     - 1.2 V core, two pairs on the west edge and two on the east edge in their
       southern halves, one pair on the north edge. Bond every one: the IR
       budget assumes all ten.
   * - IOVDD, IOVSS
     - 2, 2
     - 3.3 V pad ring, one pair next to each southern corner

Every input is a plain CMOS input of the pad ring's supply, and every output a
16 mA driver. The timing at the pins holds for a 10 pF load on every output and
an input edge of about 1 ns. rst_n must be held low until both supplies and
core_clk are stable. byte_clk does not need to run during reset.

core_clk must run at 74.2 MHz or faster while byte_clk runs at 50 MHz (in
general, 760 core_clk periods must fit in 512 byte_clk periods). A window one
column wide fills its rate buffer faster than a slower core can decode it, and
the byte bus has no flow control. The derivation is in the interface note,
section "Clocks and resets".

Pins that the application does not use:

* test_mode and scan_en must be tied low, and scan_in may be tied low.
  scan_out can be left open.
* jtag_trst_n tied low holds the TAP in reset. jtag_tck, jtag_tms and
  jtag_tdi should then be tied to a fixed level, and jtag_tdo can be left open.

Byte bus
--------

The bus has no flow control, so the receiver bridge must keep to these rules.

* One 32-bit word per byte_clk cycle, on both edges, at most 50 MHz.
* Each burst holds whole packets, each starting on a word boundary.
* byte_clk runs for at least 8 cycles with byte_valid low before the first word
  of each burst and after its last word, and bursts are at least 8 such cycles
  apart. byte_clk may stop outside these cycles.
* After rst_n, the first burst follows at least 8 idle cycles. After a soft
  reset the bridge waits at least 1 us before those 8 cycles.

A packet that fails its checks is dropped without notice, because the link has
no return path. Memory writes after it are discarded until the next
write_memory_start, and any slice row that was under way is left part written.
An update can therefore be lost, and it stays on the panel until the host
writes that area again.

Host sequences
--------------

Start-up, after rst_n or a soft reset:

1. exit_sleep_mode (0x11), and set_h_timing and set_v_timing if the panel needs
   other porches.
2. A PPS (DT 0x0A) for the profile, and compression mode on (DT 0x07).
3. set_column_address and set_page_address for the full frame, then
   write_memory_start and 191 write_memory_continue packets.
4. set_display_on (0x29), and set_tear_on if te is used.

A soft reset keeps GRAM, so step 3 can be left out unless a write was under way
when it arrived.

After MBIST, which is started and read through the TAP, the host polls
MBIST_STATUS until done is set. GRAM then holds the test pattern and every
register is at its reset value, so the full start-up sequence must follow,
frame included. Traffic sent while MBIST runs is lost.

Partial updates set a slice-aligned window around the dirty slices (columns in
steps of 120, lines in steps of 16) and resend every line of it. A new PPS
applies from the next slice that each decoder starts. It must not follow within
9 us of a memory write that starts a slice row, because its 33 command entries
could then overflow the command FIFO while a decoder finishes its slice. The
simplest rule is to send a PPS before the window's write_memory_start.

Tearing effect
--------------

GRAM is written while the panel is scanned, so a write that passes the scan
line shows part old and part new image. The host avoids it with te. In mode 0
with tear_scanline 0, te rises at the start of the vertical blanking. A frame
write started then runs at about 1.24 us a line, while the panel takes about
24 us a line at the reset timing, so the write stays ahead of the scan from the
first line to the last. tear_scanline moves the rising edge to another line,
for hosts that write behind the scan instead. te is a core_clk output and is
asynchronous to the host.

Panel bus
---------

pix_clk is core_clk / 8, 10.625 MHz. The panel samples pix_data on both edges
and pix_hsync, pix_vsync and pix_de on the rising edge, all active high. The
data is valid 19 ns before each edge at the pins and held past it, so the flex
traces of pix_clk and the pixel signals should be kept within a few
nanoseconds of each other. pix_clk keeps running in sleep, and the other pixel
outputs are then low.

Layout
------

The GDS has one top cell, ``alfonsino``, with the seal ring, the bond pads and
the fill in it. Metal fill on Metal1 to TopMetal2 and Activ fill are drawn on
the kit's filler datatype (22), on the 5 nm drawing grid; fill keeps
0.42 um from metal on Metal1 to Metal5 and 3 um on TopMetal1 and TopMetal2,
and Activ fill 1.1 um from every cell's outline. The lower metals take
squares and bars of fixed sizes; where those leave an 800 um window of
Metal2 or Metal3 under 30% (over the decoders), the rest of the window's
free area that is at least 1 um wide is filled too, in pieces of at most
5 x 5 um, 0.425 um apart. The chip's
sign-off state, the density rules included, is in the project overview
(Alfonsino-DDIC, section "Status").

The routed layout of run 040 (commit c93ddfa) is shown below with its signal
wiring on Metal3 to Metal5, from ``make pictures``, and after it the worst
setup path of each mode at the slow corner: te's output (+0.295 ns) in the
func and bist modes, and a path inside the second rate buffer's logic
(+5.727 ns at 50 ns) in the shift mode. Recovery paths are not drawn; the
worst, +0.186 ns, is rst_n into the link's queue registers through the
byte_clk reset bypass in the shift mode, against the 10 ns bound.

.. image:: figures/routed.png
   :width: 600
   :alt: routed die, Metal3 to Metal5

.. image:: figures/worst_setup_paths.png
   :width: 600
   :alt: worst setup path of each mode at the slow corner

Power integrity
---------------

The core grid is fed from the ten core supply pads alone, five VDD and five
VSS, placed as pairs on the west and east edges in their southern halves and
one pair at the middle of the north edge. The busiest logic lies in the south
band, so four of the five pairs sit nearest to it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Edge
     - VDD pads (centre, um)
     - VSS pads (centre, um)
   * - west
     - u_pad_vdd_w0 (230, 720), u_pad_vdd_w1 (230, 920)
     - u_pad_vss_w0 (230, 820), u_pad_vss_w1 (230, 1020)
   * - east
     - u_pad_vdd_e0 (4187, 620), u_pad_vdd_e1 (4187, 820)
     - u_pad_vss_e0 (4187, 720), u_pad_vss_e1 (4187, 920)
   * - north
     - u_pad_vdd_n0 (2158, 4187)
     - u_pad_vss_n0 (2258, 4187)

The grid's layers, as the power grid script builds them (the implementation
plan, section "Power grid", gives the reasons):

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 48

   * - Layer
     - Direction
     - Width
     - Pitch and extent
   * - TopMetal1, TopMetal2 ring
     - around the core
     - 10 um
     - 3 um between VDD and VSS, 5 um outside the core rows, joined to
       every core supply pad
   * - TopMetal1 straps
     - north-south
     - 4 um
     - 50 um, over the whole core
   * - TopMetal2 straps
     - east-west
     - 5 um
     - 40 um over the south band (39 straps, from the core's edge up to the
       lowest bank row at y = 1,960 um), 100 um above it
   * - Metal5 straps
     - east-west
     - 3 um
     - 40 um over each GRAM bank, joined down to the banks' Metal4 supply
       pins and up to TopMetal1
   * - Metal1 rails
     - east-west
     - 0.44 um
     - on every cell row, joined to TopMetal1 by via stacks
   * - rate buffer vias
     - stacked
     - via arrays
     - from the buffers' Metal4 supply pins up to every TopMetal1 strap that
       crosses them

Workload
~~~~~~~~

Power, IR drop and current density all come from the testbench's burst run,
over its frame write (5,903,134 to 6,141,314 ns): a full screen of noise, which
fills every chunk, sent as 192 line packets of 62 words back to back at the byte
bus's full rate, in which both decoders decode as fast as the link lets them
and all three GRAM groups are written. Scan-out shows a frame already in GRAM
throughout, out of sleep and with the display on, at its fastest timing (every
timing register 0), so its GRAM reads, its datapath, the pixel output registers
and the pads' core side switch as in the specification's peak workload. The
link's 1.6 Gbit/s cannot keep two decoders of 2.04 Gbit/s each busy (the
implementation plan, section "Throughput"), so no traffic at the pins can draw
more (the design review's row DR-6). Its power is placed instance by instance
where the run puts it, and is not a scaled total.

The workload leaves out:

* MBIST. It runs one GRAM group at a time so that it stays below the
  functional peak, but no power figure of an MBIST run is taken.
* glitch power, because the activity comes from a run without cell delays.
* the pads' own current, which the IR solution does not carry (92.70 mW of
  the 101.91 mW is solved).

Power is computed at the typical corner (typ_1p20V_25C).

Results of run 040
~~~~~~~~~~~~~~~~~~

The figures below come from the sign-off run of commit c93ddfa (run 040) and the current-density check that ``make signoff`` runs after it, as
``make power-report`` writes them into ``build/power/summary.txt``. Power at
the burst's activity, in mW:

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Kind
     - Internal
     - Switching
     - Leakage
     - Total
   * - clock network
     - 6.913
     - 10.511
     - 0.002
     - 17.426
   * - SRAMs (11)
     - 13.627
     - 0.040
     - 0.015
     - 13.682
   * - pads
     - 1.118
     - 8.102
     - 0.000
     - 9.220
   * - sequential cells
     - 39.105
     - 2.352
     - 0.015
     - 41.473
   * - combinational cells
     - 5.328
     - 14.762
     - 0.023
     - 20.113
   * - total
     - 66.091
     - 35.767
     - 0.055
     - 101.914

The sign-off power step's own log holds only its count of annotated pins. The
split by kind is summed from its instance table, with the clock network and
the sequential cells taken from the groups that its clock step lists, and it
equals the sign-off figures. The clock network is the cells that drive a
clock net (buffers, inverters and clock gates), while a flop's clock pin
counts with the flop. The 101.91 mW lie well under the plan's first estimate
of about 140 mW, most of all in the SRAMs (13.7 mW against about 88 mW).

Static IR drop, at the workload's power and at 1.25 times it. The second is
scaled from the first, because static drop in a resistive grid is linear in
its current. The specification's limit is 2% at 1.25 times the peak power,
and the sign-off bar (``ir_drop_pct`` in the locked limits) is the same
limit at 1.0 times, 1.6% or 19.2 mV. The drop analysis solves 92.70 mW, the
total without the pads' own power:

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 14 14 38

   * - Rail
     - Drop at 1.0x
     - % at 1.0x (bar 1.6)
     - Drop at 1.25x
     - % at 1.25x (limit 2.0)
     - Worst node
   * - VDD
     - 6.73 mV
     - 0.561
     - 8.41 mV
     - 0.701
     - a clock leaf buffer at (2569, 1924) um among decoder 0's cells, 36 um
       from bank u_gram_g[0].u_bank_c[1]
   * - VSS
     - 5.32 mV
     - 0.443
     - 6.65 mV
     - 0.554
     - a clock buffer at (2151, 2661) um among u_gram_g[1].u_collar_c[1]'s
       cells, 36 um from bank u_gram_g[1].u_bank_c[1]

Current density at 1.25 times the workload's currents, the worst wire or via
of each layer over both rails, as a share of the technology LEF's DC limit.
The limit is 70%:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Layer
     - Worst
     - Margin
     - Where
   * - Metal1
     - 36.6%
     - 33.4%
     - VDD rail, 0.44 um, where it ends in the east ring at y = 896 um
   * - Via1 to Via4
     - 2.6%
     - 67.4%
     - VDD, one 10-cut stack at (395, 805) um
   * - Metal2, Metal3
     - 2.7%, 0.6%
     - 67.3%, 69.4%
     - VDD, beside the Metal1 rail above
   * - Metal4
     - 2.9%
     - 67.1%
     - VSS, 4.42 um on rate buffer 0's supply pin at (469, 1200) um
   * - Metal5
     - 3.0%
     - 67.0%
     - VDD, 3 um bank strap at (795, 1988) um
   * - TopVia1
     - 1.9%
     - 68.1%
     - VDD, 4 cuts at (395, 805) um
   * - TopMetal1
     - 41.7%
     - 28.3%
     - VDD, 2 um wide at (4128 to 4134, 863) um, beside the east pad
       u_pad_vdd_e1, outside the core ring
   * - TopVia2
     - 5.2%
     - 64.8%
     - VDD, 10 cuts at (337, 753) um, in the ring by the west pads
   * - TopMetal2
     - 6.4%
     - 63.6%
     - VDD, 5 um strap end at (387 to 395, 753) um

The maps show the worst node of each 22 um tile at the workload's power, on
one colour scale for both rails. The black bars are the rail's pads.

.. figure:: figures/ir_vdd.png
   :width: 500
   :alt: VDD static drop map

   VDD static drop of run 040 (commit c93ddfa) at the burst's power,
   generated by ``make power-report``.

.. figure:: figures/ir_vss.png
   :width: 500
   :alt: VSS static drop map

   VSS static drop of run 040 (commit c93ddfa) at the burst's power,
   generated by ``make power-report``.

Margins
~~~~~~~

The grid holds every limit with room:

* The worst drop, on VDD, is 0.70% at 1.25 times the power against the
  specification's 2%, and 0.56% at 1.0 times against the sign-off bar of
  1.6%. The burst's power could grow about 2.8 times before either is
  reached.
* The drop peaks in the middle of the die, not in the south band. The band
  has the denser TopMetal2 straps and lies next to four of the five pad
  pairs, while the field is fed over the 100 um TopMetal2 pitch and the
  single north pair.
* The worst current density is 41.7% of the LEF limit against 70%, on the
  short TopMetal1 piece at the east VDD pad. Every other wire and via stays
  at or under 36.6%, the figure of the Metal1 rails where they end in the
  east ring. The currents could grow about 1.6 times before the limit is
  reached.

``make current-density`` writes the per-layer figures into
``build/checks/current_density/current_density.log`` (about 70 s and 1.1 GB
on run 027's layout), and ``make power-report`` then reads it with the sign-off run's
outputs (about 15 s). Both read ``build/signoff/alfonsino`` unless
``SIGNOFF_OUT`` names another run, and the report stops with an error when a
file or a section that it reads is missing.

Test
----

Production test uses the eight scan chains and the memory BIST. The chains
hold every register of the core_clk and byte_clk domains except the TAP's.
For shift, test_mode and scan_en are held high, and core_clk and byte_clk run at
up to 20 MHz. For capture, scan_en falls while test_mode stays high, so the reset
synchronizers stay bypassed, every clock gate stays on and every SRAM stays
deselected. In the application both pins are tied low.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 14 10 42

   * - Chain
     - Clock
     - Scan input
     - Scan output
     - Flops
     - First and last register
   * - 0
     - core_clk
     - scan_in[0]
     - scan_out[0]
     - 2,914
     - u_core.u_scanout.vs_end_q[7], u_core.u_dec[1].u_decoder.u_recon.hist_q[509]
   * - 1
     - core_clk
     - scan_in[1]
     - scan_out[1]
     - 2,913
     - u_core.u_dec[1].u_decoder.u_lineprev.row_q[392], u_core.u_dec[1].u_decoder.u_recon.hist_q[639]
   * - 2
     - core_clk
     - scan_in[2]
     - scan_out[2]
     - 2,914
     - u_core.u_dec[1].u_decoder.u_lineprev.row_q[838], u_core.u_dec[1].u_decoder.u_recon.hist_q[795]
   * - 3
     - core_clk
     - scan_in[3]
     - scan_out[3]
     - 2,914
     - u_core.u_dec[0].u_decoder.u_vld.full_q[11], u_core.u_dec[1].u_decoder.u_recon.hist_q[821]
   * - 4
     - core_clk
     - scan_in[4]
     - scan_out[4]
     - 2,914
     - u_core.u_dec[1].u_decoder.u_bpsearch.table_q[146], u_core.u_gram_g[2].u_collar_c[1].capture_q[36]
   * - 5
     - core_clk
     - scan_in[5]
     - scan_out[5]
     - 2,913
     - u_core.u_dec[0].u_decoder.u_bpsearch.back_q[228], u_core.u_gram_g[2].u_collar_c[1].capture_q[51]
   * - 6
     - core_clk
     - scan_in[6]
     - scan_out[6]
     - 2,914
     - u_core.u_merge[1].u_merger.g_entry[0].entry_q[114], u_core.u_gram_g[2].u_arb.din_q[124]
   * - 7
     - byte_clk
     - scan_in[7]
     - scan_out[7]
     - 1,313
     - u_core.u_link.fall_data_q[15], u_core.u_cmdfifo.mem[6][30]

The 17 registers that take the byte bus on byte_clk's falling edge stand at the
start of chain 7, ahead of its rising-edge registers, so that every register
of the chain adds one shift cycle. The
table is the scan chain view of ``make views`` (see Hand-off views), traced
in the final netlist.

Memory BIST runs from the TAP (IDCODE 0x1A1F0001) with test_mode low and
core_clk at its functional 85 MHz:

1. Reset the TAP (jtag_trst_n low, or five TCK cycles with TMS high).
2. Load IR 1000 (MBIST_CTRL) and shift a 1 through Update-DR. The run starts.
3. Load IR 1001 (MBIST_STATUS) and poll its 16 bits. 0x8000 means running.
4. The run ends after 128,000 core_clk cycles, 1.5 ms at 85 MHz: three GRAM
   passes of 40,960 cycles (one group of three banks each, March C- with a
   solid and a checkerboard background) and one rate-buffer pass of 5,120.
   MBIST_STATUS then reads 0x6000 (done and pass). Any of bits 10 to 0 set
   names a failing macro (bit 3g + c for GRAM group g, bank c, and 9 + k for
   rate buffer k), and pass stays low.
5. Send the configuration, a PPS and a full frame before the display is turned
   on again, because the GRAM holds the march pattern.

On the final netlist of run 040 (commit c93ddfa), all eight chains shift a
pattern from scan_in to scan_out with the lengths above (21,709 flops), and the testbench's mbist_jtag run passes:
MBIST_STATUS reads 0x6000 at the end, and MBIST is done within 128,707 core
cycles, within 1% of 128,000. Both are the project's own checks (scan
shift and netlist MBIST).

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/views`` from the final
layout and the sign-off constraints. Each view is read back once by the tool
that reads it at integration, and the target stops when one fails to read.
Timing views come at the sign-off corners slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C, each written in a timing session of its own.

.. list-table::
   :header-rows: 1
   :widths: 14 24 30 32

   * - View
     - Files
     - Written by (step, corner)
     - Read back
   * - GDS
     - ``alfonsino.gds``
     - the final stream (fill merged, seal ring), copied; no corner
     - KLayout: one top cell, the die's outline, and TopMetal2 at the
       centre of every bond pad in the pinout
   * - Abstract
     - ``alfonsino.lef``
     - the layout tool's abstract writer on the final database; no corner
     - the layout tool: the die's outline, 64 pins (60 signals, VDD, VSS,
       IOVDD and IOVSS) with one TopMetal2 shape on each of the 74 bond pads,
       and obstructions on Metal1 to TopMetal2
   * - Netlists
     - ``alfonsino.v``, ``alfonsino_pg.v``
     - the layout tool's netlist writer on the final database, the second
       with supply pins; no corner
     - the layout tool, linked to the cells' LEF; in the second every supply
       pin must be connected
   * - Parasitics
     - ``alfonsino_<corner>.spef``
     - extraction of the final database with the kit's rules, one session
       for each of slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
     - the timer, with the netlist, for flat timing
   * - Timing models
     - ``alfonsino_<corner>.lib``
     - the timer's model writer in the same session as that corner's SPEF,
       func mode, no driving cell on the clock ports
     - the timer, as one cell under the func constraints, compared port by
       port with flat timing
   * - Constraints
     - ``alfonsino_<mode>.sdc`` for func, shift and bist
     - the timer's SDC writer after reading the design's constraints in that
       mode, at slow_1p08V_125C
     - the timer, which must give the same worst and total slacks, and the
       same worst slack through every port, as from the source constraints
   * - Scan chains
     - ``alfonsino_scan_chains.csv``
     - the chain tracer on the final netlist; no corner
     - traced from each scan_in pad to its scan_out pad through the scan
       flops: clock, length, first and last register
   * - Pinout
     - ``alfonsino_pinout.csv``
     - the pinout script on the final DEF, with the I/O cells' typical
       Liberty for the input pads' load
     - compared with the pinout note; ``make pinout-check`` fails when they
       differ, and ``make pinout-doc`` writes the note again

``make views`` built these views in the build of run 040 (commit c93ddfa), and
each read back. In run 038's build the timing models stayed within 5 ps of the
flat layout's timing but at rst_n, whose path into the reset synchronizers the
models leave to the level above (see below); that comparison was not repeated
for runs 039 and 040.

Notes on the views:

* The netlists leave out the bond pads, corners, pad fillers and fill cells,
  which carry no logic. The SPEF still names the bond pad on each port net,
  so the timer warns about the bond pad on each of those 60 nets.
* The kit's extraction rules hold one model, so the three SPEF files carry the
  same parasitics, and the corners differ in their cell libraries alone.
* The timing models are written in func mode from constraints that set no
  driving cell, because a driving cell on a clock port would be counted into
  every arc. That mode holds test_mode and scan_en low, so those two pins
  and the scan outputs, which scan_en holds low, have no arcs in a model.
* A model leaves out the path exceptions that name an end point: the pixel
  outputs' two-cycle path and the 10 ns limit between core_clk and byte_clk,
  which bounds rst_n into the byte_clk reset synchronizer. The level above
  must set them again, as the design's own constraints do. The model's port
  checks already hold the 5% derate of the paths inside, and its
  clock-to-output arcs take the derate of the level above.
* ``reports/model_vs_flat.rpt`` compares, port by port, the worst setup and
  hold slack through the model with flat timing of the netlist and SPEF, for a
  few ports of each clock at every corner.
