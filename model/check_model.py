#!/usr/bin/env python3
"""Reference model checks"""

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tile_model import (DELTAS, SYNC_WORD, TILE_SIZE, TileDecoder, chunk_bits,
                        decode_stream, decode_substream, encode_substream,
                        forward_wavelet, inverse_line, inverse_wavelet, pack_chunks,
                        parse_header, rgb_to_ycocg, ycocg_to_rgb)
from tile_encoder import (BASE_STEPS, COARSE_STEPS, LOSSLESS_STEPS, THREE_LAYERS,
                          encode_layer, encode_tile, flat_image, gradient_image,
                          grey_image, header_beats, long_substream, noise_image,
                          saturated_image, text_image)

IMAGES = [
    ("gradient", gradient_image),
    ("text", lambda: text_image(11)),
    ("noise", lambda: noise_image(12)),
    ("flat", lambda: flat_image(13)),
    ("grey", grey_image),
    ("saturated", saturated_image),
]


def output_pixels(beats):
    pixels = []
    for _, data in beats:
        for p in range(4):
            value = (data >> (32 * p)) & 0xFFFFFF
            pixels.append((value >> 16, (value >> 8) & 0xFF, value & 0xFF))
    return pixels


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# Wavelet

def check_wavelet_round_trip():
    generator = random.Random(1)
    for trial in range(6):
        if trial < 3:
            plane = [generator.randint(-32768, 32767) for _ in range(TILE_SIZE * TILE_SIZE)]
        else:
            plane = [generator.randint(-300, 300) for _ in range(TILE_SIZE * TILE_SIZE)]
        coefficients = forward_wavelet(list(plane))
        expect(inverse_wavelet(coefficients) == plane, "trial %d differs" % trial)
    return "6 random planes, 3 of them full 16-bit range"


def check_wavelet_hand_vectors():
    vectors = [
        ([10, 4, 20, -2], [8, 17, 19, 17]),
        ([5, -7, 0, 3], [8, -3, 1, 4]),
        ([32767, -32768, 32767, -32768], [-16385, 16383, -16385, 16383]),
    ]
    for line, wanted in vectors:
        expect(inverse_line(line) == wanted, "inverse of %s is %s" % (line, inverse_line(line)))
    return "%d lines worked by hand, one of them wrapping" % len(vectors)


def check_wavelet_constant():
    plane = forward_wavelet([100] * (TILE_SIZE * TILE_SIZE))
    for offset, value in enumerate(plane):
        row, column = divmod(offset, TILE_SIZE)
        wanted = 100 if row % 8 == 0 and column % 8 == 0 else 0
        expect(value == wanted, "coefficient (%d, %d) is %d" % (row, column, value))
    return "a flat plane leaves only LL3"


# Color conversion

def check_color_round_trip():
    grid = list(range(0, 256, 5)) + [254, 255]
    count = 0
    for red in grid:
        for green in grid:
            for blue in grid:
                expect(ycocg_to_rgb(*rgb_to_ycocg(red, green, blue)) == (red, green, blue),
                       "rgb %d %d %d" % (red, green, blue))
                count += 1
    return "%d samples" % count


def check_color_hand_vector():
    expect(ycocg_to_rgb(100, -50, 31) == (60, 116, 110), "inverse sample")
    expect(rgb_to_ycocg(60, 116, 110) == (100, -50, 31), "forward sample")
    return "one sample worked by hand"


def check_color_clamp():
    expect(ycocg_to_rgb(400, 0, 0) == (255, 255, 255), "high clamp")
    expect(ycocg_to_rgb(-50, 0, 0) == (0, 0, 0), "low clamp")
    expect(ycocg_to_rgb(0, 32767, 0) == (255, 0, 0), "red clamp")
    expect(ycocg_to_rgb(-32768, -32768, -32768) == (0, 0, 0), "low extreme clamp")
    return "four extreme samples"


# Golomb-Rice code

def substream_patterns():
    generator = random.Random(2)
    patterns = [
        ("zeros", [0] * DELTAS),
        ("minimum", [-2048] * DELTAS),
        ("maximum", [2047] * DELTAS),
        ("alternating", [(-2048, 2047)[n % 2] for n in range(DELTAS)]),
        ("last only", [0] * (DELTAS - 1) + [-2048]),
        ("first only", [2047] + [0] * (DELTAS - 1)),
    ]

    # Add a run end escape at the longest run parameter
    run_escape = [0] * DELTAS
    run_escape[100] = -2048
    patterns.append(("run end escape", run_escape))

    for index in range(12):
        density = generator.choice([0.02, 0.1, 0.5, 1.0])
        spread = generator.choice([1, 4, 40, 2047])
        values = []
        for _ in range(DELTAS):
            value = 0
            if generator.random() < density:
                value = generator.randint(-spread, spread)
                value = max(-2048, min(2047, value))
            values.append(value)
        patterns.append(("random %d" % index, values))
    return patterns


