"""Checks that the patched model gives the vector set's codes for the PCM streams of nce_error_ctrl_tb."""

import argparse
import os
import sys

FRAME_WORDS = 1280


def mid_error(words, start, sample_time, jump):
    # Tag 3 in place of a tag 2 and then the frame again, or a tag 0 in its place
    position = start + 4 * sample_time + 2
    replacement = [] if jump else [words[position + 1]]
    return words[:position] + replacement + words[start:]


def start_error(words, start):
    # Tag 2 in place of the tag 1 after the frame's first word
    return [words[start], words[start + 2]]


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="folder of the patched nce_model.py")
    parser.add_argument("case", help="vector set of three frames")
    arguments = parser.parse_args(argv)

    sys.path.insert(0, os.path.abspath(arguments.model))
    import nce_model as model

    descriptors = model.read_hex(os.path.join(arguments.case, "desc.hex"))
    config = model.read_hex(os.path.join(arguments.case, "config.hex"))
    codebook_beats = model.read_hex(os.path.join(arguments.case, "cb.hex"))
    weight_beats = model.read_hex(os.path.join(arguments.case, "wgt.hex"))
    words = model.read_hex(os.path.join(arguments.case, "pcm.hex"))
    expected = model.read_hex(os.path.join(arguments.case, "codes.hex"))
    if config[1] != 3 or len(words) != 3 * FRAME_WORDS or len(expected) != 12:
        raise SystemExit("%s: not a vector set of three frames" % arguments.case)

    def encoder(error_ctrl):
        def stream():
            yield from codebook_beats
            while True:
                yield from weight_beats

        result = model.Encoder(descriptors, config[0], stream())
        result.write_error_ctrl(error_ctrl)
        return result

    failures = []

    def compare(name, result, count):
        if result.codes != expected[:count]:
            failures.append("%s: %d code words, %s the first %d of the vector set" % (
                name, len(result.codes), "differing from" if len(result.codes) == count else "not", count))

    # stop: an error in frame 1 stops after frame 0, then one queued after frame 2
    for sample_time in (10, 150):
        name = "stop, error at sample time %d" % sample_time
        result = encoder(1)
        result.push_frames(mid_error(words, FRAME_WORDS, sample_time, False))
        compare(name + " before RUN is set again", result, 4)
        result.write_run(1)
        result.push_frames(start_error(words, 0))
        if result.run:
            failures.append("%s: RUN still set after the second error" % name)
        result.write_run(1)
        compare(name, result, 12)

    # clear: two errors with the bit cleared after it was set
    for first, second in ((10, 10), (150, 200)):
        name = "clear, errors at sample times %d and %d" % (first, second)
        result = encoder(1)
        result.write_error_ctrl(0)
        stream = mid_error(words, FRAME_WORDS, first, False)
        result.push_frames(mid_error(stream, len(stream) - FRAME_WORDS, second, True))
        if not result.run:
            failures.append("%s: RUN cleared" % name)
        compare(name, result, 12)

    # sweep: an error at the start of each frame, with RUN set again before
    # the frame is complete or after it waits
    for early in (False, True):
        name = "sweep, RUN set %s the frame is complete" % ("before" if early else "after")
        result = encoder(1)
        for frame in range(3):
            start = frame * FRAME_WORDS
            result.push_frames(start_error(words, start))
            if result.run:
                failures.append("%s: RUN still set after the error in frame %d" % (name, frame))
            if early:
                result.write_run(1)
            result.push_frames(words[start:start + FRAME_WORDS])
            result.write_run(1)
        compare(name, result, 12)

    for failure in failures:
        print("error_ctrl_codes: %s" % failure)
    if failures:
        print("error_ctrl_codes FAIL")
        return 1
    print("error_ctrl_codes PASS: the model gives the 12 code words of %s for every stream of the bench" % arguments.case)
    return 0


if __name__ == "__main__":
    sys.exit(main())
