Alfonsino-DDIC interface
========================

Alfonsino-DDIC is the logic die of a two-chip OLED driver for 240 x 192 RGB888
panels. It takes DSI command-mode packets from an external D-PHY receiver over a
16-bit DDR byte bus, decodes slice-aligned VESA DSC 1.2a writes into a frame
memory (GRAM) and scans the frame out to the panel's column drivers as 12-bit
DDR pixels with a forwarded pixel clock. The host resends only the slices that
changed. This note gives what is seen at the pins and registers, and what happens
where two requests meet on one resource. It is written so that the top-level
testbench can be built from it.

Pins
----

Every input uses an ``sg13g2_IOPadIn`` cell and every output an
``sg13g2_IOPadOut16mA`` cell. Outputs are always driven (the pads have no
high-impedance state). Every output is specified into a 10 pF board load.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Edge
     - Function
   * - ``core_clk``
     - in
     - west
     - core clock, 85 MHz
   * - ``rst_n``
     - in
     - west
     - asynchronous reset of the core_clk and byte_clk domains, active low
   * - ``byte_clk``
     - in
     - south
     - byte-bus clock, 50 MHz, forwarded with the data, may stop between bursts
   * - ``byte_valid``
     - in
     - south
     - byte-bus valid, sampled on both byte_clk edges
   * - ``byte_data[15:0]``
     - in
     - south
     - byte-bus data, DDR
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``
     - in
     - west
     - IEEE 1149.1 test access port, 10 MHz
   * - ``jtag_trst_n``
     - in
     - west
     - asynchronous TAP reset, active low
   * - ``jtag_tdo``
     - out
     - west
     - TAP data out, changes on the falling edge of jtag_tck
   * - ``test_mode``
     - in
     - east
     - scan test mode
   * - ``scan_en``
     - in
     - east
     - scan shift enable
   * - ``scan_in[7:0]``
     - in
     - east [3:0], north [7:4]
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - east [3:0], north [7:4]
     - scan chain outputs
   * - ``pix_clk``
     - out
     - south
     - forwarded pixel clock, core_clk / 8
   * - ``pix_hsync``, ``pix_vsync``, ``pix_de``
     - out
     - south
     - panel sync and data enable, active high
   * - ``pix_data[11:0]``
     - out
     - south
     - pixel data, DDR
   * - ``te``
     - out
     - south
     - tearing effect to the host

The south edge carries exactly 35 signal pads in this order, west to east, at
one pitch. The order is that of the previous part, so the module flex carries
over.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Slots
     - Pads
   * - 1 to 2
     - ``te``, ``byte_valid``
   * - 3 to 10
     - ``byte_data[0]`` to ``byte_data[7]``
   * - 11
     - ``byte_clk``
   * - 12 to 19
     - ``byte_data[8]`` to ``byte_data[15]``
   * - 20 to 22
     - ``pix_hsync``, ``pix_vsync``, ``pix_de``
   * - 23 to 28
     - ``pix_data[0]`` to ``pix_data[5]``
   * - 29
     - ``pix_clk``
   * - 30 to 35
     - ``pix_data[6]`` to ``pix_data[11]``

The other edges hold the clock, reset, JTAG, test and supply pads, in this order.
Five VDD and five VSS pads feed the core, and two IOVDD and two IOVSS pads the
pad ring.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pads in order
   * - west, south to north
     - ``core_clk``, IOVDD, IOVSS, VDD, VSS, VDD, VSS, ``rst_n``, ``jtag_tck``,
       ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_trst_n``
   * - east, south to north
     - IOVDD, IOVSS, VDD, VSS, VDD, VSS, ``test_mode``, ``scan_en``,
       ``scan_in[0]`` to ``scan_in[3]``, ``scan_out[0]`` to ``scan_out[3]``
   * - north, west to east
     - ``scan_in[4]`` to ``scan_in[7]``, VDD, VSS, ``scan_out[4]`` to
       ``scan_out[7]``

Port timing
~~~~~~~~~~~

