#!/usr/bin/env python3
"""Self-test of the pcon reference model"""

import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pcon_model as pm
import gen_cases
import gen_probe_cases


# Polynomial long division over GF(2^8), coefficients highest order first
def gf_remainder(dividend, divisor):
    remainder = list(dividend)
    for index in range(len(remainder) - len(divisor) + 1):
        coefficient = remainder[index]
        if coefficient == 0:
            continue
        for offset, value in enumerate(divisor):
            remainder[index + offset] ^= pm.gf_multiply(coefficient, value)
    return remainder[-(len(divisor) - 1):]


def gf_power(exponent):
    value = 1
    for _ in range(exponent):
        value = pm.gf_multiply(value, 2)
    return value


def gf_evaluate(coefficients, point):
    value = 0
    for coefficient in coefficients:
        value = pm.gf_multiply(value, point) ^ coefficient
    return value


def test_rs_encoder():
    print("RS encoder against polynomial division", flush=True)
    generator = [1] + list(pm.RS_GENERATOR)
    product = [1]
    for root in range(4):
        factor = [1, gf_power(root)]
        result = [0] * (len(product) + 1)
        for i, a in enumerate(product):
            for j, b in enumerate(factor):
                result[i + j] ^= pm.gf_multiply(a, b)
        product = result
    assert product == generator, "generator is not (x + 1)(x + 2)(x + 4)(x + 8)"
    rng = random.Random(1)
    messages = [[0] * 251, [0xFF] * 251, [1] + [0] * 250, [0] * 250 + [1]]
    messages += [[rng.randrange(256) for _ in range(251)] for _ in range(40)]
    for message in messages:
        parity = list(pm.rs_parity(message))
        assert parity == gf_remainder(message + [0] * 4, generator), "RS parity differs from the division"
        codeword = message + parity
        for root in range(4):
            assert gf_evaluate(codeword, gf_power(root)) == 0, "codeword has no root at alpha^%d" % root
    assert pm.block_parity_characters([0] * 502) == [0] * 8, "gap block needs zero parity"

    # byte i of a block goes to codeword i mod 4, position i div 4
    payload = [rng.randrange(65536) for _ in range(502)]
    parity = pm.block_parity_characters(payload)
    data = []
    for character in payload + parity:
        data += [character & 0xFF, character >> 8]
    for codeword in range(4):
        assert gf_evaluate(data[codeword::4], 1) == 0 and gf_evaluate(data[codeword::4], 8) == 0


def bch_by_division(data):
    # message bits in transmission order, bit 0 of each byte first, as polynomial of descending degree
    bits = []
    for byte in data:
        bits += [(byte >> bit) & 1 for bit in range(8)]
    remainder = bits + [0] * 8
    generator = [1, 1, 1, 0, 0, 0, 0, 0, 1]
    for index in range(len(bits)):
        if remainder[index]:
            for offset, value in enumerate(generator):
                remainder[index + offset] ^= value
    tail = remainder[-8:]
    return sum(tail[k] << k for k in range(8))


def test_bch():
    print("BCH parity against the bit-serial definition", flush=True)
    rng = random.Random(2)
    cases = [[0, 0, 0], [1, 0, 0], [0x84, 0x01, 0x0A], [0] * 7, [0xFF] * 7]
    cases += [[rng.randrange(256) for _ in range(rng.choice((3, 7)))] for _ in range(500)]
    for data in cases:
        serial = pm.bch_parity_serial(data)
        assert pm.bch_parity(data) == serial, "table BCH differs from the serial form"
        assert bch_by_division(data) == serial, "serial BCH is not the division by 1 + x^6 + x^7 + x^8"
    packet = pm.acr_packet(6144, 140625)
    assert packet[3] == pm.bch_parity(packet[0:3])
    for k in range(4):
        assert packet[4 + 8 * k + 7] == pm.bch_parity(packet[4 + 8 * k:4 + 8 * k + 7])


def test_cts():
    print("CTS formula on a worked example", flush=True)
    # 48 kHz from 810 MHz: Maud / Naud = 512 * 48000 / 810e6 = 512 / 16875
    # ideal CTS = N f_core / (1024 fs) = 6144 * 1.125e9 / (1024 * 48000) = 140625
    # W = 2^20 core cycles holds 2^20 * 810 / 1125 = 754974.72 link cycles
    core_fs = Fraction(10 ** 15, 1125 * 10 ** 6)
    link_fs = Fraction(10 ** 15, 810 * 10 ** 6)
    cts, link_cycles = pm.cts_exact(6144, 16875, 512, 20, core_fs, link_fs)
    assert link_cycles == Fraction(75497472, 100)
    assert cts == 140625
    assert pm.cts_value(6144, 16875, 512, 20, 754975) == 140624
    assert pm.cts_value(6144, 16875, 512, 20, 754974) == 140625
    assert pm.cts_value(1 << 19, 16875, 512, 20, 754975) == (1 << 20) - 1
    # W = 2^13, N = 96 at the bench clocks: 96 * 16875 * 8192 / (1024 * L), L = 8192 * 889 / 1234.568
    cts, link_cycles = pm.cts_exact(96, 16875, 512, 13, 889000, 1234568)
    assert cts == 2196 and int(link_cycles) == 5898


