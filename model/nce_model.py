"""Bit-exact reference model of the Amazonite-NCE encoder."""

import struct

import numpy as np

LANES = 32
WORD_BYTES = 32
ACT_WORD_BYTES = 16
MEMORY_WORDS = 256

# Stored mantissa of 2^(1 - f/32), f = 0 to 31
EXP2 = (0, 123, 117, 112, 107, 102, 97, 92, 87, 83, 78, 74, 69, 65, 61, 57, 53,
        49, 45, 42, 38, 34, 31, 28, 24, 21, 18, 15, 12, 9, 6, 3)

LOG2E_Q8 = 369
F_MIN = -(1 << 24)
F_MAX = (1 << 24) - 1


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Input conversion

def convert_sample(sample, pcm_shift):
    sample = to_signed(sample, 16)
    shift = min(pcm_shift & 15, 8)
    return clamp(sample >> shift, -128, 127)


# Requantizer

def requantize(acc, shift, relu=False):
    rounding = 1 << (shift - 1) if shift > 0 else 0
    value = clamp((acc + rounding) >> shift, -128, 127)
    if relu and value < 0:
        value = 0
    return value


def requantize_vector(accs, shift, relu=False):
    return [requantize(int(acc), shift, relu) for acc in accs]


# Array modes

def lane_pass(accs, a, b, first):
    products = [int(a) * int(x) for x in b]
    if first:
        return products
    return [acc + product for acc, product in zip(accs, products)]


def product_sum(a, b):
    return sum(int(x) * int(y) for x, y in zip(a, b))


def distance(a, b):
    differences = [int(x) - int(y) for x, y in zip(a, b)]
    total = sum(d * d for d in differences)
    saturated = [clamp(d, -128, 127) for d in differences]
    return total, saturated


# BF16 and the softmax

def bf16_fields(bits):
    return bits >> 15, (bits >> 7) & 0xFF, bits & 0x7F


def bf16_value(bits):
    sign, exponent, mantissa = bf16_fields(bits)
    if exponent == 0:
        return 0.0
    value = (1 + mantissa / 128) * 2.0 ** (exponent - 127)
    return -value if sign else value


def to_bf16(score, shift):
    score = to_signed(score, 32)
    if score == 0:
        return 0
    sign = 1 if score < 0 else 0
    magnitude = abs(score)
    lead = magnitude.bit_length() - 1
    if lead >= 7:
        mantissa = (magnitude >> (lead - 7)) & 0x7F
    else:
        mantissa = (magnitude << (7 - lead)) & 0x7F
    exponent = 127 + lead - shift
    return (sign << 15) | (exponent << 7) | mantissa


def bf16_key(bits):
    sign, exponent, mantissa = bf16_fields(bits)
    magnitude = (exponent << 7) | mantissa
    return -magnitude if sign else magnitude


def bf16_max(values):
    best = values[0]
    for value in values[1:]:
        if bf16_key(value) > bf16_key(best):
            best = value
    return best


def bf16_fixed(bits):
    sign, exponent, mantissa = bf16_fields(bits)
    if exponent == 0:
        return 0

    # |x| * 256 = (128 + mantissa) * 2^(exponent - 126)
    scale = exponent - 126
    significand = 128 + mantissa
    if scale >= 0:
        magnitude = significand << scale
    else:
        magnitude = significand >> -scale
    value = -magnitude if sign else magnitude
    return clamp(value, F_MIN, F_MAX)


def softmax_distance(maximum, value):
    return min(bf16_fixed(maximum) - bf16_fixed(value), 65535)


def softmax_exp(distance_q8):
    product = distance_q8 * LOG2E_Q8
    whole = product >> 16
    fraction = (product >> 11) & 31
    exponent = 127 - whole if fraction == 0 else 126 - whole
    if exponent <= 0:
        return 0
    return (exponent << 7) | EXP2[fraction]


def bf16_to_float32(bits):
    return np.frombuffer(struct.pack("<I", bits << 16), dtype=np.float32)[0]


def float32_bits(value):
    return struct.unpack("<I", np.float32(value).tobytes())[0]


def softmax_sum(exponentials):
    even = np.float32(0.0)
    odd = np.float32(0.0)
    for index, bits in enumerate(exponentials):
        term = bf16_to_float32(bits)
        if index % 2 == 0:
            even = np.float32(even + term)
        else:
            odd = np.float32(odd + term)
    return np.float32(even + odd)