All figures are at the pins.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Ports
     - Timing
   * - ``byte_valid``, ``byte_data``
     - change between 1.0 ns and 4.5 ns after each byte_clk edge
   * - ``pix_data``, ``pix_hsync``, ``pix_vsync``, ``pix_de``
     - valid at least 19 ns before the pix_clk edge they serve and held until
       that edge (``pix_data`` on both edges, the others on the rising edge)
   * - ``te``, ``rst_n``, ``test_mode``, ``scan_en``
     - 5.9 ns output or input delay on core_clk
   * - ``scan_in``, ``scan_out``
     - 5.9 ns on the 20 MHz shift clock
   * - ``jtag_tms``, ``jtag_tdi``
     - sampled on the rising edge of jtag_tck, 50 ns input delay
   * - ``jtag_tdo``
     - launched on the falling edge of jtag_tck, 50 ns output delay from that
       edge, sampled by the tester on the next rising edge

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 11.764 ns
     - configuration, decoders, GRAM, scan-out, MBIST. Must run at all times.
   * - ``byte_clk``
     - 20 ns
     - byte-bus capture, packet parsing, rate-buffer and command FIFO writes
   * - ``jtag_tck``
     - 100 ns
     - TAP only
   * - ``pix_clk``
     - 94.112 ns
     - output, core_clk divided by 8

core_clk must not run below 74.2 MHz while byte_clk runs at 50 MHz. The link has
no flow control, and a window one column wide fills that column's rate buffer
with a slice (16 lines of 30 words, 32 byte_clk cycles a line) in 512 byte_clk
cycles, while the decoder may take 760 core_clk cycles for it. So
760 x T(core_clk) must not exceed 512 x T(byte_clk). The rate buffer's 256 words
let a short write run a little slower. The other crossings need less:

* A rate buffer holds each published write pointer for four byte_clk cycles,
  and core_clk loads it at most three core_clk cycles after the toggle that
  announces it. With the 10 ns allowed for skew between the pointer and its
  toggle, 3 x T(core_clk) + 10 ns must stay under 4 x T(byte_clk), that is
  core_clk above 42.9 MHz.
* Error events cross as toggles held for one byte_clk cycle, so core_clk must be
  faster than byte_clk (50 MHz) for every event to be counted.

The three input clocks are mutually asynchronous. In scan shift core_clk and
byte_clk run at 20 MHz.

``rst_n`` resets the core_clk and byte_clk domains. Assertion is asynchronous
and takes effect without a running clock. Each domain leaves reset on the second
rising edge of its own clock after rst_n rises, so the byte_clk domain stays in
reset until byte_clk runs. ``jtag_trst_n`` resets the TAP alone. While
``test_mode`` is high, rst_n reaches the registers directly, without the
synchronizers.

rst_n must be low from power-up until core_clk runs, and then for at least
2 core_clk cycles, and for at least 2 byte_clk cycles if byte_clk runs during
the reset. The synchronizers are two registers deep. One that is clocked while
rst_n is high before any reset shifts the high level in and releases a domain
whose registers were never reset.

After rst_n the GRAM contents are undefined and every register holds the reset
value listed below. The host must send the configuration, a PPS and a full frame
before it turns the display on.

Byte bus
--------

The bus carries one 32-bit word per byte_clk cycle. Bytes are numbered from the
start of a burst.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - byte_clk edge
     - ``byte_data[7:0]``
     - ``byte_data[15:8]``
   * - rising
     - byte 4n
     - byte 4n+1
   * - following falling
     - byte 4n+2
     - byte 4n+3

``byte_valid`` is sampled at both edges and must have the same value at both
edges of a cycle. A cycle in which the two samples differ is taken as invalid
and counted as a protocol error. Inside a packet it also truncates the packet.

A burst is a run of consecutive valid words. Packets follow each other with no
gap inside a burst, and each packet starts on a word boundary (byte 4n). The
bytes from the end of a packet to the next word boundary are fill and are
ignored. A burst must end at the end of a packet, and byte_valid falling inside
a packet truncates it.

byte_clk runs freely for at least 8 cycles with byte_valid low before the first
word of every burst and after its last word. Outside those cycles it may stop,
at either level.
Two bursts must be separated by at least 8 such cycles. Within the 8 cycles
after a burst every packet of the burst has taken effect: its words are
readable by the decoders, its commands are queued for the core and its errors
are counted. byte_clk can therefore stop after them without losing anything.

After any reset (rst_n, the DCS soft reset or the end of MBIST) the link
ignores the bus until it has sampled byte_valid low. A burst that is under way
when the reset ends is therefore ignored to its end, and the link never starts
inside a packet. Ignored bytes are not counted.

Packets
-------

Packets follow the MIPI Alliance Specification for DSI (section 8, packet
formats and data types, and section 9, error-correcting code and checksum).

