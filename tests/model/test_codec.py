"""Frame codec"""

import struct
import zlib

import pytest

from sddmm import codec as c
from sddmm import formats as f

CARD = bytes.fromhex("025DD3000001")
HOST = bytes.fromhex("02000000AA01")


def crc32_bitwise(data):
    crc = 0xFFFF_FFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB8_8320 if crc & 1 else 0)
    return crc ^ 0xFFFF_FFFF


def header(version, opcode, sequence, length, status=0):
    return struct.pack(">BBHHH", version, opcode, sequence, length, status)


def frame_by_hand(payload, destination=CARD, source=HOST):
    body = destination + source + b"\x88\xb5" + payload
    body = body.ljust(60, b"\0")
    return body + struct.pack("<I", crc32_bitwise(body))


# Frame check sequence


def test_fcs_known_value():
    assert c.fcs(b"123456789") == bytes.fromhex("2639F4CB")
    assert crc32_bitwise(b"123456789") == 0xCBF4_3926


def test_frame_residue():
    frame = c.wrap(bytes(range(100)))
    assert zlib.crc32(frame) == 0x2144_DF1C


# Ethernet framing


@pytest.mark.parametrize("size", [0, 8, 45, 46, 47, 1500])
def test_wrap_pads_to_minimum(size):
    payload = bytes((index * 7) & 0xFF for index in range(size))
    frame = c.wrap(payload)
    assert frame == frame_by_hand(payload)
    assert len(frame) == max(64, 18 + size)


def test_unwrap_accepts_own_and_broadcast():
    payload = header(1, 0x10, 5, 0)
    for destination in (CARD, b"\xff" * 6):
        frame = c.unwrap(frame_by_hand(payload, destination))
        assert frame.destination == destination and frame.source == HOST
        assert frame.payload[:8] == payload and len(frame.payload) == 46


def test_unwrap_drops_bad_frames():
    good = frame_by_hand(header(1, 0x10, 5, 0))
    corrupt = bytearray(good)
    corrupt[20] ^= 0x01
    foreign = frame_by_hand(header(1, 0x10, 5, 0), destination=bytes.fromhex("025DD3000002"))
    wrong_type = bytearray(good[:-4])
    wrong_type[12:14] = b"\x08\x00"
    wrong_type = bytes(wrong_type) + struct.pack("<I", crc32_bitwise(wrong_type))
    runt = good[:59]
    runt = runt + struct.pack("<I", crc32_bitwise(runt))
    giant = frame_by_hand(bytes(1501))
    cases = {"bad FCS": bytes(corrupt), "other destination": foreign, "EtherType": wrong_type,
             "runt": runt, "over 1,518 bytes": giant}
    for name, frame in cases.items():
        with pytest.raises(c.FrameError) as caught:
            c.unwrap(frame)
        assert caught.value.status is None, name
        print(f"dropped: {name}")
    assert len(c.unwrap(frame_by_hand(bytes(1500))).payload) == 1500


# Requests

DATA = bytes((index * 13 + 1) & 0xFF for index in range(64))

REQUESTS = [
    (c.RegWrite(0x1234, ((0x20, 0x0012_3456), (0x24, 0xFFFF_FFFF))),
     header(1, 0x01, 0x1234, 16) + bytes.fromhex("0020000000123456" "00240000FFFFFFFF")),
    (c.RegRead(7, (0x000, 0x008)), header(1, 0x02, 7, 8) + bytes.fromhex("00000000" "00080000")),
    (c.MemWrite(1, 0x40, DATA), header(1, 0x03, 1, 68) + bytes.fromhex("00000040") + DATA),
    (c.MemRead(2, 0x7FF_FC00, 1024), header(1, 0x04, 2, 8) + bytes.fromhex("07FFFC00" "04000000")),
    (c.PassStart(3), header(1, 0x10, 3, 0)),
    (c.PassStop(0xFFFF), header(1, 0x11, 0xFFFF, 0)),
    (c.PassResume(5, 4095), header(1, 0x12, 5, 4) + bytes.fromhex("00000FFF")),
    (c.Flash(6), header(1, 0x30, 6, 0)),
]


@pytest.mark.parametrize("message,payload", REQUESTS, ids=lambda item: type(item).__name__)
def test_request_bytes(message, payload):
    assert c.encode_payload(message) == payload
    assert c.encode_frame(message) == frame_by_hand(payload)
    assert c.decode_request(payload) == message
    assert c.decode_request_frame(frame_by_hand(payload)) == message


