import os
import subprocess

from conftest import HERE, ROOT, environment, verdict

LAYOUT = HERE / "clock_tree.def"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
SRAM_LIB = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib",
                        "RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib")
LIBS_WITH_BANK = (f"{PLATFORM}/lib/sg13g2_stdcell_slow_1p08V_125C.lib {PLATFORM}/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib "
                  f"{SRAM_LIB}")
BANK = r"u_core.u_gram_g\[0\].u_bank_c\[0\].u_sram"
CAPTURE = r"u_core.u_gram_g\[0\].u_arb.capture_q\[0\]_reg"


def report(**settings):
    values = {
        "CHECK_LEFS": environment("CHECKS_LEFS"),
        "CHECK_DEF": str(LAYOUT),
        "CHECK_LIBS": f"{PLATFORM}/lib/sg13g2_stdcell_slow_1p08V_125C.lib {PLATFORM}/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
        "CHECK_SDC": str(HERE / "clock_tree.sdc"),
        "CHECK_RC": f"{PLATFORM}/setRC.tcl",
        "CHECK_CLOCKS": "core_clk byte_clk",
        "CHECK_MAX_UTILIZATION": "53.0",
    }
    values.update(settings)
    result = subprocess.run([*environment("OPENROAD").split(), "-no_init", "-exit", "signoff/clock_report.tcl"],
                            cwd=ROOT, env={**os.environ, **values}, capture_output=True, text=True)
    print(result.stdout)
    return result.returncode, result.stdout


def test_small_tree_passes():
    status, output = report()
    assert status == 0
    assert "clock core_clk: 18 registers, 17 on its tree" in output
    assert "early branch u_core.u_scanout.te_q*: 1 registers" in output
    assert "u_core.u_scanout.te_q_reg/CLK" in output
    assert "clock byte_clk: 3 registers" in output
    assert verdict(output) == "clock_report PASS"


def test_utilization_over_limit_fails():
    status, output = report(CHECK_MAX_UTILIZATION="3.0")
    assert status == 1
    assert "utilization 3.7% over 3.0%" in output


def test_clock_without_registers_fails():
    status, output = report(CHECK_CLOCKS="core_clk byte_clk jtag_tck")
    assert status == 1
    assert "no registers on jtag_tck" in output


def test_clock_missing_from_constraints_fails():
    status, output = report(CHECK_CLOCKS="core_clk pix_clk")
    assert status == 1
    assert "no clock pix_clk" in output


def test_missing_parasitics_fail():
    status, output = report(CHECK_SPEF=str(HERE / "none.spef"))
    assert status == 1
    assert "missing input" in output


def test_missing_layout_fails():
    status, output = report(CHECK_DEF=str(HERE / "none.def"))
    assert status == 1
    assert verdict(output) == "clock_report FAIL"


def layout_with_bank(folder, captured=True, clocked=True):
    """The small tree with one GRAM bank on core_clk's pad net, whose first data bit a register takes
    one buffer further down the tree."""
    text = LAYOUT.read_text()
    text = text.replace("COMPONENTS 50 ;", f"""COMPONENTS 52 ;
    - {BANK} RM_IHPSG13_1P_2048x64_c2_bm_bist + PLACED ( 20160 60480 ) N ;
    - {CAPTURE} sg13g2_dfrbpq_1 + PLACED ( 46080 41580 ) FS ;""")
    data = f" ( {CAPTURE} D )" if captured else ""
    text = text.replace("NETS 86 ;", f"""NETS 87 ;
    - bank_dout ( {BANK} A_DOUT[0] ){data} + USE SIGNAL ;""")
    if clocked:
        text = text.replace("- core_clk_p ( u_pad_core_clk p2c )", f"- core_clk_p ( u_pad_core_clk p2c ) ( {BANK} A_CLK )")
    text = text.replace("- core_clk_buf ( u_core_clk_buf X )", f"- core_clk_buf ( u_core_clk_buf X ) ( {CAPTURE} CLK )")
    path = folder / "clock_tree_bank.def"
    path.write_text(text)
    return path


def test_bank_capture_skew_is_reported(work):
    status, output = report(CHECK_DEF=str(layout_with_bank(work)), CHECK_GRAM_BANKS="1",
                            CHECK_LIBS=LIBS_WITH_BANK, CHECK_MAX_UTILIZATION="")
    assert status == 0
    assert "gram bank u_core.u_gram_g[0].u_bank_c[0].u_sram: clock" in output
    assert "1 capture registers, skew +" in output
    assert "earliest capture u_core.u_gram_g[0].u_arb.capture_q[0]_reg/CLK" in output
    assert "gram worst capture skew +" in output


def test_bank_without_capture_fails(work):
    status, output = report(CHECK_DEF=str(layout_with_bank(work, captured=False)),
                            CHECK_LIBS=LIBS_WITH_BANK, CHECK_MAX_UTILIZATION="")
    assert status == 1
    assert "reaches no register" in output


def test_bank_without_clock_fails(work):
    status, output = report(CHECK_DEF=str(layout_with_bank(work, clocked=False)),
                            CHECK_LIBS=LIBS_WITH_BANK, CHECK_MAX_UTILIZATION="")
    assert status == 1
    assert "GRAM bank u_core.u_gram_g[0].u_bank_c[0].u_sram has no single clock" in output


def test_bank_count_differs_fails():
    status, output = report(CHECK_GRAM_BANKS="9")
    assert status == 1
    assert "found 0 GRAM banks, expected 9" in output