* A short packet is four bytes: DI, data 0, data 1 and ECC.
* A long packet is a four-byte header (DI, WC low, WC high, ECC), WC bytes of
  payload and a two-byte CRC, low byte first.
* The DI byte holds the virtual channel in bits [7:6] and the data type in bits
  [5:0].
* The ECC is the DSI 6-bit Hamming code over the 24 header bits. It corrects a
  single bit error and detects a double one. ECC bits [7:6] are not checked.
* The CRC is the DSI CRC-16 (polynomial x^16 + x^12 + x^5 + 1, seed 0xFFFF,
  bits taken LSB first) over the payload.

Only virtual channel 0 is taken. A packet on another channel is parsed for its
length, ignored and counted as a protocol error, and its CRC is not checked.

.. list-table::
   :header-rows: 1
   :widths: 12 33 55

   * - DT
     - Packet
     - Action
   * - 0x05
     - DCS short write, no parameter
     - DCS command
   * - 0x15
     - DCS short write, one parameter
     - DCS command
   * - 0x39
     - DCS long write
     - DCS command with parameters, or memory write
   * - 0x0A
     - PPS long write, 128 bytes
     - picture parameter set, any other length ignored and counted as a
       protocol error
   * - 0x07
     - compression mode, short
     - data 0 bit 0 enables compression
   * - 0x09, 0x19
     - null and blanking, long
     - ignored, CRC checked
   * - others
     -
     - ignored, counted as protocol errors

An unknown data type whose low nibble is 0x9 to 0xE is parsed as a long packet
(its payload and CRC are skipped and the CRC checked), and any other unknown
data type as a short packet. A long packet of an unknown data type whose CRC
fails is counted as a CRC error, and the rest of the burst is ignored.

DCS commands and registers
--------------------------

The commands follow the MIPI Alliance Specification for Display Command Set
(section 6, command descriptions). 0xB1 and 0xB2 are this part's own.

.. list-table::
   :header-rows: 1
   :widths: 8 22 16 54

   * - Cmd
     - Name
     - Parameters
     - Effect
   * - 0x01
     - soft_reset
     - none
     - datapath reset, see Resets
   * - 0x10
     - enter_sleep_mode
     - none
     - scan-out stops, outputs idle low, pix_clk runs on
   * - 0x11
     - exit_sleep_mode
     - none
     - scan-out runs
   * - 0x28
     - set_display_off
     - none
     - pix_de low and pix_data 0, sync timing runs on
   * - 0x29
     - set_display_on
     - none
     - pixels shown
   * - 0x2A
     - set_column_address
     - SC hi, SC lo, EC hi, EC lo
     - window columns
   * - 0x2B
     - set_page_address
     - SP hi, SP lo, EP hi, EP lo
     - window lines
   * - 0x2C
     - write_memory_start
     - chunk data
     - first line of the window
   * - 0x3C
     - write_memory_continue
     - chunk data
     - next line of the window
   * - 0x34
     - set_tear_off
     - none
     - te low
   * - 0x35
     - set_tear_on
     - mode (bit 0)
     - te on, mode 0 V-blank, mode 1 V-blank and H-blank
   * - 0x44
     - set_tear_scanline
     - N hi, N lo
     - te line in mode 0
   * - 0xB1
     - set_h_timing
     - hfp, hsync, hbp
     - horizontal porches and sync, in pix_clk periods
   * - 0xB2
     - set_v_timing
     - vfp, vsync, vbp
     - vertical porches and sync, in lines

A command may arrive in a short packet (0x05 or 0x15) or in a DCS long write
(0x39) whose payload is the command byte followed by the parameters. A command
is taken only with exactly the parameter count listed (memory writes aside).
Any other count, and any command not listed, is ignored and counted as a
protocol error. A command in a long packet takes effect only after the packet's
CRC has passed, and a command whose CRC fails never takes effect. Data 1 of a
0x05 packet is ignored.

