#!/usr/bin/env python3
import os
import random
import sys
import traceback

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from lane import (MARKER_EIEOS, MARKER_SDS, MARKER_SKP, LaneEncoder, bits_to_words, eieos_head, keystream,
                  receive_lane, to_bits)
from station import (PortConfig, active_ports, encode_port, logical_lane_numbers, receive_station, script_payload,
                     unstripe)

CASES = os.path.join(gen_cases.ROOT, "tests", "cases")

# seed table and polynomial as the specification gives them
SPEC_SEEDS = [0x1DBFBC, 0x0607BB, 0x1EC760, 0x18C0DB, 0x010F12, 0x19CFC9, 0x0277CE, 0x1BB807]
SPEC_TAPS = (21, 16, 8, 5, 2, 0)


def spec_keystream(state, count):
    bits = []
    for _ in range(count):
        out = state >> 22 & 1
        bits.append(out)
        state = (state << 1) & 0x7FFFFF
        if out:
            state ^= sum(1 << tap for tap in SPEC_TAPS)
    return bits


def words_of(events):
    return [event.value for event in events if event.kind == "word"]


def markers_of(events):
    return [event.value for event in events if event.kind == "marker"]


def lane_events(blocks, lane_number=0, rate_f16=False, lead="0" * 40):
    bits = LaneEncoder(lane_number, rate_f16).encode_all(blocks)
    return receive_lane(lead + bits, lane_number, rate_f16)


def payload_bits(words):
    return [word >> i & 1 for word in words for i in range(32)]


ZERO_BLOCK = bytes(16)


# scrambler

def test_state_after_eieos_is_seed():
    for lane_number in range(16):
        encoder = LaneEncoder(lane_number)
        encoder.state = 0x5A5A5A
        encoder.encode(("eieos",))
        assert encoder.state == SPEC_SEEDS[lane_number % 8], lane_number


def test_descrambler_starts_from_seed():
    # a zero scrambled payload descrambles to the key stream itself
    for lane_number in range(16):
        stream = LaneEncoder(lane_number).encode(("eieos",)) + "01" + "0" * 128
        events = receive_lane("1" * 7 + stream, lane_number)
        assert payload_bits(words_of(events)) == spec_keystream(SPEC_SEEDS[lane_number % 8], 128), lane_number


def test_key_stream_recurrence():
    bits, _ = keystream(SPEC_SEEDS[3], 600)
    out = [bits >> i & 1 for i in range(600)]
    for t in range(600 - 23):
        assert out[t + 23] == out[t + 21] ^ out[t + 16] ^ out[t + 8] ^ out[t + 5] ^ out[t + 2] ^ out[t]


def test_state_advance_per_block():
    # ts1 and sds advance 128 bits each, skp leaves the state alone
    encoder = LaneEncoder(2)
    stream = encoder.encode_all([("eieos",), ("ts1",), ("skp", 16), ("sds",)]) + "01" + "0" * 128
    events = receive_lane(stream, 2)
    assert payload_bits(words_of(events)) == spec_keystream(SPEC_SEEDS[2], 3 * 128)[256:]


# block receive and markers

def test_report_once():
    data = ("data", bytes(range(16)))
    cases = [
        ([("eieos",), data, ("skp", 8), ("sds",), data], [MARKER_EIEOS, MARKER_SKP]),
        ([("eieos",), ("eieos",), ("ts1",), ("sds",), data], [MARKER_EIEOS]),
        ([("eieos",), data, ("skp", 12), data, ("skp", 24, 0x78), data], [MARKER_EIEOS, MARKER_SKP, MARKER_SKP]),
        ([("eieos",), data, ("ts1",), data], [MARKER_EIEOS]),
        ([("eieos",), data, ("sds",), ("eieos",), data], [MARKER_EIEOS, MARKER_SDS]),
        ([("eieos",), data, ("error", bytes(16), "11"), ("skp", 8), data], [MARKER_EIEOS]),
    ]
    for blocks, expected in cases:
        assert markers_of(lane_events(blocks)) == expected, blocks


def test_lock_inside_a_run():
    # lock on the third eieos of a run: one marker, taken at the locking block
    bits = LaneEncoder(0).encode_all([("eieos",)] * 3 + [("sds",), ("data", ZERO_BLOCK)])
    events = receive_lane(bits[200:], 0)
    assert [event.kind for event in events][:2] == ["lock", "marker"]
    assert markers_of(events) == [MARKER_EIEOS]
    assert events[0].end == 260 - 200


