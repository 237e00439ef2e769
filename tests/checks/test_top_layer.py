from conftest import run_script, verdict

LEF = """VERSION 5.8 ;
PROPERTYDEFINITIONS
  LAYER routingPitch REAL ;
END PROPERTYDEFINITIONS
LAYER Metal4
  TYPE ROUTING ;
END Metal4
LAYER Via4
  TYPE CUT ;
END Via4
LAYER Metal5
  TYPE ROUTING ;
END Metal5
LAYER TopVia1
  TYPE CUT ;
END TopVia1
LAYER TopMetal1
  TYPE ROUTING ;
END TopMetal1
Via Via4_YX DEFAULT
  LAYER Metal4 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Via4 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Metal5 ;
    RECT -0.1 -0.1 0.1 0.1 ;
END Via4_YX
Via TopVia1EWNS DEFAULT
  LAYER Metal5 ;
    RECT -0.5 -0.5 0.5 0.5 ;
  LAYER TopVia1 ;
    RECT -0.2 -0.2 0.2 0.2 ;
  LAYER TopMetal1 ;
    RECT -0.9 -0.9 0.9 0.9 ;
END TopVia1EWNS
END LIBRARY
"""

NETS = """  - data ( u_a X ) ( u_b A )
      + ROUTED Metal4 ( 1000 2000 ) ( 5000 * ) Via4_YX
      NEW Metal5 ( 5000 2000 ) ( * 9000 )
      + USE SIGNAL ;
"""


def design(work, nets=NETS, sections=True):
    lef = work / "tech.lef"
    lef.write_text(LEF)
    layout = work / "top.def"
    body = f"NETS 1 ;\n{nets}END NETS\n" if sections else ""
    layout.write_text(f"VERSION 5.8 ;\nDESIGN top ;\nUNITS DISTANCE MICRONS 1000 ;\n{body}END DESIGN\n")
    return ["--lef", lef, "--def", layout, "--top", "Metal5"]


def test_wiring_up_to_the_top_layer_passes(work):
    status, output = run_script("top_layer.py", *design(work))
    assert status == 0
    assert verdict(output).startswith("top_layer PASS")


def test_wire_above_the_top_layer_fails(work):
    nets = NETS.replace("NEW Metal5 ( 5000 2000 ) ( * 9000 )", "NEW TopMetal1 ( 5000 2000 ) ( * 9000 )")
    status, output = run_script("top_layer.py", *design(work, nets))
    assert status == 1
    assert "net data has wire or vias on TopMetal1" in output


def test_via_to_a_layer_above_fails(work):
    nets = NETS.replace("( * 9000 )", "( * 9000 ) TopVia1EWNS")
    status, output = run_script("top_layer.py", *design(work, nets))
    assert status == 1
    assert "TopVia1" in output


def test_unknown_layer_fails(work):
    nets = NETS.replace("NEW Metal5", "NEW Metal9")
    status, output = run_script("top_layer.py", *design(work, nets))
    assert status == 1
    assert "unknown layer Metal9" in output


def test_unknown_via_fails(work):
    nets = NETS.replace("Via4_YX", "Via4_QQ")
    status, output = run_script("top_layer.py", *design(work, nets))
    assert status == 1
    assert "cannot read 'Via4_QQ'" in output


def test_layout_without_nets_fails(work):
    status, output = run_script("top_layer.py", *design(work, sections=False))
    assert status == 1
    assert verdict(output) == "top_layer FAIL"


def test_missing_layout_fails(work):
    arguments = design(work)
    arguments[3] = work / "none.def"
    status, output = run_script("top_layer.py", *arguments)
    assert status == 1
    assert verdict(output) == "top_layer FAIL"