.. list-table::
   :header-rows: 1
   :widths: 24 18 12 14 32

   * - Register
     - Written by
     - Bits
     - Reset
     - Notes
   * - sleep_out
     - 0x10, 0x11
     - 1
     - 0
     - sleep in at reset
   * - display_on
     - 0x28, 0x29
     - 1
     - 0
     -
   * - te_on
     - 0x34, 0x35
     - 1
     - 0
     -
   * - te_mode
     - 0x35
     - 1
     - 0
     - parameter bit 0, other bits ignored
   * - tear_scanline
     - 0x44
     - 9
     - 0
     - parameter bits [15:9] ignored
   * - h_fp, h_sync, h_bp
     - 0xB1
     - 8 each
     - 4, 4, 8
     - 0 to 255
   * - v_fp, v_sync, v_bp
     - 0xB2
     - 8 each
     - 2, 2, 4
     - 0 to 255
   * - SC, EC
     - 0x2A
     - 16 each
     - 0, 239
     - window columns
   * - SP, EP
     - 0x2B
     - 16 each
     - 0, 191
     - window lines
   * - compression_en
     - DT 0x07
     - 1
     - 0
     -
   * - PPS
     - DT 0x0A
     - 128 bytes
     - all zero
     -

Multi-byte parameters are sent most significant byte first.

Memory writes
-------------

A memory write is a DCS long write whose first payload byte is 0x2C or 0x3C.
The rest of the payload is one line of the window: one 120-byte chunk for each
slice column inside the window, column 0 first. A payload is therefore 121 bytes
for a one-column window and 241 bytes for the full width. A chunk holds the DSC
bits of one slice line in the order that the standard gives them, so the
packets of 16 lines carry a whole slice.

0x2C opens a write sequence and writes line SP. Each 0x3C of the open sequence
writes the line after the previous one. A write past EP is dropped and counted
as a window error. A 0x3C without an open sequence is discarded without being
counted, whatever the compression mode.

The window is made of the last accepted SC, EC, SP and EP.

* SC is 0 or 120, EC is 119 or 239, and SC <= EC.
* SP is a multiple of 16, EP + 1 is a multiple of 16, EP <= 191 and SP <= EP.

A 0x2A or 0x2B that breaks its half of these rules is rejected and counted as a
window error. The stored values are kept, but every write_memory_start is
dropped and counted as a window error until a valid command of the same kind
arrives. A window command, valid or not, also closes the write sequence. Memory writes
while compression is off, and memory writes of the wrong length, are dropped
and counted as protocol errors. A memory write that breaks a window rule is
counted as a window error, whatever else it breaks.

A slice is identified by its column k (0 or 1) and its slice row (line / 16,
0 to 11). When the first line of a slice row passes its CRC, the link queues one
slice descriptor for each column of the window, ahead of that line's data, and
the slice starts on its decoder in turn. A slice is unfinished from the moment
its first line is accepted until its sixteenth line is accepted.

Dropped packets and errors
--------------------------

The following events drop a packet. In each case the link rolls back the words
of the packet that were not yet readable, abandons every unfinished slice, and
discards memory-write data until the next accepted 0x2C. Earlier packets are not
affected.

* a header ECC error that cannot be corrected
* a CRC error, on any long packet
* a truncated packet
* a rate-buffer or command-FIFO overflow, including a slice start that finds
  both slice marks of its rate buffer in use (a rate buffer tracks at most two
  abandoned slices that its decoder has not yet reached)
* any memory-write packet that is dropped (past EP, bad window, wrong length,
  compression off)
* a window command while slices are unfinished

A 0x2C while slices are unfinished abandons them and then opens its sequence.
It is not counted.

After an uncorrectable header, a CRC error, a truncation or an overflow the
link also ignores the rest of the burst, until byte_valid falls. These ignored
bytes are not counted.

An abandoned slice is ended by its decoder at the latest after the words that
were already readable, and it may end earlier because the decoder reads ahead of
the group that it decodes. Each GRAM row of an abandoned slice holds either its
old value or the newly decoded one, and which rows were rewritten is not
specified. The host resends the slice rows in a new sequence.

A PPS or a parameterised command whose CRC fails never takes effect, and the
previous values stay in force.

Error counters
~~~~~~~~~~~~~~

The counters are 8 bits wide and saturate at 255. Each ignored or dropped
packet is counted once, under the cause that stopped it. A corrected header is
counted in ecc_corrected as well, whatever then happens to its packet. Packets
discarded while no write sequence is open, and bytes ignored after an error or a
reset, are not counted. The counters are read through the TAP STATUS register
and cleared by rst_n, the soft reset and the end of MBIST.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Counter
     - Counts
   * - ecc_corrected
     - headers with one bit in error, corrected and taken
   * - ecc_uncorrectable
     - headers with an error that cannot be corrected
   * - crc
     - long packets whose CRC fails
   * - truncated
     - packets cut by byte_valid falling
   * - window
     - rejected window commands, the first memory write past EP, a
       write_memory_start under a rejected window
   * - overflow
     - packets dropped because a rate buffer or the command FIFO was full
   * - protocol
     - every other ignored packet, and cycles whose two byte_valid samples
       differ

