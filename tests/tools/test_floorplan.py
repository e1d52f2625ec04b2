# Floorplan regions of the RGMII MACs against their pins
import ast
import json
import pathlib
import re

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
IODB = pathlib.Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
MAC_PINS = {"rx_mac": ("rgmii_rxc", "rgmii_rx_ctl", "rgmii_rxd"),
            "tx_mac": ("rgmii_txc", "rgmii_tx_ctl", "rgmii_txd")}


def regions(text):
    """Return {name: (box, comment above it)} from the REGIONS list."""
    lines = text.splitlines()
    tree = ast.parse(text)
    found = {}
    for node in ast.walk(tree):
        if isinstance(node, ast.Assign) and any(getattr(t, "id", "") == "REGIONS" for t in node.targets):
            for entry in node.value.elts:
                name, box = ast.literal_eval(entry.elts[0]), ast.literal_eval(entry.elts[1])
                comment = []
                row = entry.lineno - 2
                while row >= 0 and lines[row].strip().startswith("#"):
                    comment.insert(0, lines[row].strip().lstrip("# "))
                    row -= 1
                found[name] = (box, " ".join(comment))
    if not found:
        raise ValueError("no REGIONS list in the floorplan")
    return found


def pin_columns(lpf_text, iodb, prefixes):
    """Return the device columns of every LPF port that starts with a prefix."""
    package = iodb["packages"]["CABGA554"]
    columns = []
    for port, site in re.findall(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', lpf_text):
        if port.split("[")[0] in prefixes:
            columns.append(package[site]["col"])
    return columns


def check(floorplan_text, lpf_text, iodb):
    """List the faults of the MAC regions: pins outside, off centre, wrong comment."""
    found = regions(floorplan_text)
    faults = []
    for name, prefixes in sorted(MAC_PINS.items()):
        if name not in found:
            faults.append("%s: region missing" % name)
            continue
        (x0, _, x1, _), comment = found[name]
        columns = pin_columns(lpf_text, iodb, prefixes)
        if len(columns) != 6:
            faults.append("%s: %d pins found in the LPF, expected 6" % (name, len(columns)))
            continue
        low, high = min(columns), max(columns)
        print("floorplan: %s X%d to X%d, pins X%d to X%d" % (name, x0, x1, low, high))
        if low < x0 or high > x1:
            faults.append("%s: pins X%d to X%d outside X%d to X%d" % (name, low, high, x0, x1))
        if abs((x0 + x1) - (low + high)) > 2:
            faults.append("%s: centre X%.1f, pins centred at X%.1f" % (name, (x0 + x1) / 2, (low + high) / 2))
        if "X%d to X%d" % (low, high) not in comment:
            faults.append("%s: comment does not give the pin columns X%d to X%d" % (name, low, high))
    return faults


@pytest.fixture(scope="module")
def iodb():
    if not IODB.exists():
        pytest.fail("Trellis database %s missing" % IODB)
    return json.loads(IODB.read_text())


def test_committed_regions_sit_at_their_pins(iodb):
    faults = check((ROOT / "flow/floorplan.py").read_text(), (ROOT / "constraints/sddmm.lpf").read_text(), iodb)
    assert faults == []


def test_regions_away_from_pins_fail(iodb):
    text = (ROOT / "flow/floorplan.py").read_text()
    text = re.sub(r'# The receive MAC stays at its pins \(top edge, X\d+ to X\d+\)\n(\s*)\("rx_mac", \([^)]*\)',
                  '# The receive MAC stays at its pins (top edge, X86 to X96)\n\\1("rx_mac", (76, 0, 100, 14)', text)
    text = re.sub(r'# The transmit MAC stays at its pins \(top edge, X\d+ to X\d+\)\n(\s*)\("tx_mac", \([^)]*\)',
                  '# The transmit MAC stays at its pins (top edge, X32 to X47)\n\\1("tx_mac", (28, 0, 52, 14)', text)
    faults = check(text, (ROOT / "constraints/sddmm.lpf").read_text(), iodb)
    print("\n".join(faults))
    assert any(f.startswith("rx_mac: centre") for f in faults)
    assert any(f.startswith("tx_mac: pins") for f in faults)
    assert sum("comment does not give" in f for f in faults) == 2