def test_largest_requests():
    entries = tuple((4 * index, index) for index in range(64))
    payload = c.encode_payload(c.RegWrite(1, entries))
    assert payload == header(1, 1, 1, 512) + b"".join(struct.pack(">HHI", address, 0, value)
                                                      for address, value in entries)
    data = bytes(range(256)) * 4
    payload = c.encode_payload(c.MemWrite(2, 0x7FF_FC00, data))
    assert payload == header(1, 3, 2, 1028) + bytes.fromhex("07FFFC00") + data
    assert len(c.encode_frame(c.MemWrite(2, 0x7FF_FC00, data))) == 14 + 1036 + 4


# Malformed requests

MALFORMED = [
    ("version 0", header(0, 0x10, 1, 0), f.BAD_VERSION),
    ("version 2", header(2, 0x10, 1, 0), f.BAD_VERSION),
    ("version 2, unknown opcode", header(2, 0x7F, 1, 0), f.BAD_VERSION),
    ("opcode 0x05", header(1, 0x05, 1, 0), f.BAD_OPCODE),
    ("response opcode", header(1, 0x90, 1, 0), f.BAD_OPCODE),
    ("flag opcode", header(1, 0x40, 1, 0), f.BAD_OPCODE),
    ("no register entries", header(1, 0x01, 1, 0), f.BAD_LENGTH),
    ("part register entry", header(1, 0x01, 1, 12) + bytes(12), f.BAD_LENGTH),
    ("65 register writes", header(1, 0x01, 1, 520) + bytes(520), f.BAD_LENGTH),
    ("no register reads", header(1, 0x02, 1, 0), f.BAD_LENGTH),
    ("65 register reads", header(1, 0x02, 1, 260) + bytes(260), f.BAD_LENGTH),
    ("short memory write", header(1, 0x03, 1, 36) + bytes(36), f.BAD_LENGTH),
    ("address only", header(1, 0x03, 1, 4) + bytes(4), f.BAD_LENGTH),
    ("long memory write", header(1, 0x03, 1, 4 + 1088) + bytes(4 + 1088), f.BAD_LENGTH),
    ("short memory read", header(1, 0x04, 1, 4) + bytes(4), f.BAD_LENGTH),
    ("start with body", header(1, 0x10, 1, 4) + bytes(4), f.BAD_LENGTH),
    ("stop with body", header(1, 0x11, 1, 2) + bytes(2), f.BAD_LENGTH),
    ("resume without tile", header(1, 0x12, 1, 0), f.BAD_LENGTH),
    ("resume with short tile", header(1, 0x12, 1, 2) + bytes(2), f.BAD_LENGTH),
]


@pytest.mark.parametrize("name,payload,status", MALFORMED, ids=[case[0] for case in MALFORMED])
def test_malformed_request_status(name, payload, status):
    with pytest.raises(c.FrameError) as caught:
        c.decode_request(payload.ljust(46, b"\0"))
    assert caught.value.status == status


def test_padding_beyond_length_is_ignored():
    payload = header(1, 0x12, 9, 4) + bytes.fromhex("00000003") + b"\xee" * 40
    assert c.decode_request(payload) == c.PassResume(9, 3)


# Responses

RESPONSES = [
    (c.RegWriteResponse(9, f.OK, 2), header(1, 0x81, 9, 2) + b"\x00\x02"),
    (c.RegWriteResponse(9, f.READ_ONLY, 1), header(1, 0x81, 9, 2, 10) + b"\x00\x01"),
    (c.RegReadResponse(10, f.OK, (0x5DD3_0001, 1)), header(1, 0x82, 10, 8) + bytes.fromhex("5DD30001" "00000001")),
    (c.EmptyResponse(f.REG_READ, 10, f.BAD_ADDRESS), header(1, 0x82, 10, 0, 5)),
    (c.MemWriteResponse(11, f.OK, 0x7FF_FFC0), header(1, 0x83, 11, 4) + bytes.fromhex("07FFFFC0")),
    (c.MemReadResponse(12, f.OK, 0x40, DATA), header(1, 0x84, 12, 68) + bytes.fromhex("00000040") + DATA),
    (c.PassResponse(f.PASS_START, 13, f.OK, 1, 1, f.RUNNING), header(1, 0x90, 13, 6) + bytes.fromhex("000100010100")),
    (c.PassResponse(f.PASS_STOP, 14, f.OK, 0x1234, 0xABCD, f.STOPPED),
     header(1, 0x91, 14, 6) + bytes.fromhex("1234ABCD0200")),
    (c.PassResponse(f.PASS_RESUME, 15, f.BAD_TILE, 2, 5, f.DONE), header(1, 0x92, 15, 6, 9) + bytes.fromhex("000200050400")),
    (c.EmptyResponse(f.MEM_WRITE, 16, f.REGION_BUSY), header(1, 0x83, 16, 0, 6)),
    (c.EmptyResponse(f.MEM_READ, 17, f.MEMORY_NOT_READY), header(1, 0x84, 17, 0, 7)),
    (c.EmptyResponse(f.FLASH, 18, f.BAD_OPCODE), header(1, 0xB0, 18, 0, 2)),
]