Compression profile
-------------------

The decoders implement VESA DSC 1.2a for one profile. The PPS is the 128-byte
set of VESA DSC 1.2a (section 4, Table 4-1), byte n of the payload being PPS
byte n. Every field is taken as sent, but decoding is defined only for the
values below.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Field
     - PPS bytes
     - Profile value
   * - bits_per_component
     - 3 [7:4]
     - 8
   * - line_buf_depth
     - 3 [3:0]
     - 8
   * - block_pred_enable
     - 4 [5]
     - 1
   * - convert_rgb
     - 4 [4]
     - 1
   * - simple_422
     - 4 [3]
     - 0
   * - vbr_enable
     - 4 [2]
     - 0
   * - bits_per_pixel
     - 4 [1:0], 5
     - 128 (8.0 bits per pixel)
   * - pic_height, pic_width
     - 6 to 9
     - 192, 240
   * - slice_height, slice_width
     - 10 to 13
     - 16, 120
   * - chunk_size
     - 14, 15
     - 120
   * - native_420, native_422
     - 88 [1:0]
     - 0

The decoders also read these fields as sent: initial_xmit_delay,
initial_scale_value, scale_increment_interval, scale_decrement_interval,
first_line_bpg_offset, nfl_bpg_offset, slice_bpg_offset, initial_offset,
final_offset, flatness_min_qp, flatness_max_qp, rc_model_size, rc_edge_factor,
rc_quant_incr_limit0 and 1, rc_tgt_offset_hi and lo, rc_buf_thresh 0 to 13,
rc_range_parameters 0 to 14, second_line_bpg_offset, nsl_bpg_offset and
second_line_offset_adj. The version, identifier, pic_height and
initial_dec_delay are carried but not used.

The input is 4:4:4 RGB converted to YCoCg-R, with Co and Cg offset by 256 into
9 bits. The previous line is kept at the line-buffer depth of 8 bits, as VESA
DSC 1.2a (section 6.3) stores it. Y is kept as is, and Co and Cg are stored as
min((v + 1) / 2, 255) and read back doubled. The decoder predicts only from
these stored values, never from the RGB in GRAM, so it matches an encoder that
follows the standard. The first line of a slice has no previous line.

The PPS passes through the command FIFO in packet order and is staged in the
core. It becomes the committed PPS only when its CRC has passed. Each decoder
copies the fields it uses from the committed PPS at the start of each of its own
slices, so a new PPS never changes a slice in progress on either decoder.

GRAM
----

GRAM is nine 2048 x 64 banks in three groups. A row holds 8 pixels and spans the
three banks of one group. Bank c holds component c of the row (R = 0, G = 1,
B = 2), pixel i of the row in bits [8i+7:8i].

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rows
     - Map
   * - display, pixel (x, y)
     - group (x / 8) mod 3, address 10 y + (x / 8) / 3, addresses 0 to 1919
   * - line store, column k, parity p = y mod 2, row j = 0 to 14 of the slice
       line
     - group (j + 1) mod 3, address 1920 + 10 k + 5 p + j / 3, addresses 1920
       to 1939
   * - unused
     - addresses 1940 to 2047

Divisions round down. A line-store row holds the YCoCg values of the same 8
pixels at the line-buffer depth, Y in bank 0, Co in bank 1 and Cg in bank 2, in
the same bit layout. A decoder writes the display row and the line-store row of
every 8 pixels it decodes. It reads line-store row j of line y - 1 to predict
line y of the same slice.

The group of a display row is j mod 3 for row j of a slice line, and its
line-store row goes to the next group, so the two writes of one row never meet
in one group.

Decoders
--------

There are two decoders, one for each slice column. Each takes one three-pixel
group per core_clk cycle, 640 groups for a 120 x 16 slice. A slice keeps its
decoder busy for at most 760 cycles. The count starts when the decoder takes
the slice descriptor and ends when the merger has taken the slice's last group
(the words that the slice leaves unused are then skipped, not waited for). It
leaves out the cycles in which the decoder waits for rate-buffer data. GRAM
stalls and the slice start are counted, and a slice abandoned before the merger
has taken its last group is not counted.

