import json

from conftest import environment, run_script

GRAM = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# instance, cell, internal, switching, leakage in W
INSTANCES = [
    ("u_core.u_gram_g[0].u_bank_c[0].u_sram", GRAM, 4e-3, 0.0, 1e-6),
    ("u_pad_vdd_w0", "sg13g2_IOPadVdd", 0.0, 0.0, 0.0),
    ("clkbuf_0_core_clk", "sg13g2_buf_8", 1e-3, 2e-3, 1e-9),
    ("u_core.u_link.count_q[0]$_DFF_PN0_", "sg13g2_dfrbpq_1", 3e-3, 1e-4, 1e-9),
    ("u_core.u_link._0100_", "sg13g2_nand2_1", 2e-4, 5e-4, 1e-9),
]

VOLTAGES = {
    "VDD": [("FILLER_1_1", 300.0, 300.0, 1.197), ("u_core.u_link._0100_", 300.0, 300.0, 1.197),
            ("clkbuf_0_core_clk", 200.0, 200.0, 1.1976), ("u_pad_vdd_w0", 60.0, 150.0, 1.2)],
    "VSS": [("u_core.u_link._0100_", 300.0, 300.0, 0.0025), ("u_pad_vss_w0", 60.0, 250.0, 0.0)],
}

LAYOUT = """VERSION 5.8 ;
DESIGN alfonsino ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 3 ;
    - u_core.u_gram_g\\[0\\].u_bank_c\\[0\\].u_sram RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 400000 500000 ) N ;
    - u_pad_vdd_w0 sg13g2_IOPadVdd + FIXED ( 0 110000 ) FW ;
    - u_pad_vss_w0 sg13g2_IOPadVss + FIXED ( 0 210000 ) FW ;
END COMPONENTS
END DESIGN
"""

DENSITY = """VDD: 3 wires and vias judged, 0 segments into cells, pads and macros left to their own views
worst per layer at 1.25 times the workload's currents, against 70% of the LEF limit
layer      of limit         mA   limit mA  net  where
Metal1        52.1%     0.2500     0.4800  VDD  Metal1 0.48 um wide, (0 10) to (50 10)
Via4          58.6%     3.7500     6.4000  VDD  Via4 16 cuts at (50 50)
current_density PASS: 3 wires and vias, the worst at 58.6% of the LEF limit
"""


def signoff_run(work):
    """A sign-off output folder with the files that the report reads, at a small size."""
    folder = work / "signoff"
    for sub in ("power", "ir", "layout"):
        (folder / sub).mkdir(parents=True, exist_ok=True)
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    rows += ["\t".join([name, cell, *(repr(value) for value in (internal, switching, leakage)),
                        repr(internal + switching + leakage)]) for name, cell, internal, switching, leakage in INSTANCES]
    (folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    (folder / "power" / "clocks.log").write_text(
        "GROUP sequential u_core.u_link.count_q[0]$_DFF_PN0_\nGROUP clock clkbuf_0_core_clk\nSCRIPT FINISHED\n")

    def milliwatts(names=None, column=None):
        return sum((sum(row[2:]) if column is None else row[2 + column]) * 1e3
                   for row in INSTANCES if names is None or row[0] in names)

    figures = {"power_mw": milliwatts(), "internal_power_mw": milliwatts(column=0),
               "switching_power_mw": milliwatts(column=1), "leakage_power_mw": milliwatts(column=2),
               "clock_power_mw": milliwatts({"clkbuf_0_core_clk"}),
               "sequential_power_mw": milliwatts({"u_core.u_link.count_q[0]$_DFF_PN0_"}),
               "combinational_power_mw": milliwatts({"u_core.u_link._0100_"}),
               "macro_power_mw": milliwatts({INSTANCES[0][0]}), "pad_power_mw": 0.0}
    report = {"figures": figures, "checks": {
        "power": {"status": "pass", "items": [{"name": "total", "text": "10.80 mW on the run test=burst"}],
                  "notes": ["activity is counted from 2205 to 81665 ns of the run's 6.33515e+06"]},
        "ir": {"status": "pass", "items": [{"name": "drop/VDD", "text": "0.25 % (at most 1.6)"}]}}}
    (folder / "report.json").write_text(json.dumps(report))

    for rail, nodes in VOLTAGES.items():
        lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        lines += [f"{name},{rail.lower()},Metal1,{x:.4f},{y:.4f},{volts:.6f}" for name, x, y, volts in nodes]
        (folder / "ir" / f"{rail}.voltage.csv").write_text("\n".join(lines) + "\n")
        worst = max(1.2 - volts if rail == "VDD" else volts for _, _, _, volts in nodes)
        (folder / "ir" / f"{rail}.log").write_text(
            f"Total power      : 1.00e-02 W\nSupply voltage   : 1.20e+00 V\nWorstcase IR drop: {worst:.2e} V\n")
    (folder / "layout" / "final.def").write_text(LAYOUT)
    (work / "current_density.log").write_text(DENSITY)
    (work / "limits.toml").write_text("[limits]\nir_drop_pct = 1.6\n")
    return folder


def report(work, folder):
    return run_script("power_report.py", "--signoff", folder, "--current-density", work / "current_density.log",
                      "--limits", work / "limits.toml", "--lef", *environment("CHECKS_LEFS").split(),
                      "--out", work / "power")


def test_small_run_is_reported(work):
    status, output = report(work, signoff_run(work))
    assert status == 0
    summary = (work / "power" / "summary.txt").read_text()
    assert "VDD       10.00   3.000   0.250   1.60     3.750    0.312    2.00" in summary
    assert "VDD worst node: u_core.u_link._0100_ at (300.0, 300.0) um, u_link" in summary
    assert "Via4          58.6%   11.4%" in summary
    for rail in ("vdd", "vss"):
        picture = work / "power" / f"ir_{rail}.png"
        assert picture.read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"
        assert picture.stat().st_size < 200_000


def test_missing_voltage_file_fails(work):
    folder = signoff_run(work)
    (folder / "ir" / "VSS.voltage.csv").unlink()
    status, output = report(work, folder)
    assert status == 1
    assert "missing VSS node voltages" in output


def test_density_log_without_layers_fails(work):
    folder = signoff_run(work)
    text = (work / "current_density.log").read_text()
    (work / "current_density.log").write_text(text.split("worst per layer")[0] + text.splitlines()[-1] + "\n")
    status, output = report(work, folder)
    assert status == 1
    assert "no per-layer section" in output


def test_power_that_disagrees_with_the_report_fails(work):
    folder = signoff_run(work)
    table = folder / "power" / "instances.tsv"
    table.write_text(table.read_text().replace("\tsg13g2_nand2_1\t", "\tsg13g2_dfrbpq_1\t"))
    (folder / "power" / "clocks.log").write_text("GROUP sequential u_core.u_link._0100_\nGROUP clock clkbuf_0_core_clk\n"
                                                "GROUP sequential u_core.u_link.count_q[0]$_DFF_PN0_\n")
    status, output = report(work, folder)
    assert status == 1
    assert "sequential_power_mw" in output
