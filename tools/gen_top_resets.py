#!/usr/bin/env python3
"""Write the top-level reset and MDIO link scripts on the frames of the CI case."""

from __future__ import annotations

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import gen_top_case  # noqa: E402
from sddmm import codec  # noqa: E402
from sddmm import formats as f  # noqa: E402

RESPONSE_TIMEOUT = gen_top_case.RESPONSE_TIMEOUT
PASS_TIMEOUT = gen_top_case.PASS_TIMEOUT
READY_TIMEOUT = gen_top_case.READY_TIMEOUT
RETRIES = gen_top_case.RETRIES

# Reset kinds of the testbench
RX, TX, CORE, BOARD, SDR_A, SDR_B, PLL_SDR, PLL_ETH = range(8)

# A line outside every region of the case, one in each channel
PROBE_A = 0x04A0_0000
PROBE_B = 0x04A0_0040

SCENARIOS = {
    "rx_reset": "rx reset in the middle of a request frame during the pass, probe in the first "
                "RXC cycle after release",
    "tx_reset": "tx reset in the middle of a flag frame, probe sent during the reset, lost flags "
                "recovered by stop and resume",
    "core_reset_pass": "core reset by CONTROL during the pass with memory writes behind it, probe "
                       "in the first RXC cycle after the receive FIFO clear, new pass without a reload",
    "board_reset": "board reset during the pass, probe after the receive FIFO clear, reload and new pass",
    "sdr_reset_probe": "SDRAM reset by CONTROL during the pass, memory probed until it takes writes, "
                       "reload and new pass",
    "sdr_reset_a": "SDRAM channel A reset alone during the pass, probe, reload and new pass",
    "sdr_reset_b": "SDRAM channel B reset alone during the pass, probe, reload and new pass",
    "link_mdio": "link down reported by MDIO polling only while RXC runs, resume on reconnect",
    "pll_sdr_stop": "PLL_SDR out of lock for 40 us during the pass with its outputs stopped, STATUS read "
                    "and memory probed while unlocked and until ready, reload and new pass",
    "pll_sdr_drift": "PLL_SDR out of lock for 40 us during the pass with its outputs 20% slow, STATUS "
                     "read and memory probed while unlocked and until ready, reload and new pass",
    "pll_eth_stop": "PLL_ETH out of lock for 20 us during the pass with its outputs stopped, tx and core "
                    "reset together, probe after the receive FIFO clear, new pass without a reload",
    "pll_eth_drift": "PLL_ETH out of lock for 20 us during the pass with its outputs 20% slow, tx and "
                     "core reset together, probe after the receive FIFO clear, new pass without a reload",
    "trim": "capture trims read after training, written as the reset value, as 1 and back, then channel "
            "A at its trained trim, channel B outside its window, so its search fails, then B trained "
            "again by request, a core reset that must keep both channels trained, and the CI pass",
}


def say(message: str):
    print(f"gen_top_resets: {message}", flush=True)


def frame_messages(script) -> list:
    """Decode every request of the frame image, in index order."""
    messages = []
    for definition in script.definitions:
        _, index, offset, length, _ = definition.split()
        data = bytes(script.image[int(offset):int(offset) + int(length)])
        try:
            messages.append(codec.decode_request(codec.unwrap(data).payload))
        except codec.FrameError:
            messages.append(None)
    return messages


def find(messages, kind, predicate=lambda message: True, start=0) -> int:
    for index in range(start, len(messages)):
        if isinstance(messages[index], kind) and predicate(messages[index]):
            return index
    raise SystemExit(f"gen_top_resets: no {kind.__name__} frame in the case")


class Lines:
    def __init__(self, common):
        self.lines = list(common)

    def add(self, *lines):
        self.lines.extend(lines)

    def send(self, indices):
        self.lines.extend(f"send {index}" for index in indices)

    def expect(self, indices, timeout=RESPONSE_TIMEOUT):
        self.lines.extend(f"expect {index} {timeout} {RETRIES} 0" for index in indices)

    def note(self, text):
        self.lines.append(f"note {text}")


