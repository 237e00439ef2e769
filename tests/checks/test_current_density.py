from conftest import HERE, environment, run_script, verdict

LAYOUT = HERE / "grid.def"
CURRENTS = HERE / "grid_vdd.current.csv"


def density(currents, *extra):
    return run_script("current_density.py", "--lef", environment("CHECKS_TECH_LEF"), "--def", LAYOUT,
                      "--cell-lef", *environment("CHECKS_LEFS").split(), "--net", f"VDD={currents}", *extra)


def changed(work, old, new):
    text = CURRENTS.read_text()
    assert old in text
    path = work / "vdd.current.csv"
    path.write_text(text.replace(old, new))
    return path


def test_grid_within_limits_passes(work):
    status, output = density(CURRENTS)
    assert status == 0
    assert "58.6%" in output               # 3 mA x 1.25 through 16 cuts of 0.4 mA
    assert verdict(output).startswith("current_density PASS")


def test_worst_of_each_layer_is_listed(work):
    status, output = density(CURRENTS)
    assert status == 0
    section = output.split("worst per layer")[1].splitlines()[2:6]
    assert [line.split()[0] for line in section] == ["Metal1", "Metal4", "Via4", "Metal5"]
    assert "52.1%" in section[0]


def test_wire_over_limit_fails(work):
    status, output = density(changed(work, "Metal1,50,10,0.0002", "Metal1,50,10,0.0003"))
    assert status == 1
    assert "1 wires and vias over 70%" in output


def test_ratio_scales_the_currents(work):
    status, output = density(CURRENTS, "--ratio", "1.2")
    assert status == 1
    assert "Via4 16 cuts" in output


def test_segment_off_the_layout_fails(work):
    status, output = density(changed(work, "Metal4,50,0,Metal4,50,50", "Metal4,60,0,Metal4,60,50"))
    assert status == 1
    assert "match no wire or via" in output


def test_segment_inside_a_cell_is_left_out(work):
    status, output = density(changed(work, "Metal1,0,10,Metal1,50,10,0.0002",
                                     "Metal1,0,10,Metal1,50,10,0.0002\nMetal1,20.2,10.5,Metal1,20.4,13.1,0.01"))
    assert status == 0
    assert "1 segments into cells" in output


def test_unreadable_line_fails(work):
    status, output = density(changed(work, "-0.001", "n/a"))
    assert status == 1
    assert "cannot read" in output


def test_wrong_header_fails(work):
    status, output = density(changed(work, "Current\n", "Current (mA)\n"))
    assert status == 1


def test_missing_file_fails(work):
    status, output = density(work / "none.csv")
    assert status == 1
    assert verdict(output) == "current_density FAIL"


def test_via_nodes_snapped_beside_the_via_are_matched(work):
    # The solver may place both nodes of a via just outside its cuts, each on its own layer's wire.
    status, output = density(changed(work, "Metal4,50,50,Metal5,50,50", "Metal4,50,48.5,Metal5,48.6,50"))
    assert status == 0
    assert "58.6%" in output
    assert verdict(output).startswith("current_density PASS")


def test_via_nodes_far_from_the_via_fail(work):
    status, output = density(changed(work, "Metal4,50,50,Metal5,50,50", "Metal4,50,20,Metal5,20,50"))
    assert status == 1
    assert "Via4 match no wire or via" in output
