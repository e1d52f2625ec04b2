# I/O cell check on a small routed design, good and with faults
import json
import pathlib

import pytest

from test_flow_scripts import run

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "io_cells"
DESIGN = CASE / "io_top.sv"
PINS = CASE / "io_top.lpf"
DUMP = ROOT / "tools" / "io_dump.py"
CAPTURE = ROOT / "tools" / "capture_place.py"
CAPTURE_ROUTE = ROOT / "tools" / "capture_route.py"
CHECK = ROOT / "tools" / "io_cells.py"
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "7"]


def place_and_route(directory, name, defines=(), env=None):
    """Synthesize and route the case, return nextpnr's result and the dump."""
    netlist = directory / f"{name}.json"
    dump = directory / f"{name}_dump.json"
    flags = " ".join("-D" + define for define in defines)
    result = run(["yosys", "-q", "-p",
                  f"read_verilog -sv {flags} {DESIGN}; synth_ecp5 -top io_top -json {netlist}"], ROOT)
    assert result.returncode == 0
    result = run(["nextpnr-ecp5"] + DEVICE + ["--json", netlist, "--lpf", PINS, "--seed", "1",
                                             "--placer", "static", "--pre-place", CAPTURE,
                                             "--pre-route", CAPTURE_ROUTE,
                                             "--post-route", DUMP, "--log", directory / f"{name}.log"],
                 ROOT, env=dict(env or {}, IO_DUMP_OUT=str(dump)))
    return result, dump


def route(directory, name, defines=()):
    result, dump = place_and_route(directory, name, defines)
    assert result.returncode == 0
    assert "capture_route: locked 4 capture routes" in result.stderr
    return dump


def check(dump, report, lpf=PINS, extra=()):
    result = run(["python3", CHECK, "--dump", dump, "--out", report, "--lpf", lpf] + list(extra), ROOT)
    text = report.read_text() if report.exists() else ""
    return result.returncode, text


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    directory = tmp_path_factory.mktemp("io_cells")
    return {"good": route(directory, "good"), "bad": route(directory, "bad", ["PULL_OUT"]),
            "directory": directory}


def edited(routed, tmp_path, change):
    dump = json.loads(routed["good"].read_text())
    change(dump)
    path = tmp_path / "edited.json"
    path.write_text(json.dumps(dump))
    return path


def test_good_design_passes(routed, tmp_path):
    status, text = check(routed["good"], tmp_path / "report.txt")
    assert status == 0
    assert text.splitlines()[-1].endswith(" 0 failed")
    assert "rgmii_rx rgmii_rxd[0]: IDDRX1F" in text
    assert "rgmii_txc rgmii_txc: ODDRX1F forwarding the clock" in text
    assert "sdram_clock sdram_a_clk: ODDRX1F forwarding the inverted clock" in text
    assert "sdram_a_capture: pad-to-register route spread" in text


def test_capture_flops_sit_next_to_their_pads(routed):
    dump = json.loads(routed["good"].read_text())
    routes = [user["route_ps"] for net in dump["nets"].values() for user in net["users"]
              if ".capture" in user["cell"] and user["port"] in ("M", "DI")]
    print("pad-to-register routes", routes)
    assert len(routes) == 4
    assert max(routes) < 1000


def test_capture_route_without_a_path_fails(tmp_path):
    result, _ = place_and_route(tmp_path, "short", env={"CAPTURE_ROUTE_LIMIT": "0.05"})
    assert result.returncode != 0
    assert "capture_route: no route within 0.1 ns for" in result.stderr


def test_register_pulled_out_of_its_cell_fails(routed, tmp_path):
    status, text = check(routed["bad"], tmp_path / "report.txt")
    assert status == 1
    failures = [line for line in text.splitlines() if line.startswith("FAIL")]
    assert failures == ["FAIL sdram_command sdram_a_cs_n: no I/O logic at pad site X0/Y38/PIOC, "
                        "register is in the fabric"]


def test_failed_dump_fails(routed, tmp_path):
    path = tmp_path / "failed.json"
    path.write_text(json.dumps({"error": "Traceback: something broke"}))
    status, text = check(path, tmp_path / "report.txt")
    assert status == 1
    assert "FAIL dump holds no design: Traceback: something broke" in text


