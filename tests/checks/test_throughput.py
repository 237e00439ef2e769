from conftest import run_script, verdict


def bench_log(work, figure, decoder0, decoder1, lower=640, upper=1500, last="BENCH PASS"):
    path = work / "workload.log"
    path.write_text(f"run workload, core_clk period 11.764 ns\n"
                    f"slice_cycles: decoder 0 {decoder0}, decoder 1 {decoder1}; bench bounds {lower} to {upper} core cycles\n"
                    f"FIGURE slice_cycles {figure}\n{last}\n")
    return path


def test_figure_within_limit_passes(work):
    status, output = run_script("throughput.py", bench_log(work, 702, 690, 702))
    assert status == 0
    assert verdict(output).startswith("throughput PASS")


def test_figure_over_limit_fails(work):
    status, output = run_script("throughput.py", bench_log(work, 812, 812, 640))
    assert status == 1
    assert "over the limit of 760" in output


def test_figure_that_disagrees_with_the_bench_fails(work):
    status, output = run_script("throughput.py", bench_log(work, 700, 650, 690))
    assert status == 1
    assert "not the larger" in output


def test_failed_run_fails(work):
    status, output = run_script("throughput.py", bench_log(work, 700, 700, 690, last="BENCH FAIL: 3 errors"))
    assert status == 1


def test_log_without_figure_fails(work):
    path = work / "workload.log"
    path.write_text("run workload\nBENCH PASS\n")
    status, output = run_script("throughput.py", path)
    assert status == 1


def test_unreadable_figure_fails(work):
    path = bench_log(work, 700, 700, 690)
    path.write_text(path.read_text().replace("FIGURE slice_cycles 700", "FIGURE slice_cycles 7x0"))
    status, output = run_script("throughput.py", path)
    assert status == 1
    assert "cannot read" in output


def test_missing_log_fails(work):
    status, output = run_script("throughput.py", work / "none.log")
    assert status == 1
    assert verdict(output) == "throughput FAIL"


def cycles_log(work, readings, figure, last="BENCH PASS"):
    path = work / "cycles.log"
    lines = [f"slice_cycles after frame {i}: decoder 0 {a}, decoder 1 {b}" for i, (a, b) in enumerate(readings)]
    path.write_text("run cycles\n" + "\n".join(lines) + f"\nFIGURE slice_cycles {figure}\n{last}\n")
    return path


def test_cycles_run_within_limit_passes(work):
    status, output = run_script("throughput.py", cycles_log(work, [(726, 715), (751, 755)], 755))
    assert status == 0
    assert verdict(output).startswith("throughput PASS")


def test_cycles_run_over_limit_fails(work):
    status, output = run_script("throughput.py", cycles_log(work, [(726, 715), (758, 771)], 771))
    assert status == 1
    assert "771 cycles a slice after frame 1, over the limit of 760" in output


def test_cycles_run_figure_below_readings_fails(work):
    status, output = run_script("throughput.py", cycles_log(work, [(726, 715), (751, 755)], 751))
    assert status == 1
    assert "not the largest" in output
