import filecmp
import os
import sys

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import gen_cases  # noqa: E402
import nce_model as model  # noqa: E402

CASES = os.path.join(HERE, "cases")


# Input conversion

def test_convert_sample():
    assert model.convert_sample(0x7FFF, 4) == 127
    assert model.convert_sample(0x8000, 4) == -128
    assert model.convert_sample(0x07F0, 4) == 127
    assert model.convert_sample(0x0800, 4) == 127
    assert model.convert_sample(-9 & 0xFFFF, 3) == -2
    assert model.convert_sample(-1 & 0xFFFF, 0) == -1
    assert model.convert_sample(0x0003_012C, 8) == 1

    # Shifts above 8 act as 8, so 300 gives 1 and not 0
    assert model.convert_sample(300, 12) == 1
    assert model.convert_sample(0x8000, 15) == -128


# Requantizer

def test_requantize_rounding():
    assert model.requantize(5, 1) == 3
    assert model.requantize(-5, 1) == -2
    assert model.requantize(-6, 2) == -1
    assert model.requantize(2, 2) == 1
    assert model.requantize(-2, 2) == 0
    assert model.requantize(-3, 2) == -1
    assert model.requantize(100, 0) == 100


def test_requantize_saturation():
    assert model.requantize(127, 0) == 127
    assert model.requantize(128, 0) == 127
    assert model.requantize(-129, 0) == -128
    assert model.requantize(32383, 8) == 126
    assert model.requantize(32384, 8) == 127
    assert model.requantize(1 << 20, 8) == 127
    assert model.requantize(-32640, 8) == -127
    assert model.requantize(-32641, 8) == -128
    assert model.requantize(-(1 << 20), 8) == -128
    assert model.requantize(-5, 1, relu=True) == 0
    assert model.requantize(-100000, 3, relu=True) == 0
    assert model.requantize(5, 1, relu=True) == 3

    # (2^31 - 1 + 2^30) >> 31 is 1, with no 32-bit wrap of the sum
    assert model.requantize((1 << 31) - 1, 31) == 1
    assert model.requantize(-(1 << 31), 31) == -1


# Array modes

def test_lane_and_product_modes():
    b = [1, -2, 127, -128] + [0] * 28
    accs = model.lane_pass(None, -128, b, first=True)
    assert accs[:4] == [-128, 256, -16256, 16384]
    accs = model.lane_pass(accs, 3, b, first=False)
    assert accs[:4] == [-125, 250, -15875, 16000]
    assert model.product_sum([-128] * 32, [-128] * 32) == 32 * 16384
    assert model.product_sum(list(range(32)), [1, -1] * 16) == -16


def test_distance_uses_exact_difference():
    total, saturated = model.distance([127, -128, 5] + [0] * 29, [-128, 127, 7] + [0] * 29)
    assert total == 255 * 255 * 2 + 4
    assert saturated[:3] == [127, -128, -2]


# BF16 conversion

def test_to_bf16():
    assert model.to_bf16(0, 0) == 0x0000
    assert model.to_bf16(1, 0) == 0x3F80
    assert model.to_bf16(3, 0) == 0x4040
    assert model.to_bf16(-3, 0) == 0xC040

    # 511 keeps 8 significant bits, 510, truncated toward zero
    assert model.to_bf16(511, 0) == 0x43FF
    assert model.to_bf16(-511, 0) == 0xC3FF
    assert model.bf16_value(model.to_bf16(-511, 0)) == -510.0

    # 256 * 2^-8 is 1.0
    assert model.to_bf16(256, 8) == 0x3F80
    assert model.to_bf16(-(1 << 31), 31) == 0xBF80
    assert model.to_bf16(1, 31) == 0x3000


def test_bf16_fixed():
    assert model.bf16_fixed(0x3F80) == 256
    assert model.bf16_fixed(0xBF80) == -256
    assert model.bf16_fixed(0x3B00) == 0

    # -1.5 * 2^-8 gives -1, not -2
    assert model.bf16_fixed(0xBBC0) == -1

    # 2^16 saturates to 2^24 - 1, -2^16 is exactly -2^24
    assert model.bf16_fixed(0x4780) == (1 << 24) - 1
    assert model.bf16_fixed(0xC780) == -(1 << 24)
    assert model.bf16_fixed(0xC800) == -(1 << 24)
    assert model.bf16_fixed(0x477F) == 0xFF0000