def build(seed: int, case: Path):
    script, scripts, expected = gen_top_case.build_case(seed)

    # The scripts index the committed frame image, so it must be the one built here
    text = (case / "frames.hex").read_text().split("\n", 1)[1].split()
    if bytes(int(byte, 16) for byte in text) != bytes(script.image):
        raise SystemExit("gen_top_resets: frames.hex differs from gen_top_case.py's image")

    messages = frame_messages(script)
    registers = find(messages, codec.RegWrite, lambda m: len(m.entries) > 2)
    first_start = find(messages, codec.PassStart)
    second_start = find(messages, codec.PassStart, start=first_start + 1)
    load = [index for index, m in enumerate(messages[:first_start]) if isinstance(m, codec.MemWrite)]
    refresh = [index for index, m in enumerate(messages)
               if isinstance(m, codec.MemWrite) and m.address >= gen_top_case.REFRESH_BASE
               and m.address < gen_top_case.TABLE_BASE]
    control_core = find(messages, codec.RegWrite, lambda m: m.entries == ((f.REG["CONTROL"], 1),))
    control_sdr = find(messages, codec.RegWrite, lambda m: m.entries == ((f.REG["CONTROL"], 2),))
    results = find(messages, codec.RegRead, lambda m: f.REG["EDGES_SCORED"] in m.addresses)
    last = gen_top_case.CHECKPOINT_BASE + 2048 * (expected["tiles"] - 1)
    checkpoint = [find(messages, codec.MemRead, lambda m: m.address == last),
                  find(messages, codec.MemRead, lambda m: m.address == last + 1024)]
    say(f"registers {registers}, load {load[0]}-{load[-1]}, refresh {refresh[0]}-{refresh[-1]}, "
        f"starts {first_start} {second_start}, CONTROL {control_core} {control_sdr}")

    # Lines up to the first pass start, shared with the CI script
    ci = scripts["ci"]
    common = ci[:ci.index("note feature_refresh")]
    half = len(refresh) // 2

    def finish(lines: Lines, pass_ends: int = 1):
        lines.note("waiting_for_pass_end")
        lines.add(f"wait_frames {f.PASS_END:02x} {pass_ends} {PASS_TIMEOUT}")
        lines.note("reading_results")
        for index in [results] + checkpoint:
            lines.send([index])
            lines.expect([index])
        lines.note("done")
        lines.add("end")

    def reload(lines: Lines, start: int):
        lines.note("waiting_for_SDRAM")
        lines.add(f"wait_status 00000060 00000060 {READY_TIMEOUT}")
        lines.note("loading_memory_again")
        lines.send(load)
        lines.expect(load)
        lines.note("pass_start")
        lines.send([start])
        lines.expect([start])

    out = {}

    # rx: the pass must go on untouched
    lines = Lines(common)
    lines.note("refresh_with_an_rx_reset")
    lines.send(refresh)
    lines.add(f"reset_arm {RX} 2000", f"reset_wait {RESPONSE_TIMEOUT}")
    lines.expect(refresh)
    finish(lines)
    out["rx_reset"] = lines.lines

    # tx: flag frames in the transmit FIFO are lost and recovered
    lines = Lines(common)
    lines.note("refresh_with_a_tx_reset")
    lines.send(refresh)
    lines.add(f"reset_arm {TX} 6000", f"reset_wait {RESPONSE_TIMEOUT}")
    lines.expect(refresh)
    lines.note("waiting_for_the_first_pass_end")
    lines.add(f"wait_frames {f.PASS_END:02x} 1 {PASS_TIMEOUT}")
    lines.note("recovering_lost_flags")
    lines.add(f"recover 1 {RESPONSE_TIMEOUT}")
    finish(lines, pass_ends=2)
    out["tx_reset"] = lines.lines

    # core: memory writes behind the CONTROL write are lost and sent again
    lines = Lines(common)
    lines.note("core_reset_in_the_pass")
    lines.send(refresh[:half])
    lines.add(f"reset_arm {CORE} 0")
    lines.send([control_core] + refresh[half:])
    lines.add(f"reset_wait {RESPONSE_TIMEOUT}")
    lines.expect(refresh[:half] + [control_core] + refresh[half:])
    lines.note("idle_after_the_reset")
    lines.add(f"wait_status 00000007 00000000 {READY_TIMEOUT}")
    lines.note("registers_again")
    lines.send([registers])
    lines.expect([registers])
    lines.note("pass_start_without_a_reload")
    lines.send([second_start])
    lines.expect([second_start])
    finish(lines)
    out["core_reset_pass"] = lines.lines

    # board: every domain and the SDRAM start again
    lines = Lines(common)
    lines.note("board_reset_in_the_pass")
    lines.send(refresh)
    lines.add(f"reset_arm {BOARD} 5000", f"reset_wait {RESPONSE_TIMEOUT}")
    lines.expect(refresh)
    lines.add(f"wait_status 00000007 00000000 {READY_TIMEOUT}")
    lines.note("registers_again")
    lines.send([registers])
    lines.expect([registers])
    reload(lines, second_start)
    finish(lines)
    out["board_reset"] = lines.lines

    # sdr, both channels by CONTROL. The probe follows a few writes, so that
    # it meets the memory while the controllers initialize.
    early = refresh[:4] + [control_sdr] + refresh[4:8]
    lines = Lines(common)
    lines.note("SDRAM_reset_in_the_pass")
    lines.send(early)
    lines.note("probing_memory_until_ready")
    lines.add(f"probe_memory {PROBE_A:08x} 2 1 {READY_TIMEOUT}",
              f"probe_memory {PROBE_B:08x} 2 0 {READY_TIMEOUT}")
    lines.send(refresh[8:])
    lines.expect(early + refresh[8:])
    lines.add(f"wait_status 0000f007 00004005 {READY_TIMEOUT}")
    reload(lines, second_start)
    finish(lines)
    out["sdr_reset_probe"] = lines.lines

    # sdr, one channel alone
    for name, kind, probe in (("sdr_reset_a", SDR_A, PROBE_A), ("sdr_reset_b", SDR_B, PROBE_B)):
        lines = Lines(common)
        lines.note(f"SDRAM_channel_{name[-1].upper()}_reset_in_the_pass")
        lines.send(refresh[:4])
        lines.add(f"reset_arm {kind} 1000", f"reset_wait {RESPONSE_TIMEOUT}")
        lines.note("probing_memory_until_ready")
        lines.add(f"probe_memory {probe:08x} 2 1 {READY_TIMEOUT}")
        lines.send(refresh[4:])
        lines.expect(refresh)
        lines.add(f"wait_status 0000f007 00004005 {READY_TIMEOUT}")
        reload(lines, second_start)
        finish(lines)
        out[name] = lines.lines

    # PLL_SDR unlock: STATUS is read and the memory probed while the PLL is
    # out of lock, so both meet the SDRAM clocks stopped or drifting
    for name, drift in (("pll_sdr_stop", 0), ("pll_sdr_drift", 20)):
        lines = Lines(common)
        lines.note("PLL_SDR_unlock_in_the_pass")
        lines.send(refresh[:4])
        lines.add(f"pll_drift {drift}", f"reset_arm {PLL_SDR} 40000", f"reset_wait {RESPONSE_TIMEOUT}")
        lines.note("reading_STATUS_while_unlocked")
        lines.add("wait_status 00000100 00000000 30")
        lines.note("probing_memory_until_ready")
        lines.add(f"probe_memory {PROBE_A:08x} 2 1 {READY_TIMEOUT}",
                  f"probe_memory {PROBE_B:08x} 2 0 {READY_TIMEOUT}")
        lines.send(refresh[4:])
        lines.expect(refresh)
        lines.add(f"wait_status 0000f1e7 000041e5 {READY_TIMEOUT}")
        reload(lines, second_start)
        finish(lines)
        out[name] = lines.lines

    # PLL_ETH unlock: tx and core reset together, SDRAM contents kept
    for name, drift in (("pll_eth_stop", 0), ("pll_eth_drift", 20)):
        lines = Lines(common)
        lines.note("PLL_ETH_unlock_in_the_pass")
        lines.send(refresh)
        lines.add(f"pll_drift {drift}", f"reset_arm {PLL_ETH} 20000", f"reset_wait {RESPONSE_TIMEOUT}")
        lines.expect(refresh)
        lines.note("idle_with_SDRAM_ready")
        lines.add(f"wait_status 000001e7 000001e0 {READY_TIMEOUT}")
        lines.note("registers_again")
        lines.send([registers])
        lines.expect([registers])
        lines.note("pass_start_without_a_reload")
        lines.send([second_start])
        lines.expect([second_start])
        finish(lines)
        out[name] = lines.lines

    # MDIO: the PHY interrupt is masked, so only the poll sees the link go
    lines = Lines(common)
    lines.note("link_down_on_MDIO_only")
    lines.add("delay 20", f"mdio_link_down 100 0 1000")
    lines.note("waiting_for_INTERRUPTED")
    lines.add(f"wait_status 0000001f 0000001b {READY_TIMEOUT}")
    lines.add(f"recover 0 {RESPONSE_TIMEOUT}")
    finish(lines)
    out["link_mdio"] = lines.lines

    # Trims written by the host. At the CI board delays channel A passes
    # trims 12 to 30 and trains to trim 21, and channel B passes trims 25 to
    # 12 and trains to trim 2. Trims 0 and 1 therefore fail on A and pass on
    # B, and trim 18 fails on B. A wait with no time reads the register once.
    trim_a, trim_b = 21, 2
    ready = ci.index("note registers")
    lines = Lines(ci[:ready])
    lines.note("trims_chosen_by_training")
    lines.add(f"wait_register 080 0006001f {0x20000 | trim_a:08x} 0",
              f"wait_register 084 0006001f {0x20000 | trim_b:08x} 0")
    lines.note("trim_A_written_with_the_reset_value")
    lines.add(f"write_register 080 00000000 {RESPONSE_TIMEOUT}",
              f"wait_register 080 0006001f 00040000 {READY_TIMEOUT}")
    lines.note("trim_1_on_both_channels")
    lines.add(f"write_register 080 00000001 {RESPONSE_TIMEOUT}",
              f"write_register 084 00000001 {RESPONSE_TIMEOUT}",
              f"wait_register 080 0006001f 00040001 {READY_TIMEOUT}",
              f"wait_register 084 0006001f 00020001 {READY_TIMEOUT}")
    lines.note("trims_written_back")
    lines.add(f"write_register 080 {trim_a:08x} {RESPONSE_TIMEOUT}",
              f"write_register 084 {trim_b:08x} {RESPONSE_TIMEOUT}",
              f"wait_register 080 0006001f {0x20000 | trim_a:08x} {READY_TIMEOUT}",
              f"wait_register 084 0006001f {0x20000 | trim_b:08x} {READY_TIMEOUT}",
              f"wait_status 00000060 00000060 {READY_TIMEOUT}")
    lines.note("trim_A_at_its_trained_trim")
    lines.add(f"write_register 080 {trim_a:08x} {RESPONSE_TIMEOUT}",
              f"wait_register 080 0006001f {0x20000 | trim_a:08x} {READY_TIMEOUT}")
    lines.note("trim_B_outside_its_window")
    lines.add(f"write_register 084 00000012 {RESPONSE_TIMEOUT}",
              f"wait_register 084 00060000 00040000 {READY_TIMEOUT}")
    lines.note("training_B_again")
    lines.add(f"write_register 084 00010000 {RESPONSE_TIMEOUT}",
              f"wait_register 084 0006001f {0x20000 | trim_b:08x} {READY_TIMEOUT}",
              f"wait_status 00000060 00000060 {READY_TIMEOUT}")
    # An odd number of trim writes on A and of training requests on B
    # before a core reset, which must leave both channels as they are
    lines.note("core_reset_keeps_the_trims")
    lines.add(f"write_register 080 {trim_a:08x} {RESPONSE_TIMEOUT}",
              f"reset_arm {CORE} 0")
    lines.send([control_core])
    lines.add(f"reset_wait {RESPONSE_TIMEOUT}")
    lines.expect([control_core])
    lines.add(f"wait_status 00000007 00000000 {READY_TIMEOUT}",
              f"wait_register 080 0006001f {0x20000 | trim_a:08x} {READY_TIMEOUT}",
              f"wait_register 084 0006001f {0x20000 | trim_b:08x} {READY_TIMEOUT}",
              f"wait_status 00000060 00000060 {READY_TIMEOUT}")
    lines.add(*ci[ready:])
    out["trim"] = lines.lines

    return script.definitions, out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", default="tests/cases/top", help="case directory")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    case = Path(args.case)
    definitions, scripts = build(args.seed, case)
    header = "Generated by tools/gen_top_resets.py; do not edit"
    for name, lines in scripts.items():
        path = case / f"script_{name}.txt"
        with open(path, "w") as text:
            text.write(f"# {header}\n# {SCENARIOS[name]}\n")
            text.write("\n".join(definitions + lines) + "\n")
        say(f"wrote {path}")


if __name__ == "__main__":
    main()
