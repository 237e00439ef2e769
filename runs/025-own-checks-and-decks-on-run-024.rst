025 The project's own checks, the clocks check and the decks on run 024's layout
==================================================================================

Run 024's layout (commit 893f943) was judged again, with no change to the design: the deck run (drc,
lvs) alone on the machine, the clocks check, and the project's own scripts, of which two were mended
first. The sign-off command was version 1.6d.

Own checks
----------

The current-density script stopped on 82 VSS segments on TopVia2 that it could not match to a via. The
solver puts such a via's two nodes beside its cuts, each on its own layer's grid, up to 1.7 um away::

   ((350.48, 672.84), (345.0, 675.5)) TopMetal1 to TopMetal2, via box (345.48 674.5) to (355.48 676.5)

The script now also takes a via whose nodes lie within 4 um of it (half the 7.56 um pitch of the stacked
vias below), each on a wire of its own layer that covers the via. A node 30 um away still fails.

The scan-shift script stopped where repair had rebuilt the scan-output AND of chains 1 and 2 as a NOR
with an inverted input and as a NAND with an inverter, under new names. It now follows a chain's end
into its scan-output pad through up to two logic gates of any kind, and the shift run proves the
function; a rebuilt gate that inverts fails.

Starting utilization was read from the floorplan's DEF, 53.2%, against the outline's 53%. That DEF
holds the 19,702 tie cells that the flow adds and not the 11,716 buffers that it removes, so it is not
the figure that the outline was derived from. A new script takes the outline's own definition (the
synthesized netlist with every flop as its scan twin, and the macros, over the floorplan's core) and
gives 52.99%; the clock report still prints the floorplan's 53.2%, with no limit.

=========================  ========================================  ========================================
Check                      Before                                    After
=========================  ========================================  ========================================
current density            stops, 82 unmatched TopVia2 segments      pass, 2,274,038 segments, worst 39.6%
scan shift                 stops at chain 1                          pass, 8 chains, 21,196 flops, 0 wrong
netlist MBIST              not run                                   pass, done within 128,707 cycles
four-state outputs         not run                                   pass, 14 outputs known (RTL, netlist)
starting utilization       53.2% (floorplan DEF)                     52.99% (outline's definition)
clock report               not run                                   pass, te's register at 0.153 ns
=========================  ========================================  ========================================

The clock report (slow corner, sign-off's parasitics)::

   clock core_clk: 19896 registers, insertion 0.153 to 3.288 ns, mean 3.110 ns, skew 3.135 ns
   clock byte_clk: 1317 registers, insertion 1.100 to 3.007 ns, mean 1.390 ns, skew 1.907 ns
   clock jtag_tck: 173 registers, insertion 0.789 to 1.946 ns, mean 0.817 ns, skew 1.157 ns

core_clk's earliest register is te's, on its own early branch; byte_clk's spread includes the rate
buffers' read ports.

Clocks check
------------

::

   OPEN  clocks       27 of 33 items passed, 1544 s
         fail port_skew/func/slow_1p08V_125C/byte_clk: 1.0143 ns (at most 0.6),
              u_core.u_link.fall_data_q[11]$_DFF_N_/CLK at 2.336, mean 1.322; 17 of 34 port registers over

The 17 registers that take the byte bus on byte_clk's falling edge arrive at 2.33 ns, the 17 rising-edge
ones at 1.23 to 1.29 ns. The byte pad's Liberty gives 0.68 to 0.94 ns for a falling edge and 0.13 to
0.37 ns for a rising one, and each falling-edge register has its own inverter behind a leaf buffer
eight levels down the tree. The same miss was 0.91 ns at the typical corner and 0.82 ns at the fast
one, in the func and bist modes. Run 026 moves those leaf buffers up the tree in the ECO.

Simulation
----------

The top-level testbench now also runs in the team's simulator in four states. With the kit cells'
delays off, the mergers' no_overflow assertion fired on the first clock edge and jtag_tdo stayed unknown
for 200 ns after reset: the resets, held from time zero, pass the kit's bypass mux before the registers
wait for their edge. With the cells' own delays all four runs pass there as in Verilator. The unit
benches run in both as well: the rate-buffer bench's directed skip raced the reader's clear on the same
edge (a bench fault that Verilator's order hid), and the scan-out bench still modelled te with the live
sleep state, where the interface specification takes it at the frame start. Both benches were mended.
mbist_chip still fails in the simulator, because merger's no_overflow assertion has no reset qualifier
and the bench asserts reset only at 100 ns; it stands in signoff/pending until the next RTL change.

Decks
-----

The deck run (drc, lvs) had the machine to itself for its first 45 minutes, which the command spent
preparing the layout (18 GB). The three DRC tables then ran in 48, 38 and 48 minutes and found 845
items, all of one recommended rule::

   Pad.fR_M2  454    Pad.fR_M3  74    Pad.fR_M4  74    Pad.fR_M5  74    Pad.fR_TM1  74    Pad.fR_TM2  95

Pad.fR asks for 7 um of metal beyond a pad opening. Every bond pad abuts its I/O cell, whose stub of
Metal2 to TopMetal2 reaches 3 um into the cell before a 4 um gap (``bondpad_70x70`` from y = 70 to
140 um, the stub to 143 um, the cell's own metal from 147 um on the south edge), so each of the 74 bond
pads has one item on each layer; Metal2 and TopMetal2 have more pieces of the same edges. The density
deck and the LVS extraction had not finished after 100 minutes when the run was stopped, at 2.5 hours,
to give the final layout of run 026 its own deck run. This layout has no LVS verdict.
