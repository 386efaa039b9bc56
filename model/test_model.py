"""Hutt-BD model self-tests"""

import os
import random
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hutt_model as model


# Plain decoder for cross-checks

def plain_dematch(llrs, length):
    rows = -(-length // 32)
    dummies = 32 * rows - length
    positions = []
    for p in range(96 * rows):
        k = p % (32 * rows)
        y = model.COLUMN_PERMUTATION[k // rows] + 32 * (k % rows)
        if y >= dummies:
            positions.append((p // (32 * rows), y - dummies))
    values = [[0] * length for _ in range(3)]
    for j, (s, i) in enumerate(positions):
        total = 0
        k = j
        while k < len(llrs):
            total = max(-512, min(511, total + llrs[k]))
            k += 3 * length
        values[s][i] = total
    return values


def plain_decode(llrs, payload_length, wrap):
    length = payload_length + 16
    values = plain_dematch(llrs, length)
    steps = length + 2 * wrap
    metrics = [0] * 64
    decisions = []
    for t in range(steps):
        i = (t - wrap) % length
        q = [min(31, max(-31, values[s][i])) for s in range(3)]
        new_metrics = []
        step_decisions = []
        for state in range(64):
            bit = state >> 5
            candidates = []
            for x in range(2):
                previous = 2 * (state % 32) + x
                register = (bit << 6) | previous
                branch = 0
                for s in range(3):
                    coded = bin(register & model.GENERATORS[s]).count("1") % 2
                    branch += 31 + q[s] if coded else 31 - q[s]
                candidates.append((metrics[previous] + branch) % 4096)
            x = 1 if ((candidates[1] - candidates[0]) % 4096) >= 2048 else 0
            new_metrics.append(candidates[x])
            step_decisions.append(x)
        metrics = new_metrics
        decisions.append(step_decisions)

    best = 0
    for state in range(1, 64):
        if ((metrics[state] - metrics[best]) % 4096) >= 2048:
            best = state
    bits = [0] * length
    state = best
    for t in range(steps - 1, wrap - 1, -1):
        if t <= wrap + length - 1:
            bits[t - wrap] = state >> 5
        state = 2 * (state % 32) + decisions[t][state]

    residue = 0
    for bit in bits:
        residue = (residue << 1) | bit
        if residue & 0x10000:
            residue ^= 0x11021
    coded = model.tbcc_encode(bits)
    correlation = magnitude = mismatches = 0
    for s in range(3):
        for i in range(length):
            v = values[s][i]
            correlation += -v if coded[s][i] else v
            magnitude += abs(v)
            mismatches += (v > 0 and coded[s][i] == 1) or (v < 0 and coded[s][i] == 0)
    metric = 0 if magnitude == 0 or correlation <= 0 else min(1023, 1024 * correlation // magnitude)
    return {"residue": residue, "metric": metric, "mismatches": mismatches, "bits": bits,
            "payload": bits[:payload_length]}


# CRC and code

def test_crc_check_value():
    # CRC-16 with generator 0x1021 and zero start gives 0x31C3 over the ASCII digits 1 to 9
    bits = [int(bit) for byte in b"123456789" for bit in format(byte, "08b")]
    parity = model.crc16_parity(bits)
    assert int("".join(map(str, parity)), 2) == 0x31C3


def test_attach_crc_residue():
    rng = random.Random(11)
    for length in (12, 27, 61, 112):
        payload = model.random_payload(length, rng)
        rnti = rng.randrange(1 << 16)
        bits = model.attach_crc(payload, rnti)
        assert len(bits) == length + 16
        assert bits[:length] == payload
        assert model.crc_residue(bits) == rnti
        assert model.crc_residue(model.attach_crc(payload, rnti, port1=True)) == rnti ^ 1


def test_encoder_taps():
    # a single one at c_0 shows g_s(t) at d_s(t)
    impulse = [1] + [0] * 19
    streams = model.tbcc_encode(impulse)
    for s, generator in enumerate(model.GENERATORS):
        expected = [(generator >> (6 - t)) & 1 for t in range(7)] + [0] * 13
        assert streams[s] == expected


def test_rate_match_by_hand():
    # D = 40: R = 2 rows and N_D = 24 dummies; p = 0 gives y = P(0) = 1 (dummy), p = 1 gives
    # y = P(0) + 32 = 33, bit 9 of d0; p = 2 gives y = P(1) = 17 (dummy), p = 3 gives y = 49, bit 25
    d0 = list(range(40))
    d1 = list(range(100, 140))
    d2 = list(range(200, 240))
    sent = model.rate_match(d0, d1, d2, 2)
    streams, indices = model._buffer_map(40)
    assert [(int(streams[j]), int(indices[j])) for j in range(2)] == [(0, 9), (0, 25)]
    assert len(streams) == 120
    assert sorted(zip(streams.tolist(), indices.tolist())) == [(s, i) for s in range(3) for i in range(40)]


def test_combine_repetitions():
    # D = 28 at level 8: 576 = 6 x 84 + 72, so positions j < 72 are sent seven times
    values = model.combine([31] * 576, 12)
    streams, indices = model._buffer_map(28)
    for j in range(84):
        expected = 217 if j < 72 else 186
        assert values[streams[j]][indices[j]] == expected
    values = model.combine([-32] * 72, 61)
    sent = sum(1 for row in values for value in row if value == -32)
    unsent = sum(1 for row in values for value in row if value == 0)
    assert (sent, unsent) == (72, 3 * 77 - 72)


# Decoder

def test_round_trip_workload():
    rng = random.Random(1)
    for length in model.WORKLOAD_LENGTHS:
        for level in (2, 4, 8):
            payload = model.random_payload(length, rng)
            rnti = rng.randrange(1 << 16)
            result = model.decode(model.dci_llrs(payload, rnti, level), 0, level, length)
            assert result["residue"] == rnti, (length, level)
            assert result["payload"] == payload, (length, level)
            assert result["bits"] == model.attach_crc(payload, rnti)



def test_short_payloads():
    # A = 0 to 11, which only the engine's own tests send, decodes like any other length
    rng = random.Random(11)
    for length in range(model.MIN_LENGTH):
        for level in model.LEVELS:
            payload = model.random_payload(length, rng)
            rnti = rng.randrange(1 << 16)
            llrs = model.dci_llrs(payload, rnti, level)
            result = model.decode(llrs, 0, level, length)
            assert result["residue"] == rnti, (length, level)
            assert result["payload"] == payload, (length, level)
            assert result["metric"] == model.METRIC_MAX
        assert result == plain_decode(llrs, length, model.WRAP_STEPS)


def test_port1_mask():
    rng = random.Random(2)
    for length in (27, 43):
        payload = model.random_payload(length, rng)
        rnti = rng.randrange(1 << 16)
        result = model.decode(model.dci_llrs(payload, rnti, 4, port1=True), 0, 4, length)
        assert result["residue"] == rnti ^ 1


def test_all_zero_candidate():
    for length in (15, 61):
        for level in model.LEVELS:
            result = model.decode([0] * (72 * level), 0, level, length)
            assert (result["metric"], result["mismatches"], result["residue"]) == (0, 0, 0)


def test_metric_saturates_clean():
    rng = random.Random(3)
    for length in model.WORKLOAD_LENGTHS:
        payload = model.random_payload(length, rng)
        result = model.decode(model.dci_llrs(payload, 0x1234, 8, magnitude=31), 0, 8, length)
        assert result["metric"] == 1023
        assert result["mismatches"] == 0


def test_flipped_signs_metric():
    # 3 of 72 signs wrong at magnitude 10: C = 660 and S = 720, so 1024 x 660 / 720 = 938
    rng = random.Random(4)
    payload = model.random_payload(15, rng)
    llrs = model.dci_llrs(payload, 0x4321, 1, flips=(5, 30, 61))
    result = model.decode(llrs, 0, 1, 15)
    assert result["payload"] == payload
    assert (result["metric"], result["mismatches"]) == (938, 3)


def test_batch_matches_plain_decoder():
    rng = random.Random(5)
    cases = [(15, 1, 32), (15, 8, 32), (12, 1, 64), (27, 2, 24), (61, 1, 32), (55, 4, 48), (112, 2, 32)]
    for length, level, wrap in cases:
        for trial in range(3):
            if trial == 0:
                llrs = model.random_llrs(72 * level, rng)
            else:
                payload = model.random_payload(length, rng)
                flips = rng.sample(range(72 * level), 6 * trial)
                llrs = model.dci_llrs(payload, rng.randrange(1 << 16), level, magnitude=rng.randint(1, 31),
                                      flips=flips)
            fast = model.decode(llrs, 0, level, length, wrap)
            plain = plain_decode(llrs, length, wrap)
            assert fast == plain, (length, level, wrap, trial)


# Validator and scheduler

def test_search_space_by_hand():
    # RNTI 0x003D at subframe 0: Y(0) = 39827 x 61 mod 65537 = 2,429,447 - 37 x 65537 = 4578.
    # 4578 = 52 x 88 + 2 = 104 x 44 + 2 = 208 x 22 + 2 = 416 x 11 + 2, so with 88 CCEs the UE
    # space starts at CCE 2 (level 1), CCE 4 (level 2), CCE 8 (level 4) and CCE 16 (level 8).
    assert model.search_space(0x003D, 0, 88, 1, 2) == (True, False)
    assert model.search_space(0x003D, 0, 88, 1, 7) == (True, False)
    assert model.search_space(0x003D, 0, 88, 1, 8) == (False, False)
    assert model.search_space(0x003D, 0, 88, 1, 1) == (False, False)
    assert model.search_space(0x003D, 0, 88, 2, 14) == (True, False)
    assert model.search_space(0x003D, 0, 88, 2, 16) == (False, False)
    assert model.search_space(0x003D, 0, 88, 8, 16) == (True, False)
    assert model.search_space(0x003D, 0, 88, 8, 24) == (True, False)
    assert model.search_space(0x003D, 0, 88, 8, 32) == (False, False)

    # common space: level 4 at CCE 0 to 12, level 8 at CCE 0 and 8
    assert model.search_space(0x003D, 0, 88, 4, 0) == (False, True)
    assert model.search_space(0x003D, 0, 88, 4, 12) == (True, True)
    assert model.search_space(0x003D, 0, 88, 4, 16) == (False, False)
    assert model.search_space(0x003D, 0, 88, 8, 8) == (False, True)

    # 20 CCEs at level 2: Q = 10 and 4578 mod 10 = 8, so the six candidates wrap to CCE 16, 18, 0 to 6
    members = [cce for cce in range(0, 20, 2) if model.search_space(0x003D, 0, 20, 2, cce)[0]]
    assert members == [0, 2, 4, 6, 16, 18]

    # 7 CCEs at level 8: Q = 0, so nothing
    assert model.search_space(0x003D, 0, 7, 8, 0) == (False, False)


def test_fetch_walk():
    # L = 1 at D = 128 reads its nine beats once, in order
    assert model.fetch_walk(3, 1, 112) == list(range(27, 36))

    # L = 4 at D = 59: group 0 reads LLRs 0-7 and 177-184, group 1 LLRs 8-15 and 185-192
    assert model.fetch_walk(0, 4, 43)[:6] == [0, 22, 23, 1, 23, 24]
    assert len(model.fetch_walk(16, 4, 43)) == 50

    # every beat of the candidate is read, and no other
    for level in model.LEVELS:
        for length in range(model.MIN_LENGTH, model.MAX_LENGTH + 1):
            cce = 113 - level
            beats = model.fetch_walk(cce, level, length)
            assert sorted(set(beats)) == list(range(9 * cce, 9 * cce + 9 * level))


def test_walk_count():
    settings = model.workload_settings()
    order = model.walk(88, settings)
    assert len(order) == 1320
    assert order[:3] == [(0, 1, 0), (0, 1, 1), (0, 1, 2)]
    assert order[88] == (0, 2, 0)
    assert order[-1] == (7, 8, 80)
    assert len(model.walk(113, settings)) == 1688


def test_active_sizes():
    settings = model.workload_settings()
    settings.sizes[2].enable = False
    settings.sizes[3].length = 11
    settings.sizes[4].length = 113
    settings.sizes[5].length = 112
    assert settings.active_sizes() == [0, 1, 5, 6, 7]
    settings.enable = False
    assert settings.active_sizes() == []
    assert model.walk(88, settings) == []


def test_r1_lower_level_copies():
    # A = 32 gives 3D = 144, which divides 288, so level 4 at CCE 12 sees the send from position 0 again
    rng = random.Random(6)
    settings = model.Settings(True, [model.SizeEntry(s == 0, 32, False, [900] * 4) for s in range(8)])
    payload = model.random_payload(32, rng)
    llrs = model.compose_subframe(88, [(8, model.dci_llrs(payload, 0xFFFF, 8))])
    reports, summary = model.expected_subframe(model.llrs_to_beats(llrs), 0, settings, 7)
    found = sorted((field["level"], field["cce"]) for field in map(model.decode_word, reports))
    assert found == [(4, 8), (4, 12), (8, 8)], found
    for word in reports:
        fields = model.decode_word(word)
        assert (fields["rnti"], fields["common"], fields["size"], fields["sequence"]) == (0xFFFF, 1, 0, 7)
        result = model.decode(llrs, fields["cce"], fields["level"], 32)
        assert result["payload"] == payload
    assert summary == model.summary_word(3, 165, 88, 0, 7)


def test_threshold_is_strict():
    rng = random.Random(7)
    payload = model.random_payload(27, rng)
    llrs = model.compose_subframe(16, [(0, model.dci_llrs(payload, 0x1111, 8, flips=(3, 9)))])
    metric = model.decode(llrs, 0, 8, 27)["metric"]
    table = [[1023] * 4 for _ in range(8)]
    table[1][3] = metric
    assert model.expected_subframe(model.llrs_to_beats(llrs), 0, model.workload_settings(table), 0)[0] == []
    table[1][3] = metric - 1
    reports, _ = model.expected_subframe(model.llrs_to_beats(llrs), 0, model.workload_settings(table), 0)
    assert [model.decode_word(word)["metric"] for word in reports] == [metric]


def test_workload_thresholds():
    # every level that is on accepts a DCI with 3 of 72 signs wrong, and random input gives no report
    rng = random.Random(10)
    settings = model.workload_settings()
    for s, length in enumerate(model.WORKLOAD_LENGTHS):
        for level in model.LEVELS:
            threshold = settings.sizes[s].thresholds[model.LEVEL_CODES[level]]
            if threshold == model.THRESHOLD_OFF:
                continue
            payload = model.random_payload(length, rng)
            flips = rng.sample(range(72 * level), 3 * level)
            result = model.decode(model.dci_llrs(payload, 0x2222, level, flips=flips), 0, level, length)
            assert result["payload"] == payload and result["metric"] > threshold, (s, level)
    beats = model.llrs_to_beats(model.random_llrs(88 * 72, rng))
    assert model.expected_subframe(beats, 5, settings, 0)[0] == []


def test_empty_subframes():
    settings = model.workload_settings()
    assert model.expected_subframe(model.llrs_to_beats([0] * 64), 4, settings, 9) == \
        ([], model.summary_word(0, 0, 0, 4, 9))
    settings.enable = False
    beats = model.llrs_to_beats([5] * (72 * 10))
    assert model.expected_subframe(beats, 4, settings, 9) == ([], model.summary_word(0, 0, 10, 4, 9))


def test_late_change_port1():
    # a format-0 payload (c_0 = 0) sent with the port-1 mask at a UE position of its RNTI
    rng = random.Random(8)
    settings = model.workload_settings(900)
    rnti = 0x003D
    payload = [0] + model.random_payload(26, rng)
    llrs = model.compose_subframe(88, [(16, model.dci_llrs(payload, rnti, 8, port1=True))])
    beats = model.llrs_to_beats(llrs)
    words = model.expected_subframe(beats, 0, settings, 1, late_change=True)[0]
    fields = [model.decode_word(word) for word in words]
    mine = [f for f in fields if (f["level"], f["cce"], f["size"]) == (8, 16, 1)]
    assert len(mine) == 1
    assert (mine[0]["rnti"], mine[0]["port1"], mine[0]["both"]) in ((rnti, 1, 0), (rnti ^ 1, 0, 1))
    before = [model.decode_word(word) for word in model.expected_subframe(beats, 0, settings, 1)[0]]
    assert all(f["port1"] == 0 and f["both"] == 0 for f in before)


# Words and registers

def test_word_layouts():
    assert model.descriptor_word(112, 8, 7, 112, True) == 112 | 3 << 7 | 7 << 9 | 112 << 12 | 1 << 19
    assert model.result_word(5, 2, 3, 0xABCD, 1023, 384, 1) == \
        5 | 1 << 7 | 3 << 9 | 0xABCD << 12 | 1023 << 28 | 384 << 38 | 1 << 47
    word = model.report_word(0xFFFF, 12, 4, 6, 1000, 9, True, 17, 300)
    assert word == 0xFFFF | 12 << 16 | 2 << 23 | 6 << 25 | 1000 << 28 | 9 << 38 | 1 << 42 | 17 << 45 | 44 << 54
    assert model.summary_word(3, 1688, 113, 9, 255) == 3 | 1688 << 16 | 113 << 27 | 9 << 38 | 255 << 54 | 1 << 63
    assert model.summary_word(0, 0, 0, 0, 0, aborted=True) == 3 << 62


def test_registers_and_core_word():
    settings = model.workload_settings([[s, 100 + s, 200 + s, 1023] for s in range(8)])
    registers = settings.registers()
    assert len(registers) == 25
    assert registers[0x000] == 1
    assert registers[0x050] == 1 | 27 << 8 | 1 << 16
    assert registers[0x054] == 1 | 101 << 16
    assert registers[0x058] == 201 | 1023 << 16
    word = settings.core_word()
    assert word < 1 << 393
    for s in range(8):
        base = 1 + 49 * s
        field = (word >> base) & ((1 << 49) - 1)
        assert field & 1 == 1
        assert (field >> 1) & 0x7F == model.WORKLOAD_LENGTHS[s]
        assert (field >> 8) & 1 == (s == 1)
        assert [(field >> (9 + 10 * n)) & 0x3FF for n in range(4)] == [s, 100 + s, 200 + s, 1023]


def test_beats_and_cce_count():
    llrs = list(range(-32, 32)) + [7, -7]
    beats = model.llrs_to_beats(llrs)
    assert len(beats) == 9
    assert beats[0] & 0x3F == 0x20
    assert beats[-1] == 7 | (0x39 << 6)
    assert model.beats_to_llrs(beats)[:66] == llrs
    assert [model.cce_count(n) for n in (0, 8, 9, 1016, 1017, 1024, 5000)] == [0, 0, 1, 112, 113, 113, 113]


def test_subframe_speed():
    rng = random.Random(9)
    beats = model.llrs_to_beats(model.random_llrs(88 * 72, rng))
    start = time.time()
    _, summary = model.expected_subframe(beats, 2, model.workload_settings(), 0)
    elapsed = time.time() - start
    print(f"    88 CCEs, 8 sizes: {elapsed:.2f} s")
    assert model.decode_word(summary)["decodes"] == 1320
    assert elapsed < 10


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