def test_exp2_table_literal():
    # 2^(1 - 0/32) is 2.0, whose stored mantissa is 0
    assert model.EXP2[0] == 0
    for index in range(1, 32):
        assert model.EXP2[index] == round((2.0 ** (1 - index / 32) - 1.0) * 128)


def test_softmax_exp():
    assert model.softmax_exp(0) == 0x3F80

    # d = 256: t = 94464, n = 1, f = 46 & 31 = 14, EXP2[14] = 61, exponent 125
    assert model.softmax_exp(256) == (125 << 7) | 61

    # d = 178: t = 65682, n = 1, f = 0, so 0.5
    assert model.softmax_exp(178) == 0x3F00

    # n = 126 with f = 0 is the smallest normal, with f = 1 it is zero
    assert model.softmax_exp(22379) == 0x0080
    assert model.softmax_exp(22384) == 0
    assert model.softmax_exp(65535) == 0


# FP32 sum and reciprocal

def test_softmax_sum_rounds_to_nearest_even():
    one = 0x3F80
    tiny = 0x3380

    # 1 + 2^-24 is a tie and stays 1.0 at every even step
    terms = [one] + [0] + [tiny, 0] * 15
    assert float(model.softmax_sum(terms)) == 1.0

    # The odd partial sum is 15 * 2^-24 exactly, and 1 + 7.5 * 2^-23 rounds up to 1 + 8 * 2^-23
    terms = [one, 0] + [0, tiny] * 15
    assert model.float32_bits(model.softmax_sum(terms)) == 0x3F800008


def test_softmax_reciprocal():
    assert model.softmax_reciprocal(np.float32(1.0)) == (0, 255)
    assert model.softmax_reciprocal(np.float32(32.0)) == (5, 255)
    assert model.softmax_reciprocal(np.float32(1.9921875)) == (0, 128)
    assert model.softmax_reciprocal(np.float32(12.443359375)) == (3, 164)

    # i takes the top seven mantissa bits without rounding
    assert model.softmax_reciprocal(np.float32(1.005859375)) == (0, 255)
    assert model.softmax_reciprocal(np.float32(1.0078125)) == (0, 254)
    with pytest.raises(ValueError):
        model.softmax_reciprocal(np.float32(0.5))


# Softmax worked by hand

def test_softmax_one_leader():
    # Scores 256, 0, ..., 0 at SHIFT 8: b[0] = 1.0, the rest +0.
    # d = 0 and 256, e = 1.0 and 2^-2 * (1 + 61/128) = 189/512.
    # S = 1 + 31 * 189/512 = 12.443359375 exactly, E = 3, i = floor(0.5554 * 128) = 71,
    # R = floor(32767 / 199) = 164, q = 256 and 94.
    # p[0] = 256 * 164 >> 12 = 10, p[j] = 94 * 164 >> 12 = 3.
    detail = model.softmax_detail([256] + [0] * 31, 8)
    assert detail["max"] == 0x3F80
    assert detail["distance"][:2] == [0, 256]
    assert float(detail["sum"]) == 12.443359375
    assert (detail["sum_exponent"], detail["reciprocal"]) == (3, 164)
    assert detail["q"][:2] == [256, 94]
    assert detail["p"] == [10] + [3] * 31


def test_softmax_tied_leaders():
    # Scores 512, 512, 0, ... at SHIFT 8: b = 2.0, 2.0, 0. d = 512 for the zeros,
    # t = 188928, n = 2, f = 28, e = 2^-3 * (1 + 12/128) = 35/256, q = 35.
    # S = 2 + 30 * 35/256 = 6.1015625, E = 2, i = 67, R = floor(32767 / 195) = 168.
    # p = 256 * 168 >> 11 = 21 for both leaders, 35 * 168 >> 11 = 2 for the rest.
    probabilities = model.softmax_head([512, 512] + [0] * 30, 8)
    assert probabilities == [21, 21] + [2] * 30