def test_marker_follows_earlier_words():
    data = ("data", bytes(16))
    events = lane_events([("eieos",), data, data, ("skp", 20), data])
    kinds = [event.kind for event in events if event.kind in ("word", "marker")]
    assert kinds == ["marker"] + ["word"] * 8 + ["marker"] + ["word"] * 4


def test_rate_patterns():
    blocks = [("eieos",), ("data", bytes(range(16)))]
    for rate_f16 in (False, True):
        bits = LaneEncoder(0, rate_f16).encode_all(blocks)
        assert bits.find(eieos_head(rate_f16)) == 0
        assert bits.find(eieos_head(not rate_f16)) < 0
        assert words_of(receive_lane(bits, 0, rate_f16)) == [0x03020100, 0x07060504, 0x0B0A0908, 0x0F0E0D0C]
        assert receive_lane(bits, 0, not rate_f16) == []


def test_framing_errors():
    # the errored block is sent with its error flag, and the lock ends at the next header
    payload = bytes(range(16, 32))
    blocks = [("eieos",), ("data", payload), ("error", payload, "00"), ("skp", 8), ("data", payload)]
    events = lane_events(blocks)
    assert [event.error for event in events if event.kind == "word"] == [False] * 4 + [True] * 4
    assert [event.kind for event in events][-1] == "unlock"
    assert events[-1].end == 40 + 3 * 130

    # the search resumes at that header and locks again on the next eieos
    blocks = [("eieos",), ("error", payload, "11"), ("ts1",), ("eieos",), ("data", payload)]
    events = lane_events(blocks)
    assert [event.kind for event in events].count("lock") == 2
    assert words_of(events)[4:] == words_of(lane_events([("eieos",), ("data", payload)]))


def test_skp_lengths():
    data = ("data", bytes(16))
    for symbols in (8, 12, 16, 20, 24):
        for end in (0xE1, 0x78):
            events = lane_events([("eieos",), data, ("skp", symbols, end), data])
            assert len(words_of(events)) == 8 and markers_of(events) == [MARKER_EIEOS, MARKER_SKP]

    broken = "10" + to_bits(int.from_bytes(bytes([0xAA] * 28), "little"), 224)
    events = receive_lane(LaneEncoder(0).encode_all([("eieos",), data]) + broken, 0)
    assert events[-1].kind == "unlock"


# ports and unstriping

def test_active_ports():
    configs = [PortConfig(0, 4), PortConfig(1, 2), PortConfig(2, 8), PortConfig(3, 4), PortConfig(4, 8),
               PortConfig(6, 2, enabled=False), PortConfig(8, 16, True), PortConfig(9, 2)]
    assert [(c.port, c.width) for c in active_ports(configs)] == [(0, 4), (4, 8), (8, 16)]
    assert PortConfig(8, 16, True).register == 0xF and PortConfig(4, 4, True).register == 0xB
    numbers = logical_lane_numbers(active_ports([PortConfig(2, 4, True), PortConfig(8, 16)]))
    assert numbers[4:8] == [3, 2, 1, 0]
    assert numbers[0:4] == [0, 1, 2, 3] and numbers[9] == 1
    assert numbers[16:32] == [lane % 8 for lane in range(16)]