def check_rlgr_round_trip():
    longest = 0
    for name, values in substream_patterns():
        statistics = {}
        bits = encode_substream(values, statistics)
        longest = max(longest, statistics["longest_code"])
        chunks = pack_chunks(bits)
        decoded, past_end = decode_substream(chunk_bits(chunks))
        expect(decoded == values, "%s decodes wrong" % name)
        expect(not past_end, "%s reads past its chunks" % name)
    expect(longest == 31, "longest code %d, not 31" % longest)
    return "%d substreams, longest code 31 bits" % len(substream_patterns())


def check_rlgr_hand_vectors():
    single = [1] + [0] * (DELTAS - 1)
    expect(encode_substream(single) == "010" + "00" + "0" * 13, "one then zeros")
    run_end = [0, 0, 5] + [0] * (DELTAS - 3)
    wanted = "000" + "00" + "1" + "1111111110" + "00" + "0" * 13
    expect(encode_substream(run_end) == wanted, "run end at k = 0")
    expect(decode_substream(wanted)[0] == run_end, "run end decodes")
    return "two substreams worked by hand"


def check_rlgr_zero_chunk():
    decoded, past_end = decode_substream("0" * 128)
    expect(decoded == [0] * DELTAS and not past_end, "a zero chunk must give 512 zeros")
    expect(len(encode_substream([0] * DELTAS)) == 18, "all zeros take 18 bits")
    return "a zero chunk gives 512 zeros"


def check_rlgr_truncation():
    values = [(-2048, 2047)[n % 2] for n in range(DELTAS)]
    chunks = pack_chunks(encode_substream(values))
    _, past_end = decode_substream(chunk_bits(chunks[:-1]))
    expect(past_end, "a cut substream must read past its end")
    return "a substream one chunk short is flagged"


def check_encoder_limits():
    try:
        encode_substream([2048] + [0] * (DELTAS - 1))
        return_value = False
    except ValueError:
        return_value = True
    expect(return_value, "delta 2048 must be refused")

    # Build a substream longer than 64 chunks
    values = long_substream(65)
    plane = [[values] * 8, [[0] * DELTAS] * 8, [[0] * DELTAS] * 8]
    try:
        encode_layer(1, 0, True, plane, BASE_STEPS)
        refused = False
    except ValueError:
        refused = True
    chunk_count = len(pack_chunks(encode_substream(values)))
    expect(refused, "a substream of %d chunks must be refused" % chunk_count)
    plane[0] = [long_substream(64)] * 8
    expect(len(encode_layer(1, 0, True, plane, BASE_STEPS)) == 6 + 8 * 64, "64 chunks")
    return "delta 2048 and a %d-chunk substream refused, 64 taken" % chunk_count


# Whole tiles

def check_lossless_tiles():
    for name, make in IMAGES:
        image = make()
        decoder = decode_stream(encode_tile(image, 5, THREE_LAYERS))
        expect(len(decoder.output) == 1024, "%s gives %d beats" % (name, len(decoder.output)))
        expect(output_pixels(decoder.output) == image, "%s is not rebuilt exactly" % name)
        expect(decoder.registers() == [1, 0, 0, 0, 0, 0, 0, 5], "%s registers" % name)
        print("    %s rebuilt exactly" % name)
    return "%d images, three layers each" % len(IMAGES)


def check_one_layer_lossless():
    image = gradient_image()
    decoder = decode_stream(encode_tile(image, 9, [LOSSLESS_STEPS]))
    expect(output_pixels(decoder.output) == image, "gradient in one layer")
    return "gradient in one step-1 layer"


def check_wrap_tile():
    generator = random.Random(3)
    first = [[generator.choice((-2047, -1500, 1700, 2047)) for _ in range(TILE_SIZE * TILE_SIZE)]
             for _ in range(3)]
    steps = [[[255] * 10] * 3, [[64] * 10] * 3, LOSSLESS_STEPS]
    image = text_image(14)
    decoder = decode_stream(encode_tile(image, 3, steps, first_deltas=first))
    expect(output_pixels(decoder.output) == image, "wrapped tile is not rebuilt exactly")
    return "coefficients wrap in layer 0 and come back exactly"


def check_clamping():
    image = saturated_image()
    beats = encode_tile(image, 2, [COARSE_STEPS])
    decoder = decode_stream(beats)
    pixels = output_pixels(decoder.output)
    expect(pixels != image, "a coarse layer must be lossy")
    expect(decoder.clamped > 0, "no sample was clamped")
    return "coarse saturated tile clamps %d samples" % decoder.clamped