Each decoder keeps the largest count in a 12-bit slice_cycles field (saturating
at 4095), read through the TAP STATUS register and cleared by rst_n, the soft
reset and the end of MBIST.
The testbench prints it as ``FIGURE slice_cycles N``.

A slice is exactly 480 rate-buffer words (16 lines of 30 words). After the last
group of a slice the decoder discards any words left in the slice, and it never
reads a word of the next slice. A rate buffer holds 256 words. The link fills
a column's rate buffer at most at 46.9 Mwords/s, when the window is one column
wide (30 words in every 32 byte_clk cycles), and at 25 Mwords/s when lines span
both columns. A decoder empties it at 53.7 Mwords/s or more (480 words in at most
760 cycles at 85 MHz), so a rate buffer does not overflow while its decoder runs.

Scan-out
--------

Scan-out shows the GRAM frame on the panel. pix_clk is core_clk divided by 8,
high for four core cycles and low for four. One pixel is sent in each pix_clk
period.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - pix_clk edge
     - ``pix_data[11:0]``
     - Also valid
   * - rising
     - R[7:0] on [11:4], G[7:4] on [3:0]
     - ``pix_hsync``, ``pix_vsync``, ``pix_de``
   * - falling
     - G[3:0] on [11:8], B[7:0] on [7:0]
     -

Every pixel output is launched by core_clk and changes exactly two core cycles
before the pix_clk edge that it serves. No pixel output changes within one core
cycle of a pix_clk edge.

A line is 240 active periods with pix_de high, then h_fp periods of front
porch, h_sync periods of pix_hsync high and h_bp periods of back porch. A frame
is 192 active lines, then v_fp lines of front porch, v_sync lines of pix_vsync
high and v_bp lines of back porch. pix_vsync changes at the start of a line,
in the period that carries the line's first active pixel. Each timing register
may be 0 to 255, and 0 leaves out its interval. At the reset values a line is
256 pix_clk periods and a frame is 200 lines, which gives 207.5 frames per
second. New timing values are taken at the end of the frame in which they were
written and apply from the next frame.

The first active period of line y carries pixel (0, y), and pixel x follows in
period x. While display_on is 0 the syncs keep running, pix_de stays low and
pix_data is 0. While sleep_out is 0, pix_hsync, pix_vsync, pix_de and pix_data
are held low, pix_clk keeps running and the line and frame counters run on.
sleep_out and display_on are taken at the first pixel of each frame, so a
change shows from the next frame start.

Scan-out reads each row of 8 pixels from GRAM about 60 core cycles before it is
shown, one row every 64 core cycles during active lines. While MBIST holds the
datapath the timing runs on and the pixels repeat the rows read last.

Tearing effect
~~~~~~~~~~~~~~

Lines are numbered from 0 at the first active line, and the blanking lines
follow from 192 on. The te line L is tear_scanline when that is not 0, and 192
(the first front-porch line) otherwise. With te_on and sleep_out both 1, te is
high:

* in mode 0, from the start of line L to the end of the frame
* in mode 1, from the start of line L to the end of the frame, and also during
  the horizontal blanking (front porch, sync and back porch) of each line
  before L

te is low otherwise. It changes within one core cycle of the rising pix_clk edge
of the first pix_clk period that it marks. te_on, te_mode and tear_scanline act
from the next pix_clk period after they are written, and te uses sleep_out as
taken at the first pixel of the frame. With the reset values and
tear_scanline 0, te in mode 0 is high for the 8 blanking lines of each frame.

Test access port
----------------

The TAP follows IEEE 1149.1 (clause 6, TAP controller, and clause 12, device
identification register). The instruction register is 4 bits and captures 0001.
Test-Logic-Reset loads IDCODE. There is no boundary-scan register, so EXTEST
and SAMPLE/PRELOAD are not provided and select BYPASS.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 58

   * - IR
     - Instruction
     - DR bits
     - Data register
   * - 0001
     - IDCODE
     - 32
     - 0x1A1F0001 (version 1, part 0xA1F0, manufacturer 0x000)
   * - 1000
     - MBIST_CTRL
     - 1
     - Update-DR with 1 starts MBIST, with 0 does nothing
   * - 1001
     - MBIST_STATUS
     - 16
     - MBIST status, below
   * - 1010
     - STATUS
     - 128
     - status snapshot, below
   * - others
     - BYPASS
     - 1
     - captures 0

