032 Hand-off views of the closing layout
=======================================

``make views`` ran once in the closing build of run 031 (a clean checkout of commit 0dfd3cb), on
2026-12-22 at 05:22, beside that run's sign-off. It took 3 minutes 5 seconds on three threads and
ended with exit 0. Every view was written into ``build/views`` and read back once.

Read-back
---------

=============================  ==============================================================
View                           Read back
=============================  ==============================================================
GDS                            one top cell, 4,417.000 x 4,417.000 um, 458 cells, TopMetal2 at
                               all 74 bond pads
LEF abstract                   4,417.0 x 4,417.0 um, 64 pins on 74 bond pads, obstructions on
                               Metal1 to TopMetal2
netlist with supplies          210,310 instances, every supply pin connected
netlist, SPEF, func SDC        flat timing equal to the layout's own session at every corner
SDC per mode                   func and bist: setup 0.157 ns, hold -0.529 ns (no parasitics);
                               shift: setup 1.373 ns, hold 0.043 ns; the same worst and total
                               slacks, and the same worst slack at every port, as the source
                               constraints
scan chains                    8 chains: 7 on core_clk with 2,840 or 2,841 flops, chain 7 on
                               byte_clk with 1,313 flops (17 on the falling edge)
pinout                         equal to the committed pinout note
=============================  ==============================================================

The constraint sessions read no parasitics, so their hold figures are not the chip's.

Flat timing of the netlist and SPEF, func mode::

   views slow_1p08V_125C flat setup WNS 0.018 ns hold WNS 0.257 ns
   views typ_1p20V_25C flat setup WNS 1.734 ns hold WNS 0.162 ns
   views fast_1p32V_m40C flat setup WNS 2.536 ns hold WNS 0.096 ns

These come from the layout tool's own extraction, which has one set of rules for every corner. The
sign-off command extracts with its own settings, and its figures for the same layout are in run 031.

Timing models against flat timing
---------------------------------

Worst slack through each port, model minus flat timing, in ns (``reports/model_vs_flat.rpt``):

==========  ==================================  ==================  ==================  ==================
Clock       Ports                               slow                typical             fast
==========  ==================================  ==================  ==================  ==================
byte_clk    byte_valid, byte_data[0], [8], [15] +0.000 to +0.003    +0.003 to +0.006    -0.001 to +0.001
jtag_tck    jtag_tms, jtag_tdi, jtag_trst_n,    -0.003 to +0.003    -0.005 to +0.005    0.000 to +0.003
            jtag_tdo
core_clk    te                                  -0.004, -0.002      -0.002, 0.000       -0.001, -0.001
core_clk    pix_hsync, pix_data[0], [11]        -0.236 to -0.255    -0.151 to -0.164    -0.104 to -0.115
core_clk    rst_n (setup, hold)                 +1.387, 0.000       +0.871, 0.000       +0.576, 0.000
==========  ==================================  ==================  ==================  ==================

* The pixel outputs read up to 0.26 ns pessimistic in the model: pix_clk's latency through the
  model's arc differs from flat timing. The two-cycle path to them is left out of the model, and the
  level above must set it again.
* rst_n's setup reads up to 1.39 ns optimistic in the model, because the model leaves out the 10 ns
  limit between core_clk and byte_clk that binds rst_n into the byte_clk reset synchronizer. The
  integration notes list both exceptions.

Not checked
-----------

* The three SPEF files hold the same extraction, and the corners differ in their cell libraries only.
* The models cover func mode. test_mode, scan_en and the scan outputs have no arcs in them.
* The comparison fails on a missing figure but applies no tolerance.