def softmax_reciprocal(total):
    bits = float32_bits(total)
    exponent = ((bits >> 23) & 0xFF) - 127
    mantissa = bits & 0x7FFFFF
    if not 0 <= exponent <= 5:
        raise ValueError("softmax sum %r outside 1 to 32" % float(total))
    index = mantissa >> 16
    return exponent, 32767 // (128 + index)


def bf16_times_256(bits):
    sign, exponent, mantissa = bf16_fields(bits)
    if exponent == 0:
        return 0
    scale = exponent - 126
    significand = 128 + mantissa
    return significand << scale if scale >= 0 else significand >> -scale


def softmax_detail(scores, shift):
    if len(scores) != 32:
        raise ValueError("a head has 32 scores")
    values = [to_bf16(int(score), shift) for score in scores]
    maximum = bf16_max(values)
    distances = [softmax_distance(maximum, value) for value in values]
    exponentials = [softmax_exp(d) for d in distances]
    total = softmax_sum(exponentials)
    exponent, reciprocal = softmax_reciprocal(total)
    quantized = [bf16_times_256(e) for e in exponentials]
    probabilities = [min(127, (q * reciprocal) >> (9 + exponent)) for q in quantized]
    return {
        "scores": [int(score) for score in scores],
        "bf16": values,
        "max": maximum,
        "distance": distances,
        "exp": exponentials,
        "sum": total,
        "sum_exponent": exponent,
        "reciprocal": reciprocal,
        "q": quantized,
        "p": probabilities,
    }


def softmax_head(scores, shift):
    return softmax_detail(scores, shift)["p"]


# Residual vector quantizer

def rvq_stage(residual, codebook):
    residual = np.asarray(residual, dtype=np.int64)
    differences = residual[None, :] - np.asarray(codebook, dtype=np.int64)
    distances = (differences * differences).sum(axis=1)

    # argmin returns the first of equal minima, the lowest index
    best = int(np.argmin(distances))
    new_residual = [clamp(int(value), -128, 127) for value in differences[best]]
    return best, new_residual, int(distances[best])


def rvq(residual, codebooks):
    indices = []
    for codebook in codebooks:
        best, residual, _ = rvq_stage(residual, codebook)
        indices.append(best)
    return indices, residual


def code_word(indices):
    return indices[0] | indices[1] << 8 | indices[2] << 16 | indices[3] << 24


# Descriptors

OP_END = 0
OP_CONV = 1
OP_PROJ = 2
OP_ATTN = 3
OP_RVQ = 4
OP_LOAD = 5

FIELDS = {
    "op": (3, 0),
    "wtile": (4, 4),
    "wwords": (13, 5),
    "shift": (18, 14),
    "relu": (19, 19),
    "samples": (20, 20),
    "in_mem": (21, 21),
    "stride": (23, 22),
    "nout": (30, 24),
    "in_base": (38, 31),
    "hist_base": (46, 39),
    "out_base": (54, 47),
    "tail": (63, 55),
}


def get_bits(value, msb, lsb):
    return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)


class Descriptor:
    def __init__(self, bits):
        self.bits = bits & ((1 << 64) - 1)
        for name, (msb, lsb) in FIELDS.items():
            setattr(self, name, get_bits(self.bits, msb, lsb))

        # Fields that share bits with others
        self.nin = 64 if get_bits(self.bits, 22, 22) else 32
        self.ngroups = 2 if get_bits(self.bits, 23, 23) else 1
        self.dest = get_bits(self.bits, 25, 24)
        self.bank = get_bits(self.bits, 23, 22)
        self.vshift = get_bits(self.bits, 59, 55)
        self.stride_value = 5 if self.stride & 1 else 4

    def __repr__(self):
        return "Descriptor(0x%016x)" % self.bits


def make_descriptor(**fields):
    bits = 0
    for name, value in fields.items():
        msb, lsb = FIELDS[name]
        if value >> (msb - lsb + 1):
            raise ValueError("%s = %d does not fit bits %d:%d" % (name, value, msb, lsb))
        bits |= value << lsb
    return bits