def test_missing_dump_fails(tmp_path):
    status, text = check(tmp_path / "absent.json", tmp_path / "report.txt")
    assert status == 1
    assert "FAIL dump" in text


def test_pin_missing_from_dump_fails(routed, tmp_path):
    lpf = tmp_path / "more.lpf"
    lpf.write_text(PINS.read_text() + 'LOCATE COMP "rgmii_rxd[2]" SITE "A15";\n')
    status, text = check(routed["good"], tmp_path / "report.txt", lpf=lpf)
    assert status == 1
    assert "FAIL rgmii_rx rgmii_rxd[2]: no pad cell in the dump" in text


def test_group_without_pins_fails(routed, tmp_path):
    lpf = tmp_path / "fewer.lpf"
    lpf.write_text("".join(line for line in PINS.read_text().splitlines(keepends=True)
                           if "rgmii_txc" not in line))
    status, text = check(routed["good"], tmp_path / "report.txt", lpf=lpf)
    assert status == 1
    assert "FAIL rgmii_txc: no pin of the LPF matches" in text


def test_unrouted_net_fails(routed, tmp_path):
    def unroute(dump):
        for net in dump["nets"].values():
            for user in net["users"]:
                if user["cell"].startswith("rgmii_txd[1]") and user["port"] == "IOLDO":
                    user["routed"] = False
    status, text = check(edited(routed, tmp_path, unroute), tmp_path / "report.txt")
    assert status == 1
    assert "is not routed in the dump" in text


def test_forwarded_clock_polarity_fails(routed, tmp_path):
    def invert(dump):
        for cell in dump["cells"].values():
            if cell["type"] in ("IOLOGIC", "SIOLOGIC") and cell["ports"].get("CLK", "").endswith("clk_tx90"):
                cell["ports"]["TXDATA0"], cell["ports"]["TXDATA1"] = \
                    cell["ports"]["TXDATA1"], cell["ports"]["TXDATA0"]
    status, text = check(edited(routed, tmp_path, invert), tmp_path / "report.txt")
    assert status == 1
    assert "FAIL rgmii_txc rgmii_txc: forwarded clock ODDR data is" in text


def test_capture_spread_above_limit_fails(routed, tmp_path):
    def stretch(dump):
        for net in dump["nets"].values():
            for user in net["users"]:
                if user["cell"].startswith("channel_a[1].capture"):
                    user["route_ps"] += 2000
    status, text = check(edited(routed, tmp_path, stretch), tmp_path / "report.txt")
    assert status == 1
    assert "FAIL sdram_a_capture: pad-to-register route spread" in text


def test_wrong_clock_fails(routed, tmp_path):
    def swap(dump):
        for name, cell in dump["cells"].items():
            if name.startswith("rgmii_txd[0]") and cell["type"] in ("IOLOGIC", "SIOLOGIC"):
                cell["ports"]["CLK"] = "$glbnet$clk_tx90"
    status, text = check(edited(routed, tmp_path, swap), tmp_path / "report.txt")
    assert status == 1
    assert "FAIL rgmii_tx rgmii_txd[0]: I/O logic" in text


def test_missing_timing_database_fails(routed, tmp_path):
    status, text = check(routed["good"], tmp_path / "report.txt",
                         extra=["--database", str(tmp_path / "nowhere")])
    assert status == 1
    assert "FAIL Trellis timing database not found" in text


def test_receive_pin_without_input_delay_fails(routed, tmp_path):
    def undelay(dump):
        for name, cell in dump["cells"].items():
            if name.startswith("rgmii_rxd[1]") and cell["type"] in ("IOLOGIC", "SIOLOGIC"):
                cell["params"]["DELAY.DEL_VALUE"] = "0" * 32
    status, text = check(edited(routed, tmp_path, undelay), tmp_path / "report.txt")
    assert status == 1
    assert "FAIL rgmii_rx rgmii_rxd[1]: input delay is 0 taps, the budget needs 39" in text