def test_accumulator():
    print("accumulator wrap count", flush=True)
    # 1080p: 148.5 MHz = 810 MHz * 6006 / 32760, one line of 2200 pixels is 550 wraps
    increment, modulus, shift = pm.accumulator_terms(6006, 32760)
    assert (increment, modulus, shift) == (108108, 3276000, 0)
    line_cycles = Fraction(550 * modulus, increment)
    assert line_cycles == Fraction(50000, 3)
    assert pm.accumulator_wraps(increment, modulus, 16666) == 549
    assert pm.accumulator_wraps(increment, modulus, 16667) == 550
    assert pm.accumulator_wraps(increment, modulus, 10 * 16667) == 5500

    # 4K60 from the largest Nvid: N = 52428800 needs a shift of 2
    increment, modulus, shift = pm.accumulator_terms(384478, 524288)
    assert shift == 2 and modulus == 13107200 and increment == 1730151 and modulus < 1 << 24
    wraps = pm.accumulator_wraps(increment, modulus, 100000)
    exact = Fraction(100000 * 18 * 384478, 100 * 524288)
    assert abs(wraps - exact) < Fraction(exact, 1000)

    # 4K120: M stays below N
    increment, modulus, shift = pm.accumulator_terms(4444 * 8, 3375 * 8)
    assert increment < modulus and shift == 0
    assert pm.accumulator_wraps(increment, modulus, 4220) == 1000


def test_pcs_pattern():
    print("PCS pattern counts", flush=True)
    table = {3: (9, 12), 6: (18, 24), 8: (24, 32), 10: (30, 40), 12: (36, 48)}
    for rate, counts in table.items():
        for lanes, count in zip((3, 4), counts):
            for start in range(81):
                ready = pm.pcs_ready_cycles(rate * lanes, start, 81)
                assert sum(ready) == count, "rate %d x %d from %d" % (rate, lanes, start)
    assert sum(pm.pcs_ready_cycles(9, 5, 9)) == 1
    assert sum(pm.pcs_ready_cycles(48, 0, 27)) == 16
    assert sum(pm.pcs_ready_cycles(12, 7, 27)) == 4


def test_super_block():
    print("super block layout", flush=True)
    kinds = [pm.super_block_group_kind(s) for s in range(pm.SUPER_BLOCK_GROUPS)]
    payload_characters = 4 * kinds.count("payload") + 2 * (kinds.count("gap_parity") + kinds.count("parity_gap"))
    parity_characters = 4 * kinds.count("parity") + 2 * (kinds.count("gap_parity") + kinds.count("parity_gap"))
    assert kinds.count("start") == 1
    assert payload_characters == 4 * 502 and parity_characters == 4 * 8

    # character c of the super block from the block table: parity where c - 4 is 502 to 509 in its block
    for s, kind in enumerate(kinds[1:], start=1):
        roles = []
        for c in range(4 * s, 4 * s + 4):
            roles.append("parity" if (c - 4) % 510 >= 502 else "payload")
        expected = {("payload",) * 4: "payload", ("parity",) * 4: "parity",
                    ("payload", "payload", "parity", "parity"): "gap_parity",
                    ("parity", "parity", "payload", "payload"): "parity_gap"}[tuple(roles)]
        assert kind == expected, "group %d" % s


def test_round_trip():
    print("stream round trip through the model", flush=True)
    for depth, mode in ((8, gen_cases.small_mode()), (10, gen_cases.Mode(440, 384, 5, 3, 384478, 524288, 10))):
        generator = gen_cases.Generator("check", 5)
        generator.mode = mode
        gen_cases.stream_start(generator, 24)
        generator.frame()
        generator.frame()
        generator.drain(generator.lag_ns(24) + 4000)
        model = pm.Model(generator.settings)
        model.run(generator.records)
        segments = model.video_segments()
        assert segments[0].minimum == len(segments[0].items)
        groups = iter(segments[0].items)
        for line in range(mode.vtotal):
            assert next(groups) == pm.line_group(line == 0, line < mode.vheight, line, mode.hwidth)
            if line >= mode.vheight:
                continue
            for x in range(0, mode.hwidth, 2):
                pixels = [pm.pixel_value(*generator.pixel(1, line, x + k), depth) for k in (0, 1)]
                assert next(groups) == pm.video_group(*pixels), "depth %d line %d pixel %d" % (depth, line, x)
        assert len(model.audio_segments()[0].items) > 0