def test_softmax_flat_and_one_hot():
    # S = 32, E = 5, R = 255, 256 * 255 >> 14 = 3
    assert model.softmax_head([-77] * 32, 3) == [3] * 32

    # A gap of 2^20 clamps d to 65535, so every other e is +0
    assert model.softmax_head([0] * 31 + [1 << 20], 0) == [0] * 31 + [127]


def test_softmax_saturated_scores_tie():
    # 100000 and 70000 at SHIFT 0 both saturate F, so both count as the maximum
    probabilities = model.softmax_head([100000, 70000] + [0] * 30, 0)
    assert probabilities == [63, 63] + [0] * 30


def test_softmax_truncation_tie():
    # 1000 and 1003 share the BF16 value 1000 (8 significant bits)
    assert model.to_bf16(1000, 0) == model.to_bf16(1003, 0)
    probabilities = model.softmax_head([1000, 1003] + [0] * 30, 0)
    assert probabilities[0] == probabilities[1] == 63


# Quantizer

def test_rvq_lowest_index_wins():
    codebook = np.full((256, 32), 100, dtype=np.int8)
    codebook[3] = 0
    codebook[3, 0] = 1
    codebook[5] = 0
    codebook[5, 1] = 1
    codebook[9] = codebook[3]
    best, residual, best_distance = model.rvq_stage([0] * 32, codebook)
    assert (best, best_distance) == (3, 1)
    assert residual == [-1] + [0] * 31

    codebook[3] = 100
    assert model.rvq_stage([0] * 32, codebook)[0] == 5

    # Residuals 0, -e1, (-1, -1), (-1, -2): stage 2 ties 5 and 9 at distance 5
    indices, residual = model.rvq([0] * 32, [codebook] * 4)
    assert indices == [5, 9, 5, 9]
    assert residual == [-2, -2] + [0] * 30


def test_rvq_residual_saturates():
    codebook = np.full((256, 32), 127, dtype=np.int8)
    codebook[200, :16] = -128
    residual = [-128] * 16 + [127] * 16
    best, new_residual, best_distance = model.rvq_stage(residual, codebook)
    assert best == 200
    assert best_distance == 0
    codebook[200, 0] = 127
    best, new_residual, best_distance = model.rvq_stage(residual, codebook)
    assert best == 200
    assert best_distance == 255 * 255
    assert new_residual == [-128] + [0] * 31


def test_code_word():
    assert model.code_word([0x12, 0x34, 0x56, 0x78]) == 0x78563412


# Descriptors

def test_descriptor_fields():
    bits = (21 << 55) | (246 << 47) | (238 << 39) | (234 << 31) | (80 << 24) | (1 << 22)
    bits |= (1 << 21) | (1 << 20) | (1 << 19) | (10 << 14) | (256 << 5) | (1 << 4) | 1
    descriptor = model.Descriptor(bits)
    assert descriptor.op == model.OP_CONV
    assert (descriptor.wtile, descriptor.wwords, descriptor.shift) == (1, 256, 10)
    assert (descriptor.relu, descriptor.samples, descriptor.in_mem) == (1, 1, 1)
    assert (descriptor.stride_value, descriptor.nout) == (5, 80)
    assert (descriptor.in_base, descriptor.hist_base, descriptor.out_base) == (234, 238, 246)
    assert (descriptor.tail, descriptor.vshift) == (21, 21)
    assert (descriptor.nin, descriptor.ngroups, descriptor.dest, descriptor.bank) == (64, 1, 0, 1)
    assert model.make_descriptor(op=5, wwords=256, stride=3) == 0xC02005


def test_conv_busy():
    table = gen_cases.reference_program(gen_cases.WORKLOAD)
    assert model.conv_busy(table) == [2560, 20480, 5120, 1024]
    assert model.conv_busy(table, lanes=16) == [5120, 40960, 10240, 2048]
    encoder = model.run_case(os.path.join(CASES, "workload"))
    assert encoder.conv_passes == [[2560, 20480, 5120, 1024]] * 3


# Memory layout

def unit_taps(count):
    weights = np.zeros((count, 32), dtype=np.int8)
    for k in range(min(count, 32)):
        weights[k, k] = 1
    return weights


def conv_only_encoder(weights, descriptor, pcm_shift=0):
    table = [descriptor, model.make_descriptor(op=model.OP_END)] + [0] * 14
    beats = gen_cases.words_to_beats(weights) * 8
    return model.Encoder(table, pcm_shift, beats)


