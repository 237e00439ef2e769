include = "signoff/alfonsino.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/alfonsino.v"
def = "build/backend/layout/results/ihp-sg13g2/alfonsino/eco/6_final.def"
gds = "build/backend/alfonsino.gds"

# PLATFORM
# The kit's lists with the I/O cells and bond pads of the pad ring added.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/alfonsino.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alfonsino.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/alfonsino.sdc"]

# CORNERS
# The pads have their own Liberty at each corner. The SRAMs have a fast view at -55 C only, which serves -40 C.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"]

# PORTS
# Every output drives a 10 pF board load, above the pads' Liberty limit of 2.2 pF and inside their delay
# tables, which reach 15 pF.
[[timing.macro_pin]]
name = ["u_pad_te/pad", "u_pad_pix_*/pad", "u_pad_jtag_tdo/pad", "u_pad_scan_out_*/pad"]
reason = "10 pF board load on every output pad, inside the pad's delay tables"

# te's register sits on a short early branch of core_clk, so that the pad's 4.2 ns into 10 pF fits the
# 5.9 ns budget.
[[timing.offset]]
name = ["u_core.u_scanout.te_q*"]
reason = "te's register is clocked from an early branch of core_clk, beside its pad, to meet its output budget"

# POWER
# The burst run's measured frame write is the heaviest load that the pins allow: a full-rate write of
# the whole screen that keeps both decoders and all GRAM groups busy, made while scan-out shows a frame
# already in GRAM, awake, with the display on and every timing register at 0. Power, IR drop and
# current density come from its activity over that write.
[power]
workload = "test=burst"
from_ns = "write_start_ns"
to_ns = "write_end_ns"

# DECKS
# Over 10,000 cells the kit's extra rules take over an hour on this die, so they are left out as at a
# release; the main rules and density run in full.
[decks]
extra_rules = false

# TEST INSERTION
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched by location after global placement"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the pad reset is asserted asynchronously and released through a reset synchronizer in each of core_clk and byte_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cfg.ack_q", "u_core.u_cmdfifo.rd_gray_q", "u_core.u_cmdfifo.wr_gray_q", "u_core.u_link.err_q", "u_core.u_link.soft_req_q", "u_core.u_mbist.running_q", "u_core.u_mbist.start_ack_q", "u_core.u_ratebuf[*].marks_done_gray_q", "u_core.u_ratebuf[*].rd_gray_q", "u_core.u_ratebuf[*].req_q", "u_core.u_tap.snap_tgl_q", "u_core.u_tap.start_req_q"]
reason = "Gray-coded FIFO pointers, event toggles, request and acknowledge handshakes, and the MBIST running level that holds the link; each bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ratebuf[*].pub_ptr_q", "u_core.u_ratebuf[*].pub_abort_q", "u_core.u_ratebuf[*].pub_epoch_q"]
reason = "the published pointer, its abort mark and epoch are held in byte_clk registers and taken by core_clk only when the synchronized request toggle arrives"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.u_status.running_q", "u_core.u_mbist.u_status.done_q", "u_core.u_mbist.u_status.pass_q", "u_core.u_mbist.u_status.fail_q"]
reason = "the MBIST status word, each bit through a two-stage synchronizer into jtag_tck; the core changes one field at a time, four core_clk cycles apart (longer than the 10 ns crossing bound), and never changes pass or fail while done is set, so done and running are never sampled mid-change with another field, while fail bits that change on one edge can be sampled apart, and the TAP shows pass only with done"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cmdfifo.mem"]
reason = "command FIFO words are read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "other"
from = ["u_core.u_cfg.status_snap"]
to = ["u_core.u_tap.dr_q"]
reason = "the STATUS snapshot is taken on a synchronized request raised on the falling jtag_tck edge in Update-IR or Update-DR and held; the TAP captures it at Capture-DR, at least two and a half jtag_tck periods (250 ns) later, when it has long been stable"
