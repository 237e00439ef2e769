Design review
=============

The plan was reviewed against the requirements before design work began, and
the architecture changes that followed were reviewed again. Each row gives the
failing case that the review worked through, its severity, the fix now in the
plan and the interface note, and the run or check that covers it. Bench runs
are the runs of the top-level testbench, unit benches are those that
``make units`` runs, and the protocol model is the one that ``make model``
checks. Sign-off checks are those of the sign-off command, and the project's
own checks are those of ``make checks``. Where part of a fix has no test, the
row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One decoder takes a 240 x 16 slice in at least 1,280 cycles against the
       760-cycle limit.
     - serious
     - Two decoders. ``NUM_DECODERS`` builds at 1 and 2, and both cell counts
       are recorded at the first synthesis.
     - workload and burst runs (``FIGURE slice_cycles`` 700 and 717 in run
       027), held to 760 by the throughput check and the sign-off goals check;
       trial synthesis at both counts (run 022)
   * - DR-2
     - 2A, 2B and 2C back to back: the slice starts before the page address has
       crossed, and a PPS sent just before data lands after the slice start.
     - serious
     - One command FIFO carries configuration, PPS words and slice descriptors
       in packet order. A slice starts only when its descriptor is at the head.
     - partial run (window, PPS and memory writes in one burst, two
       back-to-back column and page sets, a PPS in the middle of a slice row);
       link unit bench (basic case); command FIFO unit bench (entries in
       order); protocol model
   * - DR-3
     - byte_clk stops with the last words of a slice still in the link
       pipeline, and a reset released mid-burst starts the parser inside a
       payload.
     - serious
     - 8 free-running idle cycles before and after each burst, all words
       readable within them, and the bus ignored after a reset until
       byte_valid is sampled low.
     - every bench run (byte_clk stops 8 cycles after each burst and starts
       8 before the next); partial run (one line a burst); mbist_jtag run
       (rst_n pulsed with byte_clk stopped, and released mid-burst); link unit
       bench (resets case)
   * - DR-4
     - Soft reset mid-slice resets one side of a rate buffer, leaving 300 valid
       words and a full test that never fires.
     - serious
     - Soft reset crosses on its own toggle handshake. Both sides clear, and
       the link waits for the core before it takes the bus again.
     - mbist_jtag run (soft reset after 8 lines of a slice with the host
       sending on after it, then a burst at the earliest time that the
       interface allows); link unit bench (soft case); rate-buffer unit bench
       (soft clear with a publication in flight); protocol model
   * - DR-5
     - A packet cut after 100 bytes leaves decoder 0 with 25 words of the line
       and decoder 1 120 bytes out of step until reset.
     - serious
     - One line of chunks per packet, words published only after the CRC,
       rollback, bus dropped until byte_valid falls, unfinished slices
       abandoned, error counted.
     - mbist_jtag run (one-bit and two-bit header errors, a CRC error and a
       truncated line, each followed by a good slice); link unit bench (ecc,
       crc and truncated cases); protocol model
   * - DR-6
     - The link-limited workload keeps both decoders busy at most 39% of the
       time, so IR and EM would be signed off at well under the peak.
     - serious
     - No traffic at the pins can fill a rate buffer ahead of its decoder,
       because the link fills it at 1.6 Gbit/s and a busy decoder empties it at
       2.04 Gbit/s. The burst run is therefore the peak that the pins allow. It
       writes a full screen of a noise picture, which fills every chunk, as one
       burst of back-to-back line packets at the byte bus's full rate (one
       word per byte_clk cycle), while scan-out shows the frame already in GRAM
       at its fastest timing with the display on. Both decoders decode as fast
       as the link lets them. See also R2-2.
     - burst run (192 line packets of 62 words from 5,903,134 to 6,141,314 ns,
       with every timing register 0, and ``FIGURE slice_cycles`` 717); sign-off
       power and ir checks and the current-density check on its activity (R2-2)
   * - DR-7
     - March on all 11 SRAMs at once draws about 130 mW, twice the functional
       SRAM peak.
     - moderate
     - One GRAM group at a time, rate buffers in a pass of their own.
     - mbist_jtag run (a clean run must end within 1% of 128,000 core
       cycles, the length of three group passes and a rate-buffer pass); MBIST
       engine unit bench (all 11 memories entered); the mbist-netlist check,
       which runs mbist_jtag on the final netlist and last passed in run 027;
       sign-off gatesim (mbist_jtag on the synthesized and final netlists). No
       power figure of an MBIST run is reported.
   * - DR-8
     - An MBIST start during a scan-out read changes BIST_EN while MEN is high.
     - moderate
     - hold quiesces every unit first, and every memory enable is low for four
       cycles on each side of each BIST_EN change. The host resends a full frame
       afterwards.
     - MBIST engine unit bench (every memory enable low for three edges on
       each side of each BIST_EN change, no memory access before the units
       are idle); mbist_jtag run (MBIST started during a write ends in pass,
       with STATUS back at its reset values). The top-level bench does not
       observe the enables.
   * - DR-9
     - jtag_tdo launched on the falling edge misses a 50 ns budget counted from
       the rising edge by about 4 ns.
     - moderate
     - The jtag_tdo output delay counts from the falling edge.
     - sign-off slack check in every mode; TAP unit bench and every TAP scan
       of the mbist_jtag run, which take jtag_tdo just before the rising
       edge
   * - DR-10
     - te into 10 pF leaves about 0.6 ns for clock insertion, against 1.5 to
       2.3 ns for the balanced tree.
     - moderate
     - te_q on a short early branch of core_clk, core_clk pad next to te's
       corner.
     - sign-off slack check (te's output +0.299 ns at the slow corner in run
       027); clock-report check (te's register clock at 0.153 ns)
   * - DR-11
     - Every output pad drives 10 pF against a 2.2 pF Liberty limit.
     - moderate
     - Pad pins listed as macro pins with the board load as the reason, inside
       the 15 pF tables.
     - sign-off electrical check (every pad pin at 10 pF against 15 pF, in
       every mode and corner)
   * - DR-12
     - The bist mode left byte_clk and pix_clk undefined while the limits time
       their ports.
     - moderate
     - The bist constraints are the functional ones plus the BIST case
       analysis.
     - sign-off constrained and sdc checks in the bist mode; early sign-off
       in CI (trials in runs 027 to 029)
   * - DR-13
     - Pages 192 to 207 wrap in 11 address bits onto lines 0 to 3, and columns
       240 to 359 land on the next line.
     - moderate
     - Windows that are not slice-aligned or pass column 239 or page 191 are
       rejected and counted, and memory writes dropped until a valid one.
     - mbist_jtag run (pages 192 to 207, misaligned column and page
       windows); partial run (a write past the window's end); link unit bench
       (window case)
   * - DR-14
     - BP vectors -3 to -5 read the group reconstructed in the previous cycle and
       cannot be computed a cycle ahead.
     - moderate
     - They are taken from the loop register inside the loop.
     - decoder unit bench against the model, whose three slices select
       vectors -3, -4 and -5 (5, 486 and 6 groups); sign-off slack check of
       the routed layout, the loop included
   * - DR-15
     - pix_de launched on the core edge that raises pix_clk has no hold at the
       panel.
     - minor
     - Sync and data enable launch with the rising-edge data, two core cycles
       before the edge.
     - pixel timing assertion and the pixel monitor in every bench run, on
       the RTL and in sign-off gatesim; sign-off slack check of the 19 ns
       output delay
   * - DR-16
     - The floorplan stack was taller than the core that 53% gives.
     - minor
     - The south band height is derived from the stack.
     - floorplan script; CI floorplan check; sign-off macros check
   * - DR-17
     - The SRAMs have no Liberty at -40 C.
     - minor
     - Their -55 C fast views serve the fast corner.
     - sign-off corners check; sign-off hold timing at the fast corner,
       which reads the -55 C views

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The previous line read back from GRAM as clamped RGB does not match the
       encoder's reconstructed YCoCg near white, so predictions diverge.
     - serious
     - A line store of YCoCg at line-buffer depth 8 in the spare GRAM words
       (1920 to 1939), written beside each display row. Prediction reads only
       the line store.
     - decoder unit bench on the near-white picture against the model;
       workload and partial runs
   * - R2-2
     - Tightening the IR limit by the ratio of total powers spreads the extra
       current over the die and hides the drop at the decoders.
     - serious
     - IR and current density are computed from the burst run's own activity
       over its frame write (``write_start_ns`` to ``write_end_ns``), instance
       by instance, with the IR limit kept at 1.6%. The current-density check
       takes the segment currents of that same IR solution and scales them by
       1.25.
     - burst run; sign-off power check (101.91 mW in run 040) and ir check
       (0.56% on VDD, 0.44% on VSS); current-density check (worst 41.7% of
       the LEF limit)
   * - R2-3
     - One CRC error drops a line, the line count shifts, and every later slice
       of the window decodes from the wrong words.
     - serious
     - After any dropped packet, memory-write data is discarded until the next
       write_memory_start and every unfinished slice is abandoned. A new start
       also abandons the slices that the last one left unfinished.
     - mbist_jtag run (CRC error in row 4 of a three-row window, dropped
       until row 5 restarts); partial run (new starts in a later burst, in the
       same burst and after a window command); link unit bench (crc and window
       cases); protocol model, whose start-keeps switch must fail
   * - R2-4
     - A PPS or a configuration packet with a bad CRC still takes effect,
       because its words or parameters were applied as they arrived.
     - moderate
     - PPS words are staged in cfg and committed by a commit entry queued after
       the CRC passes. Parameterised commands are queued only after the CRC.
     - mbist_jtag run (a PPS with a bad CRC, then a slice decoded under the
       old PPS); link unit bench (crc case, a PPS and parameterised commands
       with bad CRCs, and pps case); protocol model, whose early-commit switch
       must fail. The top-level bench sends no configuration command with a
       bad CRC on the chip's own virtual channel.
   * - R2-5
     - A Gray write pointer moving one word per byte_clk edge cannot publish a
       whole packet's words before byte_clk stops.
     - serious
     - The committed binary pointer is held in a byte_clk register and published
       by a toggle. The core side takes it once the toggle has crossed, without
       byte_clk edges.
     - partial run (one line a burst, byte_clk stopped after each); every
       bench run, which stops byte_clk 8 cycles after each burst; rate-buffer
       unit bench (byte_clk stopped after random lines)
   * - R2-6
     - A PPS taken by one decoder at its slice start changes the other
       decoder's slice in progress.
     - moderate
     - Each decoder keeps its own active copy of the PPS fields, loaded at its
       own slice start.
     - partial run (the PPS for column 1 sent while decoder 0 still decodes
       its slice); protocol model, whose shared-PPS switch must fail