def test_framer_and_sample_conv():
    descriptor = model.make_descriptor(
        op=model.OP_CONV, wwords=8, samples=1, nout=80, hist_base=248, tail=19)
    encoder = conv_only_encoder(unit_taps(8), descriptor)

    # Sample n of channel c in frame f is (f * 320 + n + 7 * c) mod 101 - 50
    def sample(frame, channel, index):
        return (frame * 320 + index + 7 * channel) % 101 - 50

    words = []
    for frame in range(2):
        for index in range(320):
            for channel in range(4):
                words.append((channel << 16) | (sample(frame, channel, index) & 0xFFFF))
    encoder.push_frames(words)

    act0 = encoder.memories["act0"]
    act1 = encoder.memories["act1"]
    for channel in range(4):
        assert act0[80 + 20 * channel + 3, 5] == sample(1, channel, 53)
        assert act0[20 * channel + 19, 15] == sample(0, channel, 319)
        assert act0[248 + channel, 12] == sample(1, channel, 316)

    # Channel 3 of frame 1 wrote last: lane k of output t is x[4t + k - 4]
    for t in (0, 1, 79):
        for k in range(8):
            position = 4 * t + k - 4
            expected = sample(1, 3, position) if position >= 0 else sample(0, 3, 320 + position)
            assert act1[2 * t, k] == expected
    assert not act1[0:160, 8:].any()