# Expected CONV_BUSY_n of a frame. At 16 lanes the counter takes one count per
# half pass, so a pass counts twice.
def conv_busy(descriptors, lanes=LANES, channels=4):
    busy = []
    for bits in descriptors:
        descriptor = Descriptor(bits)
        if descriptor.op == OP_END or descriptor.op > OP_LOAD:
            break
        if descriptor.op == OP_CONV:
            passes_per_output = 8 if descriptor.samples else 256
            busy.append(descriptor.nout * passes_per_output * channels * (LANES // lanes))
    return busy


# Memories

WIDE_MEMORIES = ("wgt0", "wgt1", "cb0", "cb1", "cb2", "cb3", "key", "value")
NARROW_MEMORIES = ("act0", "act1")


def new_memories():
    memories = {}
    for name in WIDE_MEMORIES:
        memories[name] = np.zeros((MEMORY_WORDS, WORD_BYTES), dtype=np.int8)
    for name in NARROW_MEMORIES:
        memories[name] = np.zeros((MEMORY_WORDS, ACT_WORD_BYTES), dtype=np.int8)
    return memories


def word_to_int(word):
    value = 0
    for index, byte in enumerate(np.asarray(word, dtype=np.int8)):
        value |= (int(byte) & 0xFF) << (8 * index)
    return value


def int_to_word(value, width_bytes):
    return np.array([to_signed(value >> (8 * index), 8) for index in range(width_bytes)],
                    dtype=np.int8)


class DescriptorError(Exception):
    pass


class Encoder:
    def __init__(self, descriptors, pcm_shift, weight_beats):
        if len(descriptors) != 16:
            raise ValueError("the table has 16 descriptors")
        self.descriptors = [bits & ((1 << 64) - 1) for bits in descriptors]
        self.pcm_shift = pcm_shift & 15
        self.weight_beats = iter(weight_beats)
        self.memories = new_memories()
        self.banks_loaded = [False] * 4
        self.first_pass = True
        self.frame_count = 0
        self.desc_error = False
        self.tag_error = False
        self.codes = []
        self.conv_passes = []
        self.frame_passes = []
        self.conv_layer = 0
        self.index = None
        self.stats = {}

        # Framer state
        self.expected_tag = None
        self.sample_time = 0
        self.fill_buffer = 0
        self.pending = [[0] * ACT_WORD_BYTES for _ in range(4)]
        self.waiting_buffers = []

    # Weight stream

    def next_word(self):
        try:
            low = next(self.weight_beats)
            high = next(self.weight_beats)
        except StopIteration:
            raise RuntimeError("weight stream ran out") from None
        return int_to_word(low | high << 128, WORD_BYTES)

    def load_words(self, memory_name, count):
        if count > MEMORY_WORDS:
            raise DescriptorError("WWORDS %d above 256" % count)
        for address in range(count):
            self.memories[memory_name][address] = self.next_word()

    # Framer

    def push_pcm(self, data):
        tag = (data >> 16) & 3
        sample = convert_sample(data, self.pcm_shift)

        if self.expected_tag is None:
            if tag != 0:
                return
            self.expected_tag = 0
            self.sample_time = 0
        elif tag != self.expected_tag:
            self.tag_error = True
            if tag != 0:
                self.expected_tag = None
                return
            self.sample_time = 0

        self.pending[tag][self.sample_time % ACT_WORD_BYTES] = sample
        if self.sample_time % ACT_WORD_BYTES == ACT_WORD_BYTES - 1:
            address = 80 * self.fill_buffer + 20 * tag + self.sample_time // ACT_WORD_BYTES
            self.memories["act0"][address] = np.array(self.pending[tag], dtype=np.int8)
        self.count("pcm", [to_signed(data, 16) >> min(self.pcm_shift, 8)])

        self.expected_tag = (tag + 1) % 4
        if tag == 3:
            self.sample_time += 1
            if self.sample_time == 320:
                self.waiting_buffers.append(self.fill_buffer)
                self.fill_buffer ^= 1
                self.sample_time = 0

    # Statistics

    def count(self, name, values):
        values = [int(value) for value in values]
        entry = self.stats.setdefault(name, {"values": 0, "saturated": 0, "low": 0, "high": 0})
        entry["values"] += len(values)
        entry["saturated"] += sum(1 for value in values if value < -128 or value > 127)
        entry["low"] = min([entry["low"]] + values)
        entry["high"] = max([entry["high"]] + values)

    def requantize_outputs(self, name, accs, shift, relu):
        rounding = 1 << (shift - 1) if shift > 0 else 0
        self.count(name, [(int(acc) + rounding) >> shift for acc in accs])
        return np.array(requantize_vector(accs, shift, relu), dtype=np.int8)

    # Frames

    def push_frames(self, pcm_words):
        for data in pcm_words:
            self.push_pcm(data)
            while self.waiting_buffers:
                self.run_frame(self.waiting_buffers.pop(0))
        return self.codes

    def run_frame(self, buffer):
        slot = self.frame_count % 32
        frame_codes = []
        self.frame_passes = []
        self.conv_passes.append(self.frame_passes)
        for channel in range(4):
            frame_codes.extend(self.run_channel(buffer, channel, slot))
        self.codes.extend(frame_codes)
        self.frame_count += 1
        return frame_codes

    def run_channel(self, buffer, channel, slot):
        codes = []
        first_pass = self.first_pass
        self.first_pass = False
        self.conv_layer = 0
        for index in range(16):
            self.index = index
            descriptor = Descriptor(self.descriptors[index])
            op = descriptor.op
            if op == OP_END:
                return codes
            if op == OP_CONV:
                self.run_conv(descriptor, buffer, channel)
            elif op == OP_PROJ:
                self.run_proj(descriptor, channel, slot)
            elif op == OP_ATTN:
                self.run_attn(descriptor, channel)
            elif op == OP_RVQ:
                codes.append(self.run_rvq(descriptor))
            elif op == OP_LOAD:
                if first_pass:
                    self.load_words("cb%d" % descriptor.bank, descriptor.wwords)
                    self.banks_loaded[descriptor.bank] = True
            else:
                self.desc_error = True
                return codes
        return codes

    def load_tile(self, descriptor):
        tile = "wgt%d" % descriptor.wtile
        if descriptor.wwords:
            self.load_words(tile, descriptor.wwords)
        return self.memories[tile]

    # CONV

    def run_conv(self, descriptor, buffer, channel):
        weights = self.load_tile(descriptor).astype(np.int64)
        stride = descriptor.stride_value
        overlap = 8 - stride
        source = self.memories["act1" if descriptor.in_mem else "act0"]
        target = self.memories["act0" if descriptor.in_mem else "act1"]
        nout = descriptor.nout
        positions = np.arange(nout)[:, None] * stride + np.arange(8)[None, :] - overlap

        if descriptor.samples:
            in_base = descriptor.in_base + 80 * buffer + 20 * channel
            history = (descriptor.hist_base + channel) & 0xFF
            inputs = np.zeros((nout, 8), dtype=np.int64)
            for t in range(nout):
                for k in range(8):
                    position = int(positions[t, k])
                    if position < 0:
                        inputs[t, k] = source[history, ACT_WORD_BYTES + position]
                    else:
                        address = (in_base + position // ACT_WORD_BYTES) & 0xFF
                        inputs[t, k] = source[address, position % ACT_WORD_BYTES]
            accs = inputs @ weights[:8]
            tail_words = 1
        else:
            in_base = descriptor.in_base
            history = descriptor.hist_base + 2 * overlap * channel
            inputs = np.zeros((nout, 8, 32), dtype=np.int64)
            for t in range(nout):
                for k in range(8):
                    position = int(positions[t, k])
                    if position < 0:
                        address = history + 2 * (overlap + position)
                    else:
                        address = in_base + 2 * position
                    inputs[t, k, :16] = source[address & 0xFF]
                    inputs[t, k, 16:] = source[(address + 1) & 0xFF]
            accs = np.einsum("tki,kil->tl", inputs, weights.reshape(8, 32, 32))
            tail_words = 2 * overlap

        for t in range(nout):
            output = self.requantize_outputs(self.index, accs[t], descriptor.shift, descriptor.relu)
            address = descriptor.out_base + 2 * t
            target[address & 0xFF] = output[:16]
            target[(address + 1) & 0xFF] = output[16:]

        # Tail copy after the layer has read the old history
        for word in range(tail_words):
            source[(history + word) & 0xFF] = source[(in_base + descriptor.tail + word) & 0xFF]

        if len(self.frame_passes) <= self.conv_layer:
            self.frame_passes.append(0)
        self.frame_passes[self.conv_layer] += nout * (8 if descriptor.samples else 256)
        self.conv_layer += 1

    # PROJ

    def read_act0(self, base, count):
        words = [self.memories["act0"][(base + index) & 0xFF] for index in range(count)]
        return np.concatenate(words).astype(np.int64)

    def run_proj(self, descriptor, channel, slot):
        weights = self.load_tile(descriptor).astype(np.int64)
        nin = descriptor.nin
        inputs = self.read_act0(descriptor.in_base, nin // ACT_WORD_BYTES)
        if descriptor.dest == 3:
            raise DescriptorError("PROJ DEST 3 is not defined")
        for group in range(descriptor.ngroups):
            accs = inputs @ weights[group * nin:(group + 1) * nin]
            output = self.requantize_outputs(self.index, accs, descriptor.shift, descriptor.relu)
            if descriptor.dest == 0:
                address = descriptor.out_base + 2 * group
                self.memories["act0"][address & 0xFF] = output[:16]
                self.memories["act0"][(address + 1) & 0xFF] = output[16:]
            else:
                cache = "key" if descriptor.dest == 1 else "value"
                self.memories[cache][8 * slot + 2 * channel + group] = output

    # ATTN

    def run_attn(self, descriptor, channel):
        act0 = self.memories["act0"]
        for head in range(2):
            query = self.read_act0(descriptor.in_base + 2 * head, 2)
            rows = [8 * j + 2 * channel + head for j in range(32)]
            scores = [int(self.memories["key"][row].astype(np.int64) @ query) for row in rows]
            detail = softmax_detail(scores, descriptor.shift)
            self.stats.setdefault("softmax", []).append(detail)

            address = descriptor.hist_base + 2 * head
            probabilities = np.array(detail["p"], dtype=np.int8)
            act0[address & 0xFF] = probabilities[:16]
            act0[(address + 1) & 0xFF] = probabilities[16:]

            # Value products read the stored probabilities back
            weights = self.read_act0(address, 2)
            values = self.memories["value"][rows].astype(np.int64)
            accs = weights @ values
            output = self.requantize_outputs(self.index, accs, descriptor.vshift, descriptor.relu)
            address = descriptor.out_base + 2 * head
            act0[address & 0xFF] = output[:16]
            act0[(address + 1) & 0xFF] = output[16:]

    # RVQ

    def run_rvq(self, descriptor):
        residual = [int(value) for value in self.read_act0(descriptor.in_base, 2)]
        indices = []
        for stage in range(4):
            if not self.banks_loaded[stage]:
                raise RuntimeError("quantizer stage %d waits for a codebook that is never loaded" % stage)
            codebook = self.memories["cb%d" % stage]
            best, new_residual, _ = rvq_stage(residual, codebook)
            self.count("rvq%d" % stage, [r - int(c) for r, c in zip(residual, codebook[best])])
            residual = new_residual
            indices.append(best)
        self.stats.setdefault("indices", []).append(indices)
        return code_word(indices)


# Vector files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def run_case(directory):
    descriptors = read_hex("%s/desc.hex" % directory)
    config = read_hex("%s/config.hex" % directory)
    codebook_beats = read_hex("%s/cb.hex" % directory)
    weight_beats = read_hex("%s/wgt.hex" % directory)
    pcm = read_hex("%s/pcm.hex" % directory)
    pcm_shift, frames = config[0], config[1]
    if len(weight_beats) != config[2] or len(codebook_beats) != config[3] or len(pcm) != frames * 1280:
        raise ValueError("%s: config.hex does not match the file lengths" % directory)

    def stream():
        yield from codebook_beats
        while True:
            yield from weight_beats

    encoder = Encoder(descriptors, pcm_shift, stream())
    encoder.push_frames(pcm)
    return encoder


if __name__ == "__main__":
    import sys

    for case in sys.argv[1:]:
        result = run_case(case)
        expected = read_hex("%s/codes.hex" % case)
        status = "match" if result.codes == expected else "MISMATCH"
        print("%s: %d code words, %s" % (case, len(result.codes), status))