@pytest.mark.parametrize("message,payload", RESPONSES, ids=lambda item: type(item).__name__)
def test_response_bytes(message, payload):
    assert c.encode_payload(message) == payload
    frame = c.encode_card_frame(message)
    assert frame == frame_by_hand(payload, destination=HOST, source=CARD)
    assert c.decode_card_payload(payload) == message
    assert c.decode_card_frame(frame, host=HOST) == message


def test_refused_read_has_empty_body():
    assert c.encode_payload(c.RegReadResponse(10, f.BAD_ADDRESS)) == header(1, 0x82, 10, 0, 5)
    assert c.encode_payload(c.MemReadResponse(11, f.BAD_ALIGN)) == header(1, 0x84, 11, 0, 4)


# Flag and pass-end frames


def flags_by_hand(sequence, pass_number, run_number, records, marker=None):
    body = struct.pack(">HHHBB", pass_number, run_number, len(records), 1 if marker else 0, 0)
    body += b"".join(struct.pack(">Q", record) for record in records)
    if marker:
        body += struct.pack(">II", *marker)
    return header(1, 0x40, sequence, len(body)) + body


FLAG_CASES = [
    (0, 1, 1, (), (0, 0)),
    (1, 2, 3, (0x007F_F017_0200_0FFF,), None),
    (0xFFFF, 0xFFFF, 0xFFFF, tuple(range(1 << 40, (1 << 40) + 128)), None),
    (7, 1, 2, tuple(range(128)), (4095, 1_048_576)),
    (8, 1, 2, (1, 2, 3), (1024, 3)),
]


@pytest.mark.parametrize("sequence,pass_number,run_number,records,marker", FLAG_CASES)
def test_flags_bytes(sequence, pass_number, run_number, records, marker):
    message = c.Flags(sequence, pass_number, run_number, records, marker)
    payload = flags_by_hand(sequence, pass_number, run_number, records, marker)
    assert c.encode_payload(message) == payload
    assert c.encode_card_frame(message) == frame_by_hand(payload, destination=HOST, source=CARD)
    assert c.decode_card_payload(payload) == message


def test_full_flags_frame_size():
    payload = c.encode_payload(c.Flags(0, 1, 1, tuple(range(128)), None))
    assert len(payload) == 1040
    assert len(c.encode_payload(c.Flags(0, 1, 1, tuple(range(128)), (3, 128)))) == 1048


def test_pass_end_bytes():
    histogram = tuple((index * 0x0102_0304 + 5) & 0xFFFF_FFFF for index in range(256))
    message = c.PassEnd(3, 2, 9, 1024, 16_777_216, 12_345, 0xFEDC_BA98_7654_3210, histogram)
    body = struct.pack(">HHIIIQ", 2, 9, 1024, 16_777_216, 12_345, 0xFEDC_BA98_7654_3210)
    body += struct.pack(">256I", *histogram)
    payload = header(1, 0x41, 3, 1048) + body
    assert c.encode_payload(message) == payload
    assert c.decode_card_payload(payload) == message


BAD_CARD_PAYLOADS = [
    ("129 records", flags_by_hand(0, 1, 1, tuple(range(129)))),
    ("marker flag 2", header(1, 0x40, 0, 8) + struct.pack(">HHHBB", 1, 1, 0, 2, 0)),
    ("count over body", header(1, 0x40, 0, 16) + struct.pack(">HHHBB", 1, 1, 2, 0, 0) + bytes(8)),
    ("marker missing", header(1, 0x40, 0, 8) + struct.pack(">HHHBB", 1, 1, 0, 1, 0)),
    ("short pass end", header(1, 0x41, 0, 1044) + bytes(1044)),
    ("version 2", header(2, 0x40, 0, 8) + struct.pack(">HHHBB", 1, 1, 0, 0, 0)),
    ("short pass response", header(1, 0x90, 0, 4) + bytes(4)),
]


@pytest.mark.parametrize("name,payload", BAD_CARD_PAYLOADS, ids=[case[0] for case in BAD_CARD_PAYLOADS])
def test_card_payload_rejected(name, payload):
    with pytest.raises(c.FrameError):
        c.decode_card_payload(payload)
