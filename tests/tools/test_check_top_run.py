# Top-level run checker on made-up logs
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from sddmm import codec  # noqa: E402
from sddmm import formats as f  # noqa: E402

CHECKER = ROOT / "tools" / "check_top_run.py"
CASE = ROOT / "tests" / "cases" / "top"

# An upgrade head and the confirmed mark, as the testbench preloads them
HEAD = "E 1000 flash 000000 " + "21" * 512
MARK = "E 1000 flash 800000 c0ffee01"


def run(tmp_path, events, script="script_flash_made_up.txt", preload=(HEAD, MARK)):
    log = tmp_path / "run.log"
    log.write_text("\n".join(list(preload) + events + ["E 900000 end"]) + "\n")
    result = subprocess.run(["python3", str(CHECKER), "--case", str(CASE), "--log", str(log),
                             "--script", script], capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result


def test_board_reset_loading_the_upgrade_agrees(tmp_path):
    result = run(tmp_path, ["E 5000 board_reset upgrade", "E 9000 reconfigure upgrade"])
    assert "pass: 2 boots load the image the model's flash selects" in result.stdout


def test_board_reset_naming_the_wrong_image_fails(tmp_path):
    result = run(tmp_path, ["E 5000 board_reset golden"])
    assert "FAIL: 1 boots load the image the model's flash selects" in result.stdout
    assert result.returncode != 0


def test_watchdog_expiry_erases_only_an_unconfirmed_head(tmp_path):
    events = ["E 5000 watchdog", "E 6000 reconfigure golden"]
    result = run(tmp_path, events, preload=(HEAD,))
    assert "pass: 1 boots load the image the model's flash selects" in result.stdout

    # A confirmed upgrade is not on trial, so its head survives the expiry
    result = run(tmp_path, events)
    assert "FAIL: 1 boots load the image the model's flash selects" in result.stdout


def test_board_reset_without_an_image_stops(tmp_path):
    result = run(tmp_path, ["E 5000 board_reset"], script="script_board_reset.txt")
    assert result.returncode != 0
    assert "names no image" in result.stderr + result.stdout


# PLL unlock windows: STATUS polls and memory answers around the lock events
LOCKED_STATUS = 0x0000_01F8


def frame(direction, time, opcode, sequence, body, status=0):
    """One log line of a request (H) or a card response (C)."""
    header = codec.pack_header(opcode, sequence, len(body), status)
    if direction == "H":
        data = codec.wrap(header + body)
    else:
        data = codec.wrap(header + body, codec.HOST_MAC, f.CARD_MAC)
    return f"{direction} {time} {data.hex()}"


def poll(time, sequence, value):
    """A STATUS poll of the host and its answer 500 ns later."""
    return [frame("H", time, f.REG_READ, sequence, bytes.fromhex("00080000")),
            frame("C", time + 500, f.REG_READ | f.RESPONSE_BIT, sequence, value.to_bytes(4, "big"))]


def memory_write(time, sequence, status):
    address = bytes.fromhex("04a00000")
    return [frame("H", time, f.MEM_WRITE, sequence, address + bytes(64)),
            frame("C", time + 500, f.MEM_WRITE | f.RESPONSE_BIT, sequence, b"", status)]


def test_pll_sdr_window_agrees(tmp_path):
    events = (poll(500, 0xF001, LOCKED_STATUS) + ["E 1000 pll_sdr_unlock"]
              + poll(2000, 0xF002, 0x18) + memory_write(3000, 0xE001, f.MEMORY_NOT_READY)
              + ["E 5000 pll_sdr_locked"] + poll(6000, 0xF003, 0x118))
    result = run(tmp_path, events, script="script_pll_sdr_made_up.txt")
    assert "pass: PLL_SDR lock returned" in result.stdout
    assert "pass: 1 STATUS reads while PLL_SDR is out of lock show it unlocked" in result.stdout
    assert "pass: 1 STATUS reads after the lock returns show PLL_SDR locked" in result.stdout
    assert "pass: 1 memory requests executed while PLL_SDR is out of lock all refused" in result.stdout


def test_pll_sdr_window_with_a_bad_answer_fails(tmp_path):
    # Planted: SDRAM ready read while unlocked, a write taken, lock read as lost after it returns
    events = (["E 1000 pll_sdr_unlock"] + poll(2000, 0xF002, 0x78) + memory_write(3000, 0xE001, 0)
              + ["E 5000 pll_sdr_locked"] + poll(6000, 0xF003, 0x18))
    result = run(tmp_path, events, script="script_pll_sdr_made_up.txt")
    assert "FAIL: 1 STATUS reads while PLL_SDR is out of lock show it unlocked" in result.stdout
    assert "FAIL: 1 STATUS reads after the lock returns show PLL_SDR locked" in result.stdout
    assert "FAIL: 1 memory requests executed while PLL_SDR is out of lock all refused" in result.stdout
    assert result.returncode != 0


def test_pll_sdr_window_without_answers_fails(tmp_path):
    # Planted: nothing answered inside the window and the lock never returns
    events = ["E 1000 pll_sdr_unlock"] + poll(9000, 0xF002, 0x18)
    result = run(tmp_path, events, script="script_pll_sdr_made_up.txt")
    assert "FAIL: PLL_SDR lock returned after its loss at 1000" in result.stdout
    events = ["E 1000 pll_sdr_unlock", "E 5000 pll_sdr_locked"] + poll(6000, 0xF002, 0x118)
    result = run(tmp_path, events, script="script_pll_sdr_made_up.txt")
    assert "FAIL: 0 STATUS reads while PLL_SDR is out of lock" in result.stdout
    assert "FAIL: 0 memory requests executed while PLL_SDR is out of lock" in result.stdout


def test_pll_eth_status_after_the_unlock(tmp_path):
    events = ["E 1000 pll_eth_unlock", "E 2000 pll_eth_locked"] + poll(3000, 0xF002, LOCKED_STATUS)
    result = run(tmp_path, events, script="script_pll_eth_made_up.txt")
    assert "pass: 1 STATUS reads after the PLL_ETH unlock and before the next start show IDLE" in result.stdout

    # Planted: the pass still RUNNING after the unlock
    events = ["E 1000 pll_eth_unlock", "E 2000 pll_eth_locked"] + poll(3000, 0xF002, LOCKED_STATUS | 1)
    result = run(tmp_path, events, script="script_pll_eth_made_up.txt")
    assert "FAIL: 1 STATUS reads after the PLL_ETH unlock and before the next start show IDLE" in result.stdout
    assert result.returncode != 0
