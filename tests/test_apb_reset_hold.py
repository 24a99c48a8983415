"""Capture read held through an APB reset (tb/tcd_apb_reset_hold_tb.sv) on Icarus, with the kit's SRAM model"""

import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "tcd_apb_reset_hold_tb.sv"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
SRAM_MODELS = [KIT / "RM_IHPSG13_1P_256x48_c2_bm_bist.v", KIT / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# The top's own units, by the name of their file in rtl/
UNITS = ["tcd_sync_cell", "tcd_reset_sync", "tcd_handshake_rx", "tcd_adc_edge", "tcd_apb_regs", "tcd_config_cdc",
         "tcd_deskew", "tcd_mse", "tcd_capture", "tcd_capture_ram", "tcd_top"]

# Stand-ins from tb/ for units off the capture read path, and the late-sample cells
QUIET = {"tcd_tile": ROOT / "tb" / "tcd_tile_quiet.sv", "tcd_mse": ROOT / "tb" / "tcd_mse_quiet.sv"}
LATE = {"tcd_sync_cell": ROOT / "tb" / "tcd_sync_cell_late.sv",
        "tcd_reset_sync": ROOT / "tb" / "tcd_reset_sync_late.sv"}

# The interface specification's bound for an access phase held through an APB reset
WAIT_LIMIT = 9
EDGE_LIMIT = 12

# Must match the bench's sweep grid
PHASES = 6
STARTS = 9
WIDTHS = 6
PORTS = 4
CHECKS = ["wait", "edge", "data", "error", "reset", "release", "early", "stale", "crossing", "answer", "plain",
          "setup"]

# Short sweep for the broken copies. Its third phase and its later starts reach the runs in which the
# abandoned acknowledge is still high when the APB logic leaves reset.
SHORT = ["+phases=3", "+starts=9", "+widths=2", "+ports=1"]
SHORT_RUNS = 3 * 9 * 2

# The first runs of the full sweep, run again with the real MSE monitors
MONITOR_CHECK = ["+phases=1", "+starts=1", "+widths=4", "+ports=4"]
MONITOR_RUNS = 16

ACK_SYNC = """  tcd_sync_cell u_read_ack_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (read_ack),
    .q     (read_ack_level)
  );
"""

# Broken copies of RTL files: the file, its text replaced, and the checks that must report it
BROKEN = {
    # One more flop behind the synchroniser of the read acknowledge. The held read still completes by the
    # twelfth edge, since at these clocks the acknowledge never changes near the edge that samples it and the
    # bound's two late samples go unused, so only the crossing check sees it.
    "ack_one_more_stage": ("tcd_capture", [(ACK_SYNC, "  logic read_ack_late;\n\n"
                                            + ACK_SYNC.replace("(read_ack_level)", "(read_ack_late)")
                                            + "\n  always_ff @(posedge apb_clk) begin\n"
                                              "    read_ack_level <= read_ack_late;\n  end\n")],
                           ["crossing"]),
    # Two more flops exceed the bound. Where the reset meets a freshly raised acknowledge, its delayed copy
    # also answers the read launched after the reset.
    "ack_two_more_stages": ("tcd_capture", [(ACK_SYNC, "  logic read_ack_late;\n  logic read_ack_later;\n\n"
                                             + ACK_SYNC.replace("(read_ack_level)", "(read_ack_late)")
                                             + "\n  always_ff @(posedge apb_clk) begin\n"
                                               "    read_ack_later <= read_ack_late;\n"
                                               "    read_ack_level <= read_ack_later;\n  end\n")],
                            ["wait", "edge", "stale", "crossing"]),
    # One more sym_clk step before the acknowledge, lost inside an apb_clk cycle, so only the answer check sees it
    "read_step_one_more": ("tcd_capture", [("logic [2:0] read_step;", "logic [3:0] read_step;"),
                                           ("read_step <= {read_step[1:0], read_rise};",
                                            "read_step <= {read_step[2:0], read_rise};"),
                                           ("(read_ack | read_step[2]);", "(read_ack | read_step[3]);")],
                           ["answer"]),
    "sync_cell_three_flops": ("tcd_sync_cell", [("  logic meta;\n", "  logic meta;\n  logic second;\n"),
                                                ("      meta <= RESET_VALUE;\n",
                                                 "      meta <= RESET_VALUE;\n      second <= RESET_VALUE;\n"),
                                                ("      q <= meta;\n", "      second <= meta;\n      q <= second;\n")],
                              ["crossing"]),
    "reset_sync_three_flops": ("tcd_reset_sync", [("logic [1:0] stage;", "logic [2:0] stage;"),
                                                  ("stage <= {stage[0], 1'b1};", "stage <= {stage[1:0], 1'b1};"),
                                                  ("rst_n : stage[1];", "rst_n : stage[2];")],
                               ["release"]),
    # The wait for the abandoned acknowledge to fall, taken out on each side of the launch
    "idle_ignores_acknowledge": ("tcd_capture", [(" & ~read_launch & ~read_req & ~read_ack_level;",
                                                  " & ~read_launch & ~read_req;")],
                                 ["early"]),
    "launch_ignores_idle": ("tcd_apb_regs", [(" & ~sym_down & capture_idle[port];", " & ~sym_down;")], ["early"]),
    "address_kept": ("tcd_apb_regs", [("        capture_address[p] <= '0;\n", "")], ["data", "reset"]),
}

FAIL_LINE = re.compile(r"FAIL check=(\w+) run=(-?\d+) port=\d+ phase=[\d.]+ start=[\d.]+ width=[\d.]+ time=[\d.]+ .+")
RUN_LINE = re.compile(r"RUN run=(\d+) port=(\d) phase=([\d.]+) start=([\d.]+) width=([\d.]+) release=(-?\d+) "
                      r"waits=(\d+) edge=(-?\d+) prdata=([0-9a-fx]{8}) pslverr=([01xz]) held=([01]) ack_hold=([01]) "
                      r"late_sync=(\d+) late_release=(\d+) failures=(\d+)")
DIST_LINE = re.compile(r"DIST waits=(\d+) edge=(\d+) runs=(\d+)")
BOUND_LINE = re.compile(r"BOUND waits=(\d+) edge=(\d+)")
CHECK_LINE = re.compile(r"CHECK name=(\w+) failures=(\d+)")
RESULT_LINE = re.compile(r"RESULT runs=(\d+) failed_runs=(\d+) failures=(\d+) held=(\d+) worst_waits=(\d+) "
                         r"worst_edge=(\d+) ack_hold=(\d+) late_sync=(\d+) late_release=(\d+)")
RESULT_FIELDS = ["runs", "failed_runs", "failures", "held", "worst_waits", "worst_edge", "ack_hold", "late_sync",
                 "late_release"]


@pytest.fixture(scope="module")
def icarus():
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    for model in SRAM_MODELS:
        if not model.is_file():
            pytest.fail(f"SRAM model {model} not found (PDK_ROOT)")


def run_bench(folder, arguments=(), late=False, real_monitors=False, broken=None):
    """Compiles the bench around tcd_top and returns the simulation output.

    The tiles and, unless asked for, the MSE monitors are the quiet stand-ins. A broken copy replaces text in one
    RTL file, written to the folder."""
    folder.mkdir(parents=True, exist_ok=True)
    sources = [BENCH, QUIET["tcd_tile"]]
    for unit in UNITS:
        path = ROOT / "rtl" / f"{unit}.sv"
        if late and unit in LATE:
            path = LATE[unit]
        elif unit == "tcd_mse" and not real_monitors:
            path = QUIET[unit]
        if broken is not None and broken[0] == unit:
            text = path.read_text()
            for original, replacement in broken[1]:
                assert text.count(original) == 1, f"{original!r} not found once in {path.name}"
                text = text.replace(original, replacement)
            path = folder / f"{unit}.sv"
            path.write_text(text)
        sources.append(path)
    image = folder / "apb_reset_hold.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "tcd_apb_reset_hold_tb", "-o", str(image)]
    if late:
        command += ["-DLATE_SAMPLE", "-DLATE_RESET"]
    compiled = subprocess.run(command + [str(path) for path in sources + SRAM_MODELS], capture_output=True,
                              text=True, timeout=120)
    assert compiled.returncode == 0, compiled.stdout + compiled.stderr
    result = subprocess.run(["vvp", "-n", str(image)] + list(arguments), cwd=folder, capture_output=True, text=True,
                            timeout=300)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return result.stdout


def parse(output, expected_runs):
    """Returns the result line's fields, the per-check counts, the run lines, the distribution and the failures.

    Every line that starts like a bench line must parse, and the lines must agree with each other."""
    bounds = []
    results = []
    checks = {}
    runs = []
    distribution = {}
    failures = []
    for line in output.splitlines():
        word = line.split(" ", 1)[0]
        pattern = {"FAIL": FAIL_LINE, "RUN": RUN_LINE, "DIST": DIST_LINE, "BOUND": BOUND_LINE, "CHECK": CHECK_LINE,
                   "RESULT": RESULT_LINE}.get(word)
        if pattern is None:
            assert not line.startswith("TIMEOUT"), "the bench timed out:\n" + output[-3000:]
            continue
        found = pattern.fullmatch(line)
        assert found, f"unparsed line: {line}"
        if word == "FAIL":
            failures.append(found.groups())
        elif word == "RUN":
            runs.append(found.groups())
        elif word == "DIST":
            waits, edge, count = (int(value) for value in found.groups())
            assert (waits, edge) not in distribution, f"distribution cell reported twice: {line}"
            distribution[(waits, edge)] = count
        elif word == "BOUND":
            bounds.append(tuple(int(value) for value in found.groups()))
        elif word == "CHECK":
            name, count = found.groups()
            assert name not in checks, f"check {name} reported twice"
            checks[name] = int(count)
        else:
            results.append(dict(zip(RESULT_FIELDS, (int(value) for value in found.groups()))))
    assert len(results) == 1, "no single RESULT line in the bench output:\n" + output[-3000:]
    result = results[0]
    assert bounds == [(WAIT_LIMIT, EDGE_LIMIT)], f"bench bound {bounds}, not {WAIT_LIMIT} and {EDGE_LIMIT}"
    assert sorted(checks) == sorted(CHECKS), f"check lines {sorted(checks)}"
    assert sum(checks.values()) == result["failures"], "check counts do not add up to the RESULT line"
    assert result["runs"] == expected_runs == len(runs), f"{result['runs']} runs, {len(runs)} run lines"
    assert [int(run[0]) for run in runs] == list(range(len(runs))), "run lines out of order"
    assert result["failed_runs"] == sum(1 for run in runs if int(run[14]) > 0), "failed runs do not match"
    assert result["held"] == sum(1 for run in runs if run[10] == "1"), "held runs do not match"
    assert sum(distribution.values()) == result["held"], "distribution does not cover the held runs"
    return result, checks, runs, distribution, failures


def describe(distribution):
    return ", ".join(f"{count} runs waited {waits} and completed at edge {edge}"
                     for (waits, edge), count in sorted(distribution.items()))


def check_sweep(output, expected_runs):
    """Checks a sweep that must pass and returns its result, run lines and distribution."""
    result, checks, runs, distribution, failures = parse(output, expected_runs)
    misses = [line for line in output.splitlines() if line.startswith("FAIL")]
    assert result["failures"] == 0 and not failures, "\n".join(misses[:40])

    # Every run held its access phase through a reset and was answered with word 0 of its port
    assert result["held"] == expected_runs
    assert all(run[10] == "1" and run[9] == "0" for run in runs)
    assert result["worst_waits"] <= WAIT_LIMIT, describe(distribution)
    assert result["worst_edge"] <= EDGE_LIMIT, describe(distribution)
    assert max(waits for waits, edge in distribution) == result["worst_waits"]
    assert max(edge for waits, edge in distribution) == result["worst_edge"]
    return result, runs, distribution


@pytest.fixture(scope="module")
def rtl_sweep(icarus, tmp_path_factory):
    return run_bench(tmp_path_factory.mktemp("rtl_cells"))


def test_rtl_cells_meet_the_bound(rtl_sweep):
    result, runs, distribution = check_sweep(rtl_sweep, PHASES * STARTS * WIDTHS * PORTS)
    print("RTL cells:", describe(distribution))

    # The whole grid, on every port
    assert len({run[2] for run in runs}) == PHASES
    assert len({run[3] for run in runs}) == STARTS
    assert len({run[4] for run in runs}) == WIDTHS
    assert {run[1] for run in runs} == {str(port) for port in range(PORTS)}

    # Some resets meet the abandoned acknowledge while it is still high, so the launch waits for it
    assert result["ack_hold"] > 0
    assert all(run[5] == "2" for run in runs)
    assert result["late_sync"] == 0 and result["late_release"] == 0


def test_late_samples_meet_the_bound(icarus, tmp_path):
    output = run_bench(tmp_path, ["+late_seed=1"], late=True)
    result, runs, distribution = check_sweep(output, PHASES * STARTS * WIDTHS * PORTS)
    print("Late-sample cells:", describe(distribution))

    # The late samples reached the wait's synchronisers and the APB reset's release
    assert result["late_sync"] > 0 and result["late_release"] > 0
    assert any(run[5] == "3" for run in runs)
    assert result["ack_hold"] > 0


def test_real_monitors_change_nothing(icarus, tmp_path, rtl_sweep):
    output = run_bench(tmp_path, MONITOR_CHECK, real_monitors=True)
    result, runs, distribution = check_sweep(output, MONITOR_RUNS)
    first = [line for line in rtl_sweep.splitlines() if line.startswith("RUN")][:MONITOR_RUNS]
    assert [line for line in output.splitlines() if line.startswith("RUN")] == first


@pytest.mark.parametrize("name", sorted(BROKEN))
def test_broken_copy_is_reported(icarus, tmp_path, name):
    unit, replacements, expected = BROKEN[name]
    output = run_bench(tmp_path, SHORT, broken=(unit, replacements))
    result, checks, runs, distribution, failures = parse(output, SHORT_RUNS)
    assert result["failures"] > 0 and result["failed_runs"] > 0
    for check in expected:
        assert checks[check] > 0, f"{check} reported nothing: {checks}"
        assert any(failure[0] == check for failure in failures)
