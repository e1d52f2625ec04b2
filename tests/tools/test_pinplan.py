# Pin plan checker on good and bad inputs
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "pinplan.py"


def run(tmp_path, pins=None, lpf=None, clocks=None, banks=None, iodb=None):
    """Run the checker with any of its inputs replaced by edited text."""
    args = [sys.executable, str(TOOL), "--check"]
    for option, text, default in (("--pins", pins, "tools/pinplan.csv"),
                                  ("--lpf", lpf, "constraints/sddmm.lpf"),
                                  ("--clocks", clocks, "tools/clocks.csv"),
                                  ("--banks", banks, "tools/banks.csv")):
        path = ROOT / default
        if text is not None:
            path = tmp_path / pathlib.Path(default).name
            path.write_text(text)
        args += [option, str(path)]
    if iodb is not None:
        args += ["--iodb", iodb]
    args += ["--top", str(ROOT / "rtl" / "top" / "sddmm_top.sv")]
    result = subprocess.run(args, cwd=tmp_path, capture_output=True, text=True)
    print(result.stdout)
    return result


def original(name):
    return (ROOT / name).read_text()


def test_committed_plan_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0
    assert result.stdout.strip().splitlines()[-1].endswith("passed, 0 failed")


def test_removed_locate_fails(tmp_path):
    lpf = original("constraints/sddmm.lpf").replace('LOCATE COMP "sdram_a_dq[7]" SITE', '# removed', 1)
    result = run(tmp_path, lpf=lpf)
    assert result.returncode != 0
    assert "sdram_a_dq[7]: no LOCATE" in result.stdout


def test_removed_io_type_fails(tmp_path):
    lpf = original("constraints/sddmm.lpf").replace('IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=4;',
                                                    'IOBUF PORT "led[3]" DRIVE=4;')
    result = run(tmp_path, lpf=lpf)
    assert result.returncode != 0
    assert "led[3]: no IOBUF with IO_TYPE" in result.stdout


@pytest.mark.parametrize("clock", ['PORT "rgmii_rxc"', 'NET "clk_tx"', 'NET "clk_sdr"', 'NET "clk_core"'])
def test_missing_frequency_fails(tmp_path, clock):
    lines = [line for line in original("constraints/sddmm.lpf").splitlines() if clock not in line]
    result = run(tmp_path, lpf="\n".join(lines) + "\n")
    assert result.returncode != 0
    assert "FAIL clk_rx, clk_tx, clk_sdr and clk_core have FREQUENCY" in result.stdout


def test_unparsed_lpf_line_fails(tmp_path):
    lpf = original("constraints/sddmm.lpf") + "BLOCK RESETPATHS;\n"
    result = run(tmp_path, lpf=lpf)
    assert result.returncode != 0
    assert "cannot parse" in result.stdout


def test_duplicate_pin_fails(tmp_path):
    pins = original("tools/pinplan.csv").replace("led,1,AA24,", "led,1,AB24,")
    result = run(tmp_path, pins=pins)
    assert result.returncode != 0
    assert "pin AB24 used by led[0] and led[1]" in result.stdout


def test_wrong_bank_fails(tmp_path):
    pins = original("tools/pinplan.csv").replace("phy_mdc,,A8,0,", "phy_mdc,,A8,1,")
    result = run(tmp_path, pins=pins)
    assert result.returncode != 0
    assert "phy_mdc: pin A8 is in bank 0, table says 1" in result.stdout


def test_mixed_voltage_fails(tmp_path):
    pins = original("tools/pinplan.csv").replace("phy_int_n,,C8,0,LVCMOS25,", "phy_int_n,,C8,0,LVCMOS33,")
    result = run(tmp_path, pins=pins)
    assert result.returncode != 0
    assert "phy_int_n: LVCMOS33 in bank 0 at 2.5 V" in result.stdout


def test_receive_clock_off_pclk_fails(tmp_path):
    pins = original("tools/pinplan.csv")
    pins = pins.replace("rgmii_rxc,,D13,", "rgmii_rxc,,XX,").replace("rgmii_rx_ctl,,B13,", "rgmii_rx_ctl,,D13,")
    pins = pins.replace("rgmii_rxc,,XX,", "rgmii_rxc,,B13,")
    result = run(tmp_path, pins=pins)
    assert result.returncode != 0
    assert "rgmii_rxc: pin B13 (plain) is not a PCLK true input" in result.stdout


def test_flash_off_config_pin_fails(tmp_path):
    pins = original("tools/pinplan.csv").replace("flash_mosi,,AE2,", "flash_mosi,,AF2,")
    result = run(tmp_path, pins=pins)
    assert result.returncode != 0
    assert "flash_mosi: pin AF2 is D2/IO2, needs D0/MOSI/IO0" in result.stdout


def test_sdram_on_wrong_side_fails(tmp_path):
    pins = original("tools/pinplan.csv")
    row = next(line for line in pins.splitlines() if line.startswith("sdram_a_addr,0,"))
    moved = row.split(",")
    moved[2], moved[3] = "W25", "3"
    result = run(tmp_path, pins=pins.replace(row, ",".join(moved)))
    assert result.returncode != 0
    assert "sdram_a_addr[0]: bank 3, allowed [6, 7]" in result.stdout


def test_drive_on_2v5_pin_fails(tmp_path):
    pins = original("tools/pinplan.csv").replace("phy_mdc,,A8,0,LVCMOS25,output,data,",
                                                 "phy_mdc,,A8,0,LVCMOS25,output,data,DRIVE=8")
    result = run(tmp_path, pins=pins)
    assert result.returncode != 0
    assert "phy_mdc: DRIVE is only settable on 3.3 V pins" in result.stdout


def test_stale_lpf_fails(tmp_path):
    pins = original("tools/pinplan.csv").replace("led,5,AD25,4,LVCMOS33,output,data,DRIVE=4",
                                                 "led,5,AD25,4,LVCMOS33,output,data,DRIVE=8")
    result = run(tmp_path, pins=pins)
    assert result.returncode != 0
    assert "differs from the tables" in result.stdout


def test_missing_database_fails(tmp_path):
    result = run(tmp_path, iodb=str(tmp_path / "absent.json"))
    assert result.returncode != 0
    assert result.stdout.strip().splitlines()[-1] == "0 passed, 1 failed"
