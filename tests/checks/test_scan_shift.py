from conftest import HERE, environment, run_script, verdict

CHAINS = HERE / "scan_chain.v"


def scan_shift(work, netlist, *extra):
    return run_script("scan_shift.py", "--netlist", netlist, "--cells", *environment("CELL_MODELS").split(),
                      "--bench", "signoff/scan_shift_tb.sv", "--simulator", environment("SIMULATE"),
                      "--work", work, "--clock", "core_clk:0-6", "--clock", "byte_clk:7", *extra)


def variant(work, old, new):
    text = CHAINS.read_text()
    assert old in text
    path = work / "netlist.v"
    path.write_text(text.replace(old, new))
    return path


def test_good_chains_pass(work):
    status, output = scan_shift(work, CHAINS)
    assert status == 0
    assert verdict(output).startswith("scan_shift PASS")


def test_inverter_in_chain_fails(work):
    netlist = variant(work, "sg13g2_dlygate4sd3_1 u_hold_c2 (.A(c2_1), .X(c2_1b));",
                      "sg13g2_inv_1 u_hold_c2 (.A(c2_1), .Y(c2_1b));")
    status, output = scan_shift(work, netlist)
    assert status == 1
    assert "error: chain 2:" in output
    assert verdict(output) == "scan_shift FAIL"


def test_flop_without_scan_enable_fails(work):
    netlist = variant(work, ".SCD(c5_0), .SCE(se_buf)", ".SCD(c5_0), .SCE(zero)")
    status, output = scan_shift(work, netlist)
    assert status == 1
    assert "error: chain 5:" in output


def test_open_chain_fails(work):
    netlist = variant(work, ".pad(scan_out[3]), .c2p(so[3])", ".pad(scan_out[3]), .c2p(zero)")
    status, output = scan_shift(work, netlist)
    assert status == 1
    assert "chain 3" in output


def test_chain_on_wrong_clock_fails(work):
    netlist = variant(work, r"\u_core.u_link.c7_2_reg (.CLK(byte_clk_p)", r"\u_core.u_link.c7_2_reg (.CLK(core_clk_p)")
    status, output = scan_shift(work, netlist)
    assert status == 1
    assert "chain 7 holds flops on" in output


def test_report_that_disagrees_fails(work):
    report = work / "place.log"
    lines = [f"scan: chain {chain} on core_clk, {length} flops, 0 on the falling edge"
             for chain, length in enumerate([3, 4, 3, 2, 1, 2, 4])]
    report.write_text("\n".join(lines + ["scan: chain 7 on byte_clk, 3 flops, 1 on the falling edge"]) + "\n")
    status, output = scan_shift(work, CHAINS, "--report", report)
    assert status == 1
    assert "chain 6: the scan report gives 4 flops" in output


def test_missing_netlist_fails(work):
    status, output = scan_shift(work, work / "none.v")
    assert status == 1
    assert verdict(output) == "scan_shift FAIL"


def rebuilt_output_gate(work, gate):
    # chain 3 ends in a scan-output gate that repair rebuilt from the AND with scan_en
    text = CHAINS.read_text()
    for old, new in (("wire [22:0] qn;", "wire [22:0] qn;\n  wire se_n, scan_out_gated_3, nand_3, net7;"),
                     (".SCD(c3_0), .SCE(se_buf), .Q(so[3]));",
                      ".SCD(c3_0), .SCE(se_buf), .Q(c3_1));\n  sg13g2_inv_1 remap0 (.A(se_buf), .Y(se_n));\n  " + gate),
                     (".pad(scan_out[3]), .c2p(so[3])", ".pad(scan_out[3]), .c2p(scan_out_gated_3)")):
        assert old in text
        text = text.replace(old, new)
    path = work / "netlist.v"
    path.write_text(text)
    return path


def test_rebuilt_output_gate_passes(work):
    netlist = rebuilt_output_gate(work, "sg13g2_nand2_1 remap1 (.A(se_buf), .B(c3_1), .Y(nand_3));\n  "
                                  "sg13g2_inv_1 rebuffer1 (.A(nand_3), .Y(scan_out_gated_3));")
    status, output = scan_shift(work, netlist)
    assert status == 0
    assert verdict(output).startswith("scan_shift PASS")


def test_rebuilt_output_gate_passes_under_another_name(work):
    netlist = rebuilt_output_gate(work, "sg13g2_nor2b_1 remap1 (.A(se_n), .B_N(c3_1), .Y(net7));\n  "
                                  "sg13g2_buf_1 rebuffer1 (.A(net7), .X(scan_out_gated_3));")
    status, output = scan_shift(work, netlist)
    assert status == 0
    assert verdict(output).startswith("scan_shift PASS")


def test_rebuilt_output_gate_that_inverts_fails(work):
    netlist = rebuilt_output_gate(work, "sg13g2_nor2_1 remap1 (.A(se_n), .B(c3_1), .Y(scan_out_gated_3));")
    status, output = scan_shift(work, netlist)
    assert status == 1
    assert "chain 3" in output
    assert verdict(output) == "scan_shift FAIL"