def check_header_layout():
    lengths = [[64, 0, 0, 0, 0, 0, 0, 0], [3, 0, 0, 0, 0, 0, 0, 0], [0, 0, 0, 0, 0, 0, 0, 9]]
    steps = [[0xAB] + [1] * 9, [1] * 10, [1] * 9 + [0xCD]]
    beats = header_beats(0x1234, 2, True, lengths, steps)
    expect(beats[0] == (SYNC_WORD << 64) | (0x1234 << 48) | (2 << 40) | (1 << 32), "beat 0")
    expect(beats[1] >> 120 == 64 and (beats[1] >> 56) & 0xFF == 3, "beat 1 lengths")
    expect((beats[2] >> 64) & 0xFF == 9 and beats[2] & ((1 << 64) - 1) == 0, "beat 2 lengths")
    expect(beats[3] >> 120 == 0xAB and (beats[5] >> 48) & 0xFF == 0xCD, "steps")
    header = parse_header(beats)
    expect(header["check_ok"] and header["lengths"] == lengths and header["steps"] == steps,
           "header does not parse back")
    return "fields at their bits, check closes the halfword sum"


# Faulty input

def check_bit_flip():
    image = noise_image(15)
    beats = encode_tile(image, 4, [BASE_STEPS])
    reference = decode_stream(beats).output
    flipped = list(beats)
    data, last = flipped[10]
    flipped[10] = (data ^ (1 << 77), last)
    changed = decode_stream(flipped).output
    expect(len(changed) == 1024, "flipped tile still gives 1024 beats")
    expect(changed != reference, "a one-bit change in a chunk must change the tile")
    return "one chunk bit changes the decoded tile"


def check_bad_header():
    image = flat_image(16)
    bad = encode_tile(image, 8, [BASE_STEPS], layer_options={0: {"bad_check": True}})
    good = encode_tile(image, 9, [BASE_STEPS])
    decoder = decode_stream(bad + good)
    expect(decoder.counters["ERR_CHECK"] == 1, "bad check not counted")
    expect(len(decoder.output) == 1024, "the discarded tile must not be sent")
    expect(decoder.last_tile == 9, "last tile %d" % decoder.last_tile)
    return "bad header check counted, tile dropped"


def check_hunting():
    image = gradient_image()
    first = encode_tile(image, 1, THREE_LAYERS)
    second = encode_tile(image, 2, [BASE_STEPS])
    reference = decode_stream(second)
    decoder = decode_stream(first[3:] + second)
    expect(decoder.output == reference.output, "hunting must drop the cut tile")
    expect(decoder.counters["ERR_SEQUENCE"] == 2, "layers 1 and 2 of the cut tile")
    expect(decoder.counters["ERR_SYNC"] == 0, "hunted beats are not sync errors")
    return "a start inside a packet drops the rest of its tile"


def check_saturation():
    decoder = TileDecoder()
    decoder.counters["ERR_SYNC"] = 0xFFFE
    decoder.state = "start"
    decoder.run([(0, True)] * 3)
    expect(decoder.counters["ERR_SYNC"] == 0xFFFF, "counter must saturate")
    return "ERR_SYNC stops at 0xFFFF"


def check_false_sync():
    decoder = decode_stream([((SYNC_WORD << 64) | 5, False)] + [(0, False)] * 5 + [(0, True)])
    expect(decoder.counters["ERR_CHECK"] == 1, "a false header must fail its check")
    return "a hunted sync word is taken as a header"


CHECKS = [
    check_wavelet_round_trip,
    check_wavelet_hand_vectors,
    check_wavelet_constant,
    check_color_round_trip,
    check_color_hand_vector,
    check_color_clamp,
    check_rlgr_round_trip,
    check_rlgr_hand_vectors,
    check_rlgr_zero_chunk,
    check_rlgr_truncation,
    check_encoder_limits,
    check_header_layout,
    check_lossless_tiles,
    check_one_layer_lossless,
    check_wrap_tile,
    check_clamping,
    check_bit_flip,
    check_bad_header,
    check_hunting,
    check_saturation,
    check_false_sync,
]


def main():
    passed = 0
    failed = 0
    for check in CHECKS:
        name = check.__name__[len("check_"):]
        print("%s ..." % name, flush=True)
        try:
            detail = check()
            print("  pass: %s" % detail, flush=True)
            passed += 1
        except Exception:
            print("  FAIL", flush=True)
            traceback.print_exc(file=sys.stdout)
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