Data registers shift LSB first. jtag_tdo is driven low outside Shift-IR and
Shift-DR, because its pad has no high-impedance state.

STATUS is a snapshot taken in the core domain at Update-IR of STATUS and at
every Update-DR while STATUS is loaded. The next Capture-DR returns that
snapshot. Bits shifted in are ignored. rst_n clears the snapshot, so STATUS
reads 0 until the first snapshot after the reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - STATUS bits
     - Field
   * - [11:0]
     - slice_cycles of decoder 0
   * - [23:12]
     - slice_cycles of decoder 1
   * - [31:24]
     - ecc_corrected
   * - [39:32]
     - ecc_uncorrectable
   * - [47:40]
     - crc
   * - [55:48]
     - truncated
   * - [63:56]
     - window
   * - [71:64]
     - overflow
   * - [79:72]
     - protocol
   * - [80]
     - compression_en
   * - [81]
     - display_on
   * - [82]
     - sleep_out
   * - [127:83]
     - 0

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - MBIST_STATUS bits
     - Field
   * - [15]
     - running
   * - [14]
     - done, set at the end of a run
   * - [13]
     - pass, done with no fail bit set
   * - [12:11]
     - 0
   * - [10:0]
     - fail, one sticky bit for each macro: bit 3 g + c for GRAM group g,
       bank c, and bit 9 + k for rate buffer k

MBIST_STATUS shows the core's MBIST status word. Each bit crosses to jtag_tck
through its own two-stage synchronizer, and the core changes one field at a
time, at least four core_clk cycles apart:

* at the start of a run, running rises, then done falls, then pass and fail are
  cleared;
* during a run, fail bits are set as macros fail;
* at the end, pass and fail take their final values, then done rises, then
  running falls.

Capture-DR shows each bit of the word as it stood at the rising jtag_tck edge
that entered Select-DR, two edges earlier, where a bit that changed in the 10 ns
before that edge can show either value. Every Capture-DR at least two jtag_tck
periods and 10 ns after a change of the word therefore shows it (0.21 us at
10 MHz), whether or not jtag_tck ran before the scan. A read taken while a
field changes shows each of its bits before or after the change. pass reads 1
only with done, so a read with done set shows the run's final pass and fail
bits.

rst_n clears the word. Every Capture-DR at least two jtag_tck periods and 20 ns
after rst_n falls reads 0 until MBIST is started again. A read closer to the fall
can show some bits of the word from before the reset.

Memory BIST
-----------

MBIST runs a March C- test at core_clk speed through the BIST ports of all 11
SRAMs, once with a solid and once with a checkerboard background. It tests one GRAM group (three banks) at a time and then the two rate
buffers in a pass of their own, so that its power stays below the functional
peak.

1. An Update-DR of MBIST_CTRL with 1 starts it. A start while MBIST runs is
   ignored. running is set and done, pass and fail are cleared.
2. The controller asserts hold. The link ignores the bus from then on, as in a
   soft reset, and the decoders, mergers, arbiters and scan-out stop issuing
   memory requests. It waits until every unit is idle.
3. Every memory enable is low from two cycles before to two cycles after each
   change of a macro's BIST enable, as the SRAM datasheet requires.
4. After the last pass the controller clears the datapath as a soft reset does,
   drops hold and sets done. running then falls.

A run takes 128,000 core cycles within 1% (1.5 ms), counted from the Update-DR that starts it to done. GRAM holds the march pattern
afterwards and every register is back at its reset value. The host must
resend the configuration, a PPS and a full frame before it turns the display on.
Traffic sent during MBIST is lost and not counted.

Test mode and scan
------------------

With test_mode high the reset synchronizers are bypassed, every clock gate is
enabled and every SRAM is held deselected. With scan_en high as well, the eight
chains shift from scan_in[i] to scan_out[i] at up to 20 MHz. Chain 7 holds the
byte_clk registers and shifts on byte_clk, and chains 0 to 6 hold the core_clk
registers and shift on core_clk. The TAP is not scanned. The chain
lengths are set by the flow and recorded with the run. In functional mode the
scan_out pins carry no function and must be ignored (the RTL drives them low).

Shared resources and ordering
-----------------------------

