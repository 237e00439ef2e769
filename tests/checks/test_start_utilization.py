from conftest import HERE, environment, run_script, verdict

NETLIST = HERE / "scan_chain.v"
FLOORPLAN = HERE / "clock_tree.def"


def start(netlist=NETLIST, floorplan=FLOORPLAN, target="53"):
    return run_script("start_utilization.py", "--netlist", netlist, "--def", floorplan,
                      "--lef", *environment("CHECKS_LEFS").split(), "--target", target)


def variant(work, old, new):
    text = NETLIST.read_text()
    assert old in text
    path = work / "netlist.v"
    path.write_text(text.replace(old, new))
    return path


def test_small_design_passes():
    status, output = start()
    assert status == 0
    assert "core 199.68 x 196.56 um" in output
    assert "starting utilization 3.67%" in output
    assert verdict(output) == "start_utilization PASS"


def test_flop_counts_as_its_scan_twin(work):
    status, output = start(variant(work, r"sg13g2_sdfrbpq_1 \u_core.c3_0_reg", r"sg13g2_dfrbpq_1 \u_core.c3_0_reg"))
    assert status == 0
    assert "1 flops as scan twins, 1441 um2" in output


def test_over_target_fails():
    status, output = start(target="3.0")
    assert status == 1
    assert "starting utilization 3.67% over 3%" in output
    assert verdict(output) == "start_utilization FAIL"


def test_unknown_cell_fails(work):
    status, output = start(variant(work, "sg13g2_dlygate4sd3_1 u_hold_c2", "sg13g2_nosuchcell_1 u_hold_c2"))
    assert status == 1
    assert "no LEF for sg13g2_nosuchcell_1" in output


def test_missing_floorplan_fails(work):
    status, output = start(floorplan=work / "none.def")
    assert status == 1
    assert verdict(output) == "start_utilization FAIL"