def test_unstripe_examples():
    # ram word of physical lane L holds byte 8L + b at byte b
    def port_word(config, errors=()):
        return [(int.from_bytes(bytes(8 * lane + b for b in range(8)), "little"), lane in errors)
                for lane in config.lanes]

    examples = [
        (PortConfig(3, 2), 0, "30383139323a333b343c353d363e373f"),
        (PortConfig(3, 2, True), 0, "383039313a323b333c343d353e363f37"),
        (PortConfig(2, 4), 0, "2028303821293139222a323a232b333b"),
        (PortConfig(2, 4), 1, "242c343c252d353d262e363e272f373f"),
        (PortConfig(2, 4, True), 0, "38302820393129213a322a223b332b23"),
        (PortConfig(4, 8), 0, "40485058606870784149515961697179"),
        (PortConfig(4, 8), 3, "464e565e666e767e474f575f676f777f"),
        (PortConfig(4, 8, True), 0, "78706860585048407971696159514941"),
        (PortConfig(8, 16), 0, "80889098a0a8b0b8c0c8d0d8e0e8f0f8"),
        (PortConfig(8, 16), 7, "878f979fa7afb7bfc7cfd7dfe7eff7ff"),
        (PortConfig(8, 16, True), 0, "f8f0e8e0d8d0c8c0b8b0a8a098908880"),
    ]
    for config, index, expected in examples:
        segments = unstripe(config, port_word(config))
        assert [s.index for s in segments] == [config.port % 8 + i for i in range(config.width // 2)]
        assert {s.port for s in segments} == {config.port}
        assert segments[index].payload().hex() == expected, (config, index)
        assert segments[index].byte_enable == 0xFFFF

    assert unstripe(PortConfig(2, 4), port_word(PortConfig(2, 4), {5}))[1].byte_enable == 0xDDDD
    assert unstripe(PortConfig(2, 4, True), port_word(PortConfig(2, 4, True), {5}))[0].byte_enable == 0xBBBB
    assert unstripe(PortConfig(7, 2, True), port_word(PortConfig(7, 2, True), {14}))[0].byte_enable == 0x5555


def test_round_trip():
    rng = random.Random(7)
    layouts = [
        [(0, 16, False), (8, 8, True), (12, 4, False), (14, 2, True), (15, 2, False)],
        [(0, 8, True), (4, 4, False), (6, 2, True), (7, 2, False), (8, 16, True)],
        [(p, 2, p % 3 == 0) for p in range(16)],
    ]
    for rate_f16 in (False, True):
        for layout in layouts:
            configs = [PortConfig(*entry) for entry in layout]
            lane_words = {}
            scripts = {}
            for config in configs:
                script = [("eieos",)] * 2 + [("ts1",), ("sds",)]
                for block in range(12):
                    payload = rng.getrandbits(128 * config.width).to_bytes(16 * config.width, "little")
                    script.append(("data", payload))
                    if block == 5:
                        script.append(("skp", rng.choice([8, 12, 16, 20, 24]), rng.choice([0xE1, 0x78])))
                script.append(("eios",))
                scripts[config.port] = script
                for lane, bits in encode_port(config, script, rate_f16).items():
                    lane_words[lane] = bits_to_words("0" * rng.randrange(32, 400) + bits + "0" * 31)
            results = receive_station(configs, lane_words, rate_f16=rate_f16)
            for config in configs:
                segments = results[config.port].segments
                received = b"".join(segment.payload() for segment in segments)
                assert received == script_payload(scripts[config.port]), config
                assert all(s.port == config.port and s.byte_enable == 0xFFFF for s in segments)


# committed vectors

def read_hex(path):
    with open(path) as handle:
        lines = [line.split("//")[0].strip() for line in handle]
    return [int(line, 16) for line in lines if line]


def test_cases_match_generator():
    assert os.path.isdir(CASES), "missing %s" % CASES
    assert gen_cases.check_cases(CASES) == []


def test_cases_replay():
    # read the files as the testbench does and run the model on them
    for case in gen_cases.CASES:
        folder = os.path.join(CASES, case["name"])
        config = read_hex(os.path.join(folder, "config.hex"))
        configs = [PortConfig.from_register(port, config[port]) for port in range(16) if config[port] & 1]
        lane_words = {}
        lane_times = {}
        for octet in range(4):
            lines = read_hex(os.path.join(folder, "stim_octet%d.hex" % octet))
            assert len(lines) == config[17]
            for cycle, line in enumerate(lines):
                for i in range(8):
                    if line >> (256 + i) & 1:
                        lane = 8 * octet + i
                        lane_words.setdefault(lane, []).append(line >> (32 * i) & 0xFFFFFFFF)
                        lane_times.setdefault(lane, []).append(cycle)
        results = receive_station(configs, lane_words, lane_times, bool(config[16]))

        expected = read_hex(os.path.join(folder, "expected.hex"))
        assert len(expected) == config[18]
        for port in range(16):
            first = config[19 + port]
            count = config[35 + port]
            segments = results[port].segments if port in results else []
            assert [int(s.line(), 16) for s in segments] == expected[first:first + count], (case["name"], port)


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass  %s" % name)
        except Exception:
            failed += 1
            print("FAIL  %s" % name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