GRAM groups
~~~~~~~~~~~

Each group takes one access per core cycle. The requesters are the scan-out
read, the two decoders' previous-line reads and the two mergers' row writes.
Scan-out always wins. Below it, decoder reads and merger writes take turns when
both ask, and each class alternates between its two requesters. A row is written whole in one access, so a read
returns either the whole old row or the whole new one.

A decoder reads line-store row j of line y - 1 only after its merger has had
that row's write granted. The read therefore always returns the value written
for the current slice, never an older one. The two decoders never write the
same address.

Every row of a complete slice is in GRAM at most 800 core_clk cycles after its
sixteenth line has taken effect.

Scan-out may read a row that a decoder is rewriting. That is allowed, and the
panel can then show a frame made of old and new rows. The host avoids it by
writing in step with te.

Command order
~~~~~~~~~~~~~

Configuration writes, PPS words and slice descriptors reach the core through one
FIFO of 16 entries, in packet order. They take effect in that order. A slice
descriptor stays at the head until its decoder is idle and takes it, and every
entry behind it waits. Therefore:

* every write that arrived before the packet starting a slice has taken effect
  when the slice starts, and none that arrived after it has
* each decoder takes its own PPS copy at its own slice start, so the two slices
  of one slice row use the same PPS
* a configuration write that follows a memory write can wait until the
  decoders have taken their earlier slices (up to about 760 core cycles each)

The link cannot hold the host back, so the FIFO must not fill while a slice
descriptor waits at its head. It holds 16 entries and the link 4 more. A PPS
takes 33 entries (32 words and a commit), a configuration command or a
compression mode packet one, and each column one at a slice-row start. Window
commands and soft_reset take none. Within 9 us (760 core cycles) after a memory
write that starts a slice row, the host must send no more than 20 entries, and a
PPS therefore never. Entries that do not fit are counted as overflow and the
packet is dropped.

An entry takes effect at most 5 core_clk cycles after the byte_clk edge that
writes it into the FIFO, or 1 core_clk cycle after the entry ahead of it, whichever
is later. A slice descriptor also waits until its decoder is idle.

Window commands and compression mode are applied by the link in packet order as
well, so they act on the next packet. The order in which the two decoders finish
their slices is free, and so is the order of their GRAM writes.

MBIST and traffic
~~~~~~~~~~~~~~~~~

MBIST may be started at any time. Traffic in progress is cut, unfinished slices
are lost and the datapath is cleared at the end as described above. MBIST never
runs while a memory enable is high in functional use.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Effect
   * - rst_n
     - resets the core_clk and byte_clk domains: every register to its reset
       value, counters to 0, FIFOs and rate buffers empty, scan-out in sleep,
       MBIST status cleared. pix_clk, the pixel outputs and te are low during
       the reset. The TAP is not affected.
   * - byte_clk domain alone
     - when rst_n rises while byte_clk is stopped, the byte_clk domain stays in
       reset until byte_clk runs, while core_clk runs. The core sees empty FIFOs
       and keeps scanning out. Nothing is lost, because nothing was sent.
   * - jtag_trst_n
     - resets the TAP alone (Test-Logic-Reset, IDCODE loaded). It never starts
       MBIST or takes a snapshot, and a running MBIST goes on.
   * - soft_reset (0x01)
     - the link drops the rest of the burst and clears its state, the window,
       the command FIFO and the rate buffers. The core clears the decoders,
       mergers, configuration registers, PPS and counters to their reset
       values. Scan-out restarts its frame at line 0 asleep, with its outputs
       low, since sleep is the reset value. GRAM, the TAP and the MBIST status
       are kept. The link takes the bus again only after the core has finished
       and byte_valid is low. The end of MBIST clears the datapath the same way.

No port takes a transfer while the logic behind it is in reset. The byte bus is
ignored while the byte_clk domain is in reset and until byte_valid has been
sampled low. A TAP request (MBIST start or STATUS snapshot) made while the core
domain is in reset is ignored, also after the reset ends, and STATUS reads 0
during it. A request is made at the falling jtag_tck edge in Update-DR
(also in Update-IR for the STATUS snapshot), where IEEE 1149.1 updates. A
request made in the first core_clk cycle after the core domain leaves reset may be
taken or ignored, and every later one is taken. After a
soft reset the host waits at least 1 us before the next
burst's 8 idle cycles, to leave time for the core side to finish.
