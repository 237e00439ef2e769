030 Clock report: trees without their early branches, and GRAM capture skew
===========================================================================

The clock report gave core_clk a skew of 3.126 ns on the last build's layout, as in run 027. That
figure was te's register alone, which hangs on the clock pad's net ahead of the balanced tree (0.153
ns against a mean of 3.108 ns), so it said nothing about the tree. byte_clk's 1.585 ns had another
cause. The two-port rate buffers are listed under both clocks with both their clock pins, and the
latest byte_clk pin was in fact a core_clk pin (``u_ratebuf[1].u_ram.u_sram/B_CLK`` at 3.003 ns). The
report also had no figure for the GRAM read path, where the capture registers take data about 9.0 ns
after the bank's clock.

Fix
---

Commit b99aae1 changes ``signoff/clock_report.tcl`` and its make target:

* A list in the script names the early branches by instance pattern, each with its reason:
  ``u_core.u_scanout.te_q*`` (te's output delay) and ``u_core.u_link.fall_*`` (the falling-edge byte
  registers on the byte pad's inverters). Their registers are left out of the tree figures and
  printed apart, with their insertion, their distance from the tree's mean and where they sit against
  the tree's range.
* A clock pin that the other clock reaches is left out of a clock's figures and counted.
* Every 2048 x 64 bank is found by its master. Its capture registers are found by tracing the fan-out
  of its data outputs to register data pins, which gives 128 per bank (64 in ``u_arb.capture_q`` and 64
  in the bank's BIST collar). The figure is the capture clock's insertion less the bank's, so a
  negative value comes off the read path's setup margin.
* The limits stay as they were (utilization where one is given, te's 0.6 ns). The documents give the
  read path a budget but no skew limit, so the bank figures are reported only. A layout on which the
  master does not give nine banks fails, and so does a bank without a single clock or whose data
  reaches no register.

Results
-------

``make clock-report`` on a copy of the last build's final DEF and sign-off's slow parasitics
(slow_1p08V_125C, the only corner that the report reads), before and after the change::

   before  clock core_clk: 19896 registers, insertion 0.153 to 3.279 ns, mean 3.108 ns, skew 3.126 ns
   after   clock core_clk: 19896 registers, 19893 on its tree, insertion 2.843 to 3.279 ns, mean 3.108 ns, skew 0.435 ns
   after     0.153 ns, -2.956 ns from the mean, 2.691 ns before the tree's earliest: u_core.u_scanout.te_q$_DFF_PN0_/CLK
   after   gram worst capture skew -0.024 ns at u_core.u_gram_g[2].u_bank_c[0].u_sram, reported only

.. list-table:: Clock trees at the slow corner (ns)
   :header-rows: 1

   * - Clock
     - Before: insertion
     - Before: skew
     - After: tree insertion
     - After: tree skew
     - Early branch
   * - core_clk
     - 0.153 to 3.279
     - 3.126
     - 2.843 to 3.279 (19,893 pins)
     - 0.435
     - te_q at 0.153, 2.956 before the mean
   * - byte_clk
     - 1.418 to 3.003
     - 1.585
     - 1.418 to 1.740 (1,298 pins)
     - 0.322
     - 17 fall registers at 1.780 to 1.782, 0.089 to 0.091 after the mean
   * - jtag_tck
     - 0.789 to 1.945
     - 1.157
     - 0.789 to 1.945 (173 pins)
     - 1.157
     - none

.. list-table:: GRAM capture skew at the slow corner, capture minus bank (ns)
   :header-rows: 1

   * - Bank
     - Bank clock
     - Skew
   * - u_gram_g[0].u_bank_c[0]
     - 2.914
     - +0.084 to +0.333
   * - u_gram_g[0].u_bank_c[1]
     - 2.989
     - +0.067 to +0.222
   * - u_gram_g[0].u_bank_c[2]
     - 2.938
     - +0.136 to +0.217
   * - u_gram_g[1].u_bank_c[0]
     - 2.843
     - +0.071 to +0.269
   * - u_gram_g[1].u_bank_c[1]
     - 3.020
     - +0.036 to +0.132
   * - u_gram_g[1].u_bank_c[2]
     - 3.030
     - +0.003 to +0.130
   * - u_gram_g[2].u_bank_c[0]
     - 2.954
     - -0.024 to +0.131
   * - u_gram_g[2].u_bank_c[1]
     - 2.943
     - +0.047 to +0.186
   * - u_gram_g[2].u_bank_c[2]
     - 2.936
     - +0.053 to +0.207

Only one capture register of one bank sits ahead of its bank's clock, by 24 ps, against about 1.5 ns
of margin on the path.

The utilization rule was seen to fail on the same layout with a tighter limit given to make. Note
that the report stops there, before the clocks::

   make clock-report ... CHECK_MAX_UTILIZATION=50
   error: utilization 53.2% over 50.0%
   error: utilization 56.3% over 50.0%
   clock_report FAIL

``make test-checks`` passes (54 cases). The new cases cover a bank that is reported, a bank whose
data reaches no register, a bank without a clock and a wrong bank count.

Open points
-----------

* The report reads the slow corner only. The hold side of the capture skew at the fast corner is not
  reported.
* jtag_tck's 1.157 ns is set by the falling-edge TDO register (1.945 ns), which is not on a listed
  branch. It was left in the tree.
* A falling-edge pin is recognized by its rise arriving after its fall. A rising-edge pin whose rise
  arrives later than its fall would be counted half a period early. None did on this layout.