def test_stall():
    print("stalls inside an active line", flush=True)

    # stall for the given cycles before word 10 of line 1, then a read of STATUS
    def run(cycles):
        generator = gen_cases.Generator("check", 6)
        generator.mode = gen_cases.small_mode()
        gen_cases.stream_start(generator, 24)

        def stall():
            generator.idle(cycles)
            generator.line_end += cycles
            return "continue"
        generator.frame(interrupt=(1, 30, stall))
        generator.queue_read(pm.REG_STATUS)
        generator.frame()
        generator.drain(generator.lag_ns(24) + 4000)
        model = pm.Model(generator.settings)
        model.run(generator.records)
        return generator, model

    try:
        run(200)
    except pm.ModelError:
        pass
    else:
        raise AssertionError("a stall of uncertain outcome was accepted")
    generator, model = run(3000)
    cut = model.video_segments()[0]
    words = generator.mode.hwidth // 4 + 10
    assert cut.minimum == len(cut.items) == 2 + 2 * words
    assert cut.items[-1] & 0xF == 1
    value, mask, _ = model.response_segments()[0].items[0]
    assert mask & value & pm.STATUS_BUFFER_UNDERFLOW


def test_store_overflow():
    print("sample store filled during a ready hold", flush=True)

    # eight-channel sets in one blanking line while tx_ready is held low, then a read of STATUS
    def run(sets):
        generator = gen_cases.Generator("check", 7)
        generator.mode = gen_cases.small_mode()
        gen_cases.stream_start(generator, 24, channels=8)
        generator.audio_on = False
        generator.idle_lines(1, cycles=1000)
        generator.event("ready_hold", 1200)
        for _ in range(sets):
            generator.packet(pm.PACKET_AUDIO, 7, generator.sample_set())
        generator.idle_lines(1, cycles=9000)
        generator.queue_read(pm.REG_STATUS)
        generator.idle_lines(2)
        generator.drain(2000)
        model = pm.Model(generator.settings)
        model.run(generator.records)
        return model

    model = run(64)
    assert [(segment.minimum, len(segment.items)) for segment in model.audio_segments()] == [(64, 64)]
    value, mask, _ = model.response_segments()[0].items[0]
    assert not mask & value & pm.STATUS_AUDIO_OVERFLOW
    model = run(67)
    assert [(segment.minimum, len(segment.items)) for segment in model.audio_segments()] == [(64, 64), (0, 1)]
    value, mask, _ = model.response_segments()[0].items[0]
    assert mask & value & pm.STATUS_AUDIO_OVERFLOW
    try:
        run(65)
    except pm.ModelError:
        pass
    else:
        raise AssertionError("a STATUS read after an overflow of uncertain outcome was accepted")


def test_ready_hold():
    print("tx_ready holds against their bound", flush=True)
    assert pm.ready_hold_bound(4000, 3840, 4444 * 8, 3375 * 8, 1024)[0] == 3949
    assert pm.ready_hold_bound(1720, 1652, 4444 * 8, 3375 * 8, 16)[0] == 3444
    assert pm.ready_hold_bound(2200, 1920, 6006, 32760, 1024)[0] == 13790
    assert pm.ready_hold_bound(2200, 1920, 6006, 32760, 1600)[0] == 10000
    assert pm.ready_hold_bound(2200, 1920, 6006, 32760, 1024, acr_term=True)[0] == 27454

    # a hold within the bound, one between the bound and a certain cut, and one that cuts the video
    def run(hold):
        generator = gen_probe_cases.ready_hold_cut_frames("check", 47, hold)
        model = pm.Model(generator.settings)
        model.run(generator.records)
        value, mask, _ = model.response_segments()[0].items[0]
        return model.video_segments(), value & mask

    segments, status = run(3442)
    assert all(segment.minimum == len(segment.items) for segment in segments[:-1])
    assert not status & pm.STATUS_LINE_OVERFLOW
    try:
        run(4500)
    except pm.ModelError:
        pass
    else:
        raise AssertionError("a hold of uncertain outcome was accepted")
    segments, status = run(5700)
    assert segments[1].minimum < len(segments[1].items) < segments[0].minimum
    assert segments[2].minimum == len(segments[2].items) == segments[0].minimum
    assert status & pm.STATUS_LINE_OVERFLOW