def test_channel_conv_addresses():
    stride = 5
    overlap = 3

    # Tap k = l mod 8 of input channel l feeds output lane l
    weights = np.zeros((256, 32), dtype=np.int8)
    for lane in range(32):
        weights[32 * (lane % 8) + lane, lane] = 1
    descriptor = model.make_descriptor(
        op=model.OP_CONV, wwords=256, in_mem=1, stride=1, nout=2, in_base=100,
        hist_base=202, out_base=232, tail=14)
    encoder = conv_only_encoder(weights, descriptor)

    rng = np.random.RandomState(5)
    act1 = encoder.memories["act1"]
    act1[:] = rng.randint(-128, 128, size=(256, 16))
    before = act1.copy()
    channel = 2
    encoder.run_conv(model.Descriptor(descriptor), buffer=0, channel=channel)

    def value(position, lane):
        if position < 0:
            word = 202 + 2 * overlap * channel + 2 * (overlap + position)
        else:
            word = 100 + 2 * position
        return before[word + lane // 16, lane % 16]

    act0 = encoder.memories["act0"]
    for t in range(2):
        for lane in range(32):
            position = stride * t + lane % 8 - overlap
            assert act0[232 + 2 * t + lane // 16, lane % 16] == value(position, lane)

    # Tail of 6 words from IN_BASE + TAIL lands in the channel's slot
    assert np.array_equal(act1[214:220], before[114:120])
    assert np.array_equal(act1[:214], before[:214])
    assert np.array_equal(act1[220:], before[220:])


def test_projection_and_cache_rows():
    weights = np.zeros((128, 32), dtype=np.int8)
    for group in range(2):
        for lane in range(32):
            weights[group * 64 + (lane + 32 * group), lane] = 2
    descriptor = model.make_descriptor(
        op=model.OP_PROJ, wwords=128, shift=1, stride=3, nout=1, in_base=242)
    encoder = conv_only_encoder(weights, descriptor)
    act0 = encoder.memories["act0"]
    act0[242:246] = np.arange(64).reshape(4, 16) - 32
    encoder.run_proj(model.Descriptor(descriptor), channel=3, slot=17)
    assert encoder.memories["key"][8 * 17 + 6].tolist() == list(range(-32, 0))
    assert encoder.memories["key"][8 * 17 + 7].tolist() == list(range(0, 32))
    assert not encoder.memories["value"].any()


def test_attention_rows():
    descriptor = model.make_descriptor(
        op=model.OP_ATTN, shift=8, in_base=234, hist_base=238, out_base=242, tail=4)
    encoder = conv_only_encoder(np.zeros((1, 32), dtype=np.int8), descriptor)
    act0 = encoder.memories["act0"]
    channel = 2

    # Head 1 query is 8 in lane 0, key of slot 0 is 32 in lane 0: score 256
    act0[236, 0] = 8
    encoder.memories["key"][2 * channel + 1, 0] = 32
    encoder.memories["value"][2 * channel + 1] = 100
    encoder.memories["value"][8 * 5 + 2 * channel + 1] = 7
    encoder.run_attn(model.Descriptor(descriptor), channel)

    # Head 0 has 32 zero scores, head 1 is the one-leader example
    assert act0[238].tolist() + act0[239].tolist() == [3] * 32
    assert act0[240].tolist() + act0[241].tolist() == [10] + [3] * 31
    assert not act0[242:244].any()
    assert act0[244].tolist() + act0[245].tolist() == [(10 * 100 + 3 * 7 + 8) >> 4] * 32


def test_tag_error_drops_frame():
    descriptor = model.make_descriptor(
        op=model.OP_CONV, wwords=8, samples=1, nout=80, hist_base=248, tail=19)
    encoder = conv_only_encoder(unit_taps(8), descriptor)

    def frame_words(value):
        return [(tag << 16) | ((value + tag) & 0xFFFF) for _ in range(320) for tag in range(4)]

    # Leading tags 2 and 3 are discarded. Tag 2 where tag 1 was due at sample
    # time 100 drops the frame, and the tag 0 of sample time 101 starts the next.
    broken = frame_words(-40)
    broken[4 * 100 + 1] = (2 << 16) | 5
    encoder.push_frames([(2 << 16) | 9, (3 << 16) | 9] + broken + frame_words(20))
    assert encoder.tag_error
    assert encoder.frame_count == 1

    act0 = encoder.memories["act0"]
    assert act0[20 * 2 + 13].tolist() == [-38] * 11 + [22] * 5
    assert act0[20 * 2 + 19].tolist() == [22] * 16
    assert act0[248 + 1].tolist() == [21] * 16
    assert act0[80 + 12].tolist() == [20] * 16
    assert not act0[80 + 13].any()


def test_loads_and_unknown_op():
    codebooks = np.full((4, 256, 32), 50, dtype=np.int8)
    for bank in range(4):
        codebooks[bank, 3 * (bank + 1)] = 0
    table = [model.make_descriptor(op=model.OP_LOAD, wwords=256, stride=bank) for bank in range(4)]
    table += [model.make_descriptor(op=model.OP_RVQ, in_base=246), 9,
              model.make_descriptor(op=model.OP_RVQ, in_base=246)] + [0] * 9
    encoder = model.Encoder(table, 0, gen_cases.words_to_beats(codebooks.reshape(1024, 32)))
    encoder.push_frames([(tag << 16) for _ in range(640) for tag in range(4)])

    # One code per channel, and the loads do not run again in the second frame
    assert encoder.codes == [0x0C090603] * 8
    assert encoder.desc_error


# Vector sets

def test_cases_reproduce(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    names = ["README"] + ["%s/%s" % (case, name) for case in ("workload", "edge")
                          for name in ("desc.hex", "config.hex", "cb.hex", "wgt.hex", "pcm.hex",
                                       "codes.hex")]
    for name in names:
        assert filecmp.cmp(tmp_path / name, os.path.join(CASES, name), shallow=False), name


def test_cases_formats():
    for case, frames in (("workload", 3), ("edge", 2)):
        directory = os.path.join(CASES, case)
        lines = {name: open(os.path.join(directory, name)).read().split()
                 for name in ("desc.hex", "config.hex", "cb.hex", "wgt.hex", "pcm.hex", "codes.hex")}
        assert [len(line) for line in lines["desc.hex"]] == [16] * 16
        assert [int(line, 16) for line in lines["config.hex"]][1:] == [frames, 2064, 2048, 0]
        assert {len(line) for line in lines["cb.hex"] + lines["wgt.hex"]} == {32}
        assert len(lines["pcm.hex"]) == frames * 1280
        assert [int(line, 16) >> 16 for line in lines["pcm.hex"][:8]] == [0, 1, 2, 3] * 2
        assert len(lines["codes.hex"]) == frames * 4
        encoder = model.run_case(directory)
        assert encoder.codes == [int(line, 16) for line in lines["codes.hex"]]
