"""Writes the workload and edge vector sets under tests/cases/."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import nce_model as model  # noqa: E402

SAMPLE_RATE = 24000
FRAME_SAMPLES = 320

# Reference program addresses
ACT0_FRAMES = 0
ACT1_L1 = 0
ACT1_L1_HISTORY = 160
ACT0_L2 = 160
ACT0_L2_HISTORY = 200
ACT1_L3 = 192
ACT1_L3_HISTORY = 202
ACT0_LATENT = 232
ACT0_QUERY = 234
ACT0_PROBABILITIES = 238
ACT0_ATTENTION = 242
ACT0_RESIDUAL = 246
ACT0_SAMPLE_HISTORY = 248

WORKLOAD = {
    "seed": 2,
    "frames": 3,
    "pcm_shift": 7,
    "conv_shift": (6, 8, 8, 9),
    "conv_relu": (1, 1, 0, 0),
    "proj_shift": {"Q": 7, "K": 7, "V": 7, "O": 8},
    "attn_shift": 10,
    "vshift": 6,
    "weight_scale": 48,
    "codebook_scale": (30, 20, 12, 8),
}

EDGE = {
    "seed": 7121,
    "frames": 2,
    "pcm_shift": 4,
    "conv_shift": (4, 6, 6, 6),
    "conv_relu": (1, 1, 0, 0),
    "proj_shift": {"Q": 4, "K": 4, "V": 6, "O": 3},
    "attn_shift": 0,
    "vshift": 3,
    "weight_scale": 127,
}


# Descriptor program

def reference_program(config):
    conv_shift = config["conv_shift"]
    relu = config["conv_relu"]
    proj_shift = config["proj_shift"]
    table = []

    for bank in range(4):
        table.append(model.make_descriptor(op=model.OP_LOAD, wwords=256, stride=bank))

    table.append(model.make_descriptor(
        op=model.OP_CONV, wtile=0, wwords=8, shift=conv_shift[0], relu=relu[0], samples=1,
        in_mem=0, stride=0, nout=80, in_base=ACT0_FRAMES, hist_base=ACT0_SAMPLE_HISTORY,
        out_base=ACT1_L1, tail=19))
    table.append(model.make_descriptor(
        op=model.OP_CONV, wtile=1, wwords=256, shift=conv_shift[1], relu=relu[1], in_mem=1,
        stride=0, nout=20, in_base=ACT1_L1, hist_base=ACT1_L1_HISTORY, out_base=ACT0_L2,
        tail=152))
    table.append(model.make_descriptor(
        op=model.OP_CONV, wtile=0, wwords=256, shift=conv_shift[2], relu=relu[2], in_mem=0,
        stride=0, nout=5, in_base=ACT0_L2, hist_base=ACT0_L2_HISTORY, out_base=ACT1_L3,
        tail=32))
    table.append(model.make_descriptor(
        op=model.OP_CONV, wtile=1, wwords=256, shift=conv_shift[3], relu=relu[3], in_mem=1,
        stride=1, nout=1, in_base=ACT1_L3, hist_base=ACT1_L3_HISTORY, out_base=ACT0_LATENT,
        tail=4))

    # PROJ puts NIN in bit 22, NGROUPS in bit 23 and DEST in bits 25:24
    table.append(model.make_descriptor(
        op=model.OP_PROJ, wtile=0, wwords=64, shift=proj_shift["Q"], stride=2, nout=0,
        in_base=ACT0_LATENT, out_base=ACT0_QUERY))
    table.append(model.make_descriptor(
        op=model.OP_PROJ, wtile=1, wwords=64, shift=proj_shift["K"], stride=2, nout=1,
        in_base=ACT0_LATENT))
    table.append(model.make_descriptor(
        op=model.OP_PROJ, wtile=0, wwords=64, shift=proj_shift["V"], stride=2, nout=2,
        in_base=ACT0_LATENT))
    table.append(model.make_descriptor(
        op=model.OP_ATTN, shift=config["attn_shift"], in_base=ACT0_QUERY,
        hist_base=ACT0_PROBABILITIES, out_base=ACT0_ATTENTION, tail=config["vshift"]))
    table.append(model.make_descriptor(
        op=model.OP_PROJ, wtile=1, wwords=64, shift=proj_shift["O"], stride=1, nout=0,
        in_base=ACT0_ATTENTION, out_base=ACT0_RESIDUAL))
    table.append(model.make_descriptor(op=model.OP_RVQ, in_base=ACT0_RESIDUAL))
    table.append(model.make_descriptor(op=model.OP_END))

    while len(table) < 16:
        table.append(0)
    return table


LAYER_NAMES = ("LOAD0", "LOAD1", "LOAD2", "LOAD3", "L1", "L2", "L3", "L4", "Q", "K", "V",
               "ATTN", "O", "RVQ", "END")


# Weights and codebooks

def random_bytes(rng, shape, scale):
    values = np.rint(rng.normal(0.0, scale / 2.0, size=shape))
    return np.clip(values, -128, 127).astype(np.int8)


def round_bytes(values):
    return np.clip(np.rint(values), -128, 127).astype(np.int8)


def weight_words(rng, config):
    scale = config["weight_scale"]
    words = [random_bytes(rng, (8, 32), scale)]
    for _ in range(3):
        words.append(random_bytes(rng, (256, 32), scale))
    for _ in range(4):
        words.append(random_bytes(rng, (64, 32), scale))
    return np.concatenate(words)


def workload_codebooks(rng, config):
    banks = []
    for scale in config["codebook_scale"]:
        directions = rng.normal(size=(256, 32))

        # Codewords of one length, so that a short one cannot win most residuals
        lengths = np.sqrt((directions * directions).sum(axis=1, keepdims=True))
        banks.append(round_bytes(directions / lengths * scale * np.sqrt(32.0) / 2.0))
    return banks


def edge_codebooks(rng, config):
    banks = []
    for stage in range(4):
        # Smaller codewords in later stages
        bank = (rng.randint(-128, 128, size=(256, 32)) >> stage).astype(np.int8)

        # Upper half repeats the lower half, so every winner ties with a higher index
        bank[128:] = bank[:128]

        # Extreme lanes make the residual update saturate whatever the winner
        bank[:, 0] = 127
        bank[:, 1] = -128
        if stage == 1:
            bank[:, 2] = -128
            bank[:, 3] = 127

        # Codewords 16 to 31 are all zero, so a small residual ties among them
        bank[16:32] = 0
        banks.append(bank)
    return banks


def words_to_beats(words):
    beats = []
    for word in words:
        value = model.word_to_int(word)
        beats.append(value & ((1 << 128) - 1))
        beats.append(value >> 128)
    return beats


# Audio

def workload_audio(rng, frames):
    samples = frames * FRAME_SAMPLES
    time = np.arange(samples) / SAMPLE_RATE
    tones = (
        ((220, 5200), (660, 2100), (1870, 900)),
        ((140, 3800), (1100, 2600), (3150, 1200)),
        ((330, 4400), (495, 3100), (2480, 1500)),
        ((90, 6100), (2750, 1700), (5300, 700)),
    )
    channels = []
    for parts in tones:
        signal = np.zeros(samples)
        for frequency, amplitude in parts:
            phase = rng.uniform(0, 2 * np.pi)
            signal += amplitude * np.sin(2 * np.pi * frequency * time + phase)
        signal += rng.normal(0, 150, size=samples)
        channels.append(signal)

    # One short burst near full scale in channel 2 of the second frame
    burst = slice(FRAME_SAMPLES + 100, FRAME_SAMPLES + 124)
    channels[2][burst] += 24000 * np.hanning(24) * np.sign(np.sin(np.arange(24)))
    return [np.clip(np.rint(signal), -32768, 32767).astype(np.int64) for signal in channels]


def edge_audio(rng, frames):
    samples = frames * FRAME_SAMPLES
    index = np.arange(samples)

    # Bursts only in samples 0 to 43 leave every history slot at zero, so
    # channel 1 repeats its keys exactly and its scores tie across slots
    burst = np.zeros(FRAME_SAMPLES, dtype=np.int64)
    burst[:44] = rng.choice([-32768, -32767, -1, 0, 1, 32766, 32767], size=44)

    # One changed sample gives channel 3 second-frame keys close to the first
    altered = np.tile(burst, frames)
    altered[FRAME_SAMPLES + 20] = 300

    channels = [
        np.where(index % 2, 32767, -32768),
        np.tile(burst, frames),
        np.full(samples, -32768),
        altered,
    ]
    return [np.asarray(channel, dtype=np.int64) for channel in channels]


def pcm_words(channels):
    words = []
    for time in range(len(channels[0])):
        for tag in range(4):
            words.append((tag << 16) | (int(channels[tag][time]) & 0xFFFF))
    return words


# Files

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_case(directory, config, codebooks_for, audio_for):
    # RandomState keeps its stream across numpy versions, unlike default_rng
    rng = np.random.RandomState(config["seed"])
    codebooks = codebooks_for(rng, config)
    weights = weight_words(rng, config)
    channels = audio_for(rng, config["frames"])

    descriptors = reference_program(config)
    codebook_beats = words_to_beats(np.concatenate(codebooks))
    weight_beats = words_to_beats(weights)
    pcm = pcm_words(channels)

    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "desc.hex"), descriptors, 16)
    write_hex(os.path.join(directory, "config.hex"),
              [config["pcm_shift"], config["frames"], len(weight_beats), len(codebook_beats), 0], 8)
    write_hex(os.path.join(directory, "cb.hex"), codebook_beats, 32)
    write_hex(os.path.join(directory, "wgt.hex"), weight_beats, 32)
    write_hex(os.path.join(directory, "pcm.hex"), pcm, 8)

    # Expected codes come from the files just written
    encoder = model.run_case(directory)
    if len(encoder.codes) != 4 * config["frames"]:
        raise RuntimeError("%s: %d code words" % (directory, len(encoder.codes)))
    write_hex(os.path.join(directory, "codes.hex"), encoder.codes, 8)
    return encoder


def summary(name, encoder):
    lines = ["%s" % name]
    for key, entry in encoder.stats.items():
        if isinstance(key, int) or key.startswith(("pcm", "rvq")):
            label = LAYER_NAMES[key] if isinstance(key, int) else key
            lines.append("  %-6s %6d values, %5d saturated (%.1f%%), range %d to %d" % (
                label, entry["values"], entry["saturated"],
                100.0 * entry["saturated"] / entry["values"], entry["low"], entry["high"]))

    indices = np.array(encoder.stats["indices"])
    for stage in range(4):
        distinct = len(set(indices[:, stage].tolist()))
        lines.append("  stage %d indices %s, %d distinct of %d" % (
            stage, " ".join("%3d" % value for value in indices[:, stage]), distinct, len(indices)))

    for head, detail in enumerate(encoder.stats["softmax"]):
        probabilities = detail["p"]
        fixed = [model.bf16_fixed(value) for value in detail["bf16"]]
        leaders = [detail["scores"][j] for j in range(32) if detail["distance"][j] == 0]
        lines.append("  softmax %2d: p %3d to %3d, %2d at max from %d scores, "
                     "%2d F saturated, %2d d clamped, %2d e zero" % (
                         head, min(probabilities), max(probabilities), len(leaders),
                         len(set(leaders)),
                         sum(1 for value in fixed if value in (model.F_MIN, model.F_MAX)),
                         detail["distance"].count(65535), detail["exp"].count(0)))
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--summary", action="store_true")
    arguments = parser.parse_args(argv)

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "README"), "w") as handle:
        handle.write("These vector sets are written by model/gen_cases.py and are regenerated, not edited.\n")

    workload = write_case(os.path.join(arguments.out, "workload"), WORKLOAD,
                          workload_codebooks, workload_audio)
    edge = write_case(os.path.join(arguments.out, "edge"), EDGE, edge_codebooks, edge_audio)
    if arguments.summary:
        print(summary("workload", workload))
        print(summary("edge", edge))


if __name__ == "__main__":
    main()