def test_early_frame():
    print("frames sent whole in the blanking of the regenerated frame before them", flush=True)

    # The second frame holds its words, its line-end event and, with a stop, the stop event; 2,066 entries fit
    held = gen_probe_cases.HELD_ENTRIES
    for words, stop, overflow in ((held - 1, False, False), (held, False, True), (held - 2, True, False),
                                  (held - 1, True, True)):
        generator = gen_probe_cases.early_frames("check", 47, words, stop)
        model = pm.Model(generator.settings)
        model.run(generator.records)
        value, mask, _ = model.response_segments()[0].items[0]
        label = "%d words%s" % (words, " and a stop" if stop else "")
        assert bool(mask & value & pm.STATUS_FIFO_OVERFLOW) == overflow, label
        first, early, third = model.video_segments()[0:3]
        assert first.minimum == len(first.items) == 2 + 2 * words, label

        # Nothing of a frame cut before its regenerated frame start is sure to be shown, and the next frame starts
        # video again in phase with the stream
        cut = stop or overflow
        assert early.minimum == (0 if cut else len(early.items)), label
        assert third.extra[-1] == int(not cut), label
        assert not cut or third.minimum == len(third.items), label


def test_buffered_start():
    print("video begin on several buffered frames and MSA changes before it", flush=True)

    # Frames of four active lines in six, each format as (hwidth, htotal, Mvid, frames)
    def run(fill_target, formats):
        generator = gen_probe_cases.ProbeGenerator("check", 11)
        gen_cases.setup(generator, fill_target=fill_target)
        generator.restart_timeline()
        for hwidth, htotal, mvid, count in formats:
            generator.mode = gen_cases.Mode(htotal, hwidth, 6, 4, mvid, 32768)
            for _ in range(count):
                generator.queue_packet(pm.PACKET_MSA, 0, generator.mode.msa_words())
                generator.frame(msa=False)
        gen_probe_cases.blank_until_sent(generator, gen_cases.Mode(40, 32, 6, 4, 16384, 32768), fill_target)
        generator.stopped_lines(2)
        generator.drain(generator.lag_ns(fill_target) + 4000)
        model = pm.Model(generator.settings)
        model.run(generator.records)
        return model.video_segments()

    # Begin on three frames, then take each of two changes at the frame sent after it
    segments = run(96, ((32, 40, 16384, 3), (48, 56, 20389, 1), (64, 72, 23593, 2)))
    assert [segment.extra[3] for segment in segments] == [32, 32, 32, 48, 64, 64, 64]
    assert all(segment.minimum == len(segment.items) for segment in segments[:-1])
    assert [segment.extra[-1] for segment in segments[:-1]] == [0, 1, 1, 0, 0, 1]

    # A change before FILL_TARGET words are buffered drops the frames held before it
    segments = run(96, ((32, 40, 16384, 2), (48, 56, 20389, 3)))
    assert [segment.extra[3] for segment in segments] == [48, 48, 48, 48]
    assert segments[0].minimum == len(segments[0].items)

    # A change at FILL_TARGET words before the packer has surely joined has no modelled outcome
    try:
        run(64, ((32, 40, 16384, 2), (48, 56, 20389, 2)))
    except pm.ModelError:
        pass
    else:
        raise AssertionError("a change of uncertain outcome before video begin was accepted")


def test_msa_rules():
    print("MSA validity rules", flush=True)
    base = dict(mvid=21999, nvid=30000, htotal=402, vtotal=5, hstart=48, vstart=6, hsync=44, vsync=5, hwidth=300,
                vheight=3, depth_code=1)
    assert pm.Msa(pm.msa_words(**base)).valid()
    for field, value in (("hwidth", 0), ("hwidth", 302), ("hwidth", 404), ("vheight", 0), ("vheight", 6),
                         ("htotal", 16384), ("vtotal", 16384), ("mvid", 0), ("nvid", 0), ("depth_code", 3)):
        words = pm.msa_words(**dict(base, **{field: value}))
        assert not pm.Msa(words).valid(), "%s %d" % (field, value)
    assert pm.Msa(pm.msa_words(**dict(base, vtotal=16383, htotal=16383))).valid()


def main():
    test_rs_encoder()
    test_bch()
    test_cts()
    test_accumulator()
    test_pcs_pattern()
    test_super_block()
    test_msa_rules()
    test_round_trip()
    test_stall()
    test_store_overflow()
    test_ready_hold()
    test_early_frame()
    test_buffered_start()
    print("model self-test passed")


if __name__ == "__main__":
    main()
