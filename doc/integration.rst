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
and Activ fill 1.1 um from every cell's outline. The chip's
sign-off state, the density rules included, is in the project overview
(Alfonsino-DDIC, section "Status").

The routed layout of run 027 is shown below with its signal wiring on Metal3
to Metal5. The second picture draws the worst setup path of each mode at the
slow corner over the south-west of the core, from the sign-off timing reports
of the same run. In the func and bist modes it runs from the byte_data[9] pad
to its rising-edge capture register at the west end of the link's rows, about
1.2 mm west of the pad (0.184 ns). In the shift mode it stays inside the
first rate buffer's logic (6.631 ns). Both pictures come from
``make pictures``.

.. image:: figures/routed.png
   :width: 600
   :alt: routed die, Metal3 to Metal5

.. image:: figures/worst_setup_paths.png
   :width: 600
   :alt: worst setup path of each mode at the slow corner

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/views`` from the final
layout and the sign-off constraints. Each view is read back once by the tool
that reads it at integration, and the target stops when one fails to read.
Timing views come at the sign-off corners slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C, each written in a timing session of its own.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - Files
     - Read back
   * - GDS
     - ``alfonsino.gds``
     - KLayout: one top cell, the die's outline, and TopMetal2 at the
       centre of every bond pad in the pinout
   * - Abstract
     - ``alfonsino.lef``
     - the layout tool: the die's outline, 64 pins (60 signals, VDD, VSS,
       IOVDD and IOVSS) with one TopMetal2 shape on each of the 74 bond pads,
       and obstructions on Metal1 to TopMetal2
   * - Netlists
     - ``alfonsino.v``, ``alfonsino_pg.v``
     - the layout tool, linked to the cells' LEF; in the second every supply
       pin must be connected
   * - Parasitics
     - ``alfonsino_<corner>.spef``
     - the timer, with the netlist, for flat timing
   * - Timing models
     - ``alfonsino_<corner>.lib``
     - the timer, as one cell under the func constraints
   * - Constraints
     - ``alfonsino_<mode>.sdc`` for func, shift and bist
     - the timer, which must give the same worst and total slacks, and the
       same worst slack through every port, as from the source constraints
   * - Scan chains
     - ``alfonsino_scan_chains.csv``
     - traced from each scan_in pad to its scan_out pad through the scan
       flops: clock, length, first and last register
   * - Pinout
     - ``alfonsino_pinout.csv``
     - compared with the pinout note; ``make pinout-check`` fails when they
       differ, and ``make pinout-doc`` writes the note again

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
