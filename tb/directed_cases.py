"""Writes the directed vector sets under tests/cases/, with expected codes from the model."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import nce_model as model  # noqa: E402

WORDS_PER_FRAME = 1280

# u_act0 words of the softmax program
QUERY = 234
PROBABILITIES = 238
ATTENTION = 242
CHECKSUMS = 244
RESIDUAL = 246


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def words_to_beats(words):
    beats = []
    for word in words:
        value = model.word_to_int(word)
        beats.append(value & ((1 << 128) - 1))
        beats.append(value >> 128)
    return beats


def probe_codebook(lane):
    # Codeword c is c - 128 in one lane and zero elsewhere, so the stage's
    # index is that lane of the residual plus 128 and the other lanes stay
    bank = np.zeros((256, 32), dtype=np.int8)
    bank[:, lane] = np.arange(256) - 128
    return bank


def split_score(target, lanes):
    # A query and key over the given lanes whose product sum is target: the
    # query is 1 in the first lane and 127 in the others
    query = np.zeros(32, dtype=np.int64)
    key = np.zeros(32, dtype=np.int64)
    first = lanes[0]
    query[first] = 1
    remainder = target
    for lane in lanes[1:]:
        part = min(abs(remainder) // 127, 127) * (1 if remainder >= 0 else -1)
        query[lane] = 127
        key[lane] = part
        remainder -= 127 * part
    if not -128 <= remainder <= 127:
        raise ValueError("score %d does not fit %d lanes" % (target, len(lanes)))
    key[first] = remainder
    if int(query @ key) != target:
        raise AssertionError("score %d split wrongly" % target)
    return query, key


# Softmax cases
# Each channel and head gets its score of frame 0 (slot 0 only) and its two
# scores of frame 1 (slots 0 and 1); every other slot scores zero. SHIFT is
# 10, so a score s with |s| below 256 has F = s / 4 rounded toward zero.
SOFTMAX_SHIFT = 10

# (frame 0 score of slot 0, frame 1 scores of slots 0 and 1), by channel and head
SOFTMAX_SCORES = [
    # A maximum with F = 5 against a value with exponent 119 (F = -1): the
    # distance 6 gives e = 0.98 and S = 31.98 (E = 4), where 5 gives S = 32.
    # Then all scores zero, S = 32 (E = 5).
    [(0, 22, -5), (0, 0, 0)],
    # Far above and below everything: S = 1 (E = 0) and S = 31 (E = 4)
    [(140000, 130000, 140000), (-140000, -140000, 3000)],
    # Maxima whose F puts the zero scores at EXP2 entries 19 and 26, and one
    # value whose exponential underflows
    [(424, 580, -1), (-50, 2000, -2000)],
    # EXP2 entries 11, 17, 22 and 30 for the zero scores
    [(248, 492, 0), (380, 580, 668)],
]

LANE_BLOCKS = (range(0, 10), range(10, 20), range(20, 30))


def softmax_vectors():
    # Frame 0: query block A against key block A of slot 0.
    # Frame 1: query blocks B and C against slot 0's block B and slot 1's block C.
    keys = {}
    queries = {}
    for channel in range(4):
        for head in range(2):
            first, slot0, slot1 = SOFTMAX_SCORES[channel][head]
            q0, k0a = split_score(first, list(LANE_BLOCKS[0]))
            q1b, k0b = split_score(slot0, list(LANE_BLOCKS[1]))
            q1c, k1c = split_score(slot1, list(LANE_BLOCKS[2]))
            keys[(0, channel, head)] = k0a + k0b
            queries[(0, channel, head)] = q0
            keys[(1, channel, head)] = k1c
            queries[(1, channel, head)] = q1b + q1c
    return keys, queries


def checksum_weights(rng):
    # Two output groups over the 64 probability bytes of both heads. Group 1
    # is the residual: its lane l sums them with weights of +1 and -1, lanes 0
    # and 2 over head 0 and lane 1 over head 1, so a single probability off by
    # one changes each sum it is in. Group 0 is written while group 1 reads
    # its inputs.
    weights = np.zeros((128, 32), dtype=np.int8)
    signs = rng.choice([-1, 1], size=(4, 32))
    weights[0:64, 3] = np.concatenate([signs[3], signs[3]])
    weights[64:96, 0] = signs[0]
    weights[96:128, 1] = signs[1]
    weights[64:96, 2] = signs[2]
    return weights


def softmax_case(directory):
    rng = np.random.RandomState(11)
    table = [
        model.make_descriptor(op=model.OP_LOAD, wwords=256, stride=0),
        model.make_descriptor(op=model.OP_LOAD, wwords=256, stride=1),
        model.make_descriptor(op=model.OP_LOAD, wwords=256, stride=2),
        # Bank 3 is loaded with no words and keeps its cleared contents
        model.make_descriptor(op=model.OP_LOAD, wwords=0, stride=3),
        # K and Q: NGROUPS 2 in bit 23, DEST in bits 25:24. The input is the
        # first two words of frame buffer 0, which hold one sample of 1 and
        # zeros, so each output group is weight word 32*g.
        model.make_descriptor(op=model.OP_PROJ, wtile=0, wwords=33, stride=2, nout=1, in_base=0),
        model.make_descriptor(op=model.OP_PROJ, wtile=1, wwords=33, stride=2, nout=0, in_base=0,
                              out_base=QUERY),
        model.make_descriptor(op=model.OP_ATTN, shift=SOFTMAX_SHIFT, in_base=QUERY,
                              hist_base=PROBABILITIES, out_base=ATTENTION, tail=0),
        # Checksums of the probabilities: NIN 64 and NGROUPS 2
        model.make_descriptor(op=model.OP_PROJ, wtile=0, wwords=128, stride=3, nout=0,
                              in_base=PROBABILITIES, out_base=CHECKSUMS),
        model.make_descriptor(op=model.OP_RVQ, in_base=RESIDUAL),
    ]

    # No END: the channel ends after descriptor 15. The rest are empty loads,
    # which run on the first walk only.
    table += [model.make_descriptor(op=model.OP_LOAD, wwords=0, stride=3)] * (16 - len(table))

    frames = 2
    keys, queries = softmax_vectors()
    checksum = checksum_weights(rng)
    weight_words = []
    for frame in range(frames):
        for channel in range(4):
            for vectors in (keys, queries):
                tile = np.zeros((33, 32), dtype=np.int8)
                tile[0] = vectors[(frame, channel, 0)]
                tile[32] = vectors[(frame, channel, 1)]
                weight_words.append(tile)
            weight_words.append(checksum)
    weight_beats = words_to_beats(np.concatenate(weight_words))
    codebook_beats = words_to_beats(np.concatenate([probe_codebook(lane) for lane in range(3)]))

    # One sample of 1 in channel 0 at sample time 0 of every frame
    pcm = []
    for frame in range(frames):
        for time in range(320):
            for tag in range(4):
                sample = 1 if (tag == 0 and time == 0) else 0
                pcm.append((tag << 16) | sample)

    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "desc.hex"), table, 16)
    write_hex(os.path.join(directory, "config.hex"), [0, frames, len(weight_beats), len(codebook_beats), 0], 8)
    write_hex(os.path.join(directory, "cb.hex"), codebook_beats, 32)
    write_hex(os.path.join(directory, "wgt.hex"), weight_beats, 32)
    write_hex(os.path.join(directory, "pcm.hex"), pcm, 8)

    encoder = model.run_case(directory)
    if len(encoder.codes) != 4 * frames:
        raise RuntimeError("%s: %d code words" % (directory, len(encoder.codes)))
    write_hex(os.path.join(directory, "codes.hex"), encoder.codes, 8)
    return encoder


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--summary", action="store_true")
    arguments = parser.parse_args(argv)

    directory = os.path.join(arguments.out, "softmax")
    encoder = softmax_case(directory)
    with open(os.path.join(directory, "README"), "w") as handle:
        handle.write("This vector set is written by tb/directed_cases.py and is regenerated, not edited.\n")
    if arguments.summary:
        for number, detail in enumerate(encoder.stats["softmax"]):
            frame, rest = divmod(number, 8)
            channel, head = divmod(rest, 2)
            print("frame %d channel %d head %d: scores %s, S %r (E %d), p %s" % (
                frame, channel, head, [s for s in detail["scores"] if s][:3], float(detail["sum"]),
                detail["sum_exponent"], sorted(set(detail["p"]))))
        print("codes", ["%08x" % code for code in encoder.codes])


if __name__ == "__main__":
    main()
