"""Tile bitstream encoder"""

import random

from tile_model import (COMPONENTS, DELTAS, MAX_CHUNKS, SUBSTREAMS, SYNC_WORD,
                        TILE_SIZE, chunk_routes, delta_position, encode_substream,
                        forward_wavelet, halfword_xor, pack_chunks, rgb_to_ycocg,
                        subband, wrap16)

BASE_STEPS = [
    [4, 6, 6, 8, 10, 10, 12, 16, 16, 20],
    [6, 10, 10, 12, 16, 16, 20, 28, 28, 36],
    [6, 10, 10, 12, 16, 16, 20, 28, 28, 36],
]
REFINE_STEPS = [[max(1, step // 4) for step in row] for row in BASE_STEPS]
LOSSLESS_STEPS = [[1] * 10 for _ in range(COMPONENTS)]
COARSE_STEPS = [[24, 40, 40, 48, 64, 64, 80, 96, 96, 120] for _ in range(COMPONENTS)]

THREE_LAYERS = [BASE_STEPS, REFINE_STEPS, LOSSLESS_STEPS]


# Test images

def gradient_image():
    return [(4 * x, 4 * y, 2 * (x + y)) for y in range(TILE_SIZE) for x in range(TILE_SIZE)]


def text_image(seed):
    generator = random.Random(seed)
    image = [[(250, 250, 245)] * TILE_SIZE for _ in range(TILE_SIZE)]

    # Draw glyph strokes on text lines
    for top in range(2, TILE_SIZE - 10, 12):
        x = 1
        while x < TILE_SIZE - 6:
            width = generator.randint(3, 6)
            color = generator.choice([(0, 0, 0), (20, 20, 90), (120, 0, 0)])
            for _ in range(generator.randint(2, 4)):
                if generator.random() < 0.5:
                    column = x + generator.randrange(width)
                    for y in range(top, top + 9):
                        image[y][column] = color
                else:
                    row = top + generator.randrange(9)
                    for column in range(x, x + width):
                        image[row][column] = color
            x += width + generator.randint(1, 3)
    return [pixel for row in image for pixel in row]


def noise_image(seed):
    generator = random.Random(seed)
    return [(generator.randrange(256), generator.randrange(256), generator.randrange(256))
            for _ in range(TILE_SIZE * TILE_SIZE)]


def flat_image(seed):
    generator = random.Random(seed)
    image = [(30, 60, 120)] * (TILE_SIZE * TILE_SIZE)

    # Paint flat windows
    for _ in range(5):
        left = generator.randrange(0, 48)
        top = generator.randrange(0, 48)
        width = generator.randint(8, 40)
        height = generator.randint(8, 40)
        color = (generator.randrange(256), generator.randrange(256), generator.randrange(256))
        for y in range(top, min(top + height, TILE_SIZE)):
            for x in range(left, min(left + width, TILE_SIZE)):
                image[y * TILE_SIZE + x] = color
    return image


def grey_image():
    return [(128, 128, 128)] * (TILE_SIZE * TILE_SIZE)


def saturated_image():
    colors = [(255, 0, 0), (0, 255, 0), (0, 0, 255), (255, 255, 0),
              (255, 0, 255), (0, 255, 255), (255, 255, 255), (0, 0, 0)]
    return [colors[(x // 5 + 3 * (y // 7)) % 8] for y in range(TILE_SIZE) for x in range(TILE_SIZE)]


# Forward transform

def image_planes(image):
    planes = [[0] * (TILE_SIZE * TILE_SIZE) for _ in range(COMPONENTS)]
    for offset, (red, green, blue) in enumerate(image):
        for component, value in enumerate(rgb_to_ycocg(red, green, blue)):
            planes[component][offset] = value
    return [forward_wavelet(plane) for plane in planes]


# Layer planning

def quantize(residual, step):
    if step == 0:
        return 0
    magnitude = (abs(residual) + step // 2) // step
    return magnitude if residual >= 0 else -magnitude


def layer_deltas(target, current, steps):
    """Quantize the wrapped residual of every coefficient; update current."""
    deltas = []
    for component in range(COMPONENTS):
        plane = []
        for offset in range(TILE_SIZE * TILE_SIZE):
            step = steps[component][subband(offset // TILE_SIZE, offset % TILE_SIZE)]
            delta = quantize(wrap16(target[component][offset] - current[component][offset]), step)
            current[component][offset] = wrap16(current[component][offset] + delta * step)
            plane.append(delta)
        deltas.append(plane)
    return deltas


def substream_deltas(plane, substream):
    result = []
    for n in range(DELTAS):
        row, column = delta_position(substream, n)
        result.append(plane[row * TILE_SIZE + column])
    return result


def long_substream(chunks):
    """Deltas whose substream needs exactly the given number of chunks."""
    # Escapes at k = 8 alternate with zeros at k = 9, about 17 bits a delta.
    for count in range(DELTAS + 1):
        values = [-2048] * min(count, 7)
        values += [(0, -2048)[n % 2] for n in range(max(count - 7, 0))]
        values += [0] * (DELTAS - len(values))
        needed = -(-len(encode_substream(values)) // 128)
        if needed == chunks:
            return values
    raise ValueError("no pattern of %d chunks" % chunks)


# Packet building

def header_beats(tile, layer, last, lengths, steps, bad_check=False, bad_sync=False):
    sync = SYNC_WORD ^ (1 << 5) if bad_sync else SYNC_WORD
    beats = [(sync << 64) | ((tile & 0xFFFF) << 48) | ((layer & 0xFF) << 40) | (int(last) << 32)]
    length_words = []
    for component in range(COMPONENTS):
        word = 0
        for value in lengths[component]:
            word = (word << 8) | value
        length_words.append(word)
    beats.append((length_words[0] << 64) | length_words[1])
    beats.append(length_words[2] << 64)
    for component in range(COMPONENTS):
        word = 0
        for step in steps[component]:
            word = (word << 8) | step
        beats.append(word << 48)
    check = halfword_xor(beats)
    if bad_check:
        check ^= 0x0100
    beats[5] |= check
    return beats


def encode_layer(tile, layer, last, deltas, steps, statistics=None, bad_sync=False,
                 bad_check=False, header_length=None, chunk_count=None, short_by=None,
                 zero_chunk_empty=False, zero_tail=0, drop_beats=0, header_only=False,
                 extra_beats=None):
    """Encode one layer packet; return a list of (data, last) beats.

    Each entry of deltas is either a row-major 64 x 64 plane of a component or
    the eight 512-delta lists of its substreams.
    """
    if statistics is None:
        statistics = {}
    header_length = header_length or {}
    chunk_count = chunk_count or {}
    short_by = short_by or {}

    # Encode substreams
    chunks = {}
    lengths = [[0] * SUBSTREAMS for _ in range(COMPONENTS)]
    for component in range(COMPONENTS):
        for substream in range(SUBSTREAMS):
            if len(deltas[component]) == TILE_SIZE * TILE_SIZE:
                values = substream_deltas(deltas[component], substream)
            else:
                values = deltas[component][substream]
            packed = []
            if any(values) or zero_chunk_empty:
                packed = pack_chunks(encode_substream(values, statistics))
            if len(packed) > MAX_CHUNKS:
                raise ValueError("substream %d of component %d needs %d chunks"
                                 % (substream, component, len(packed)))
            statistics.setdefault("chunk_counts", []).append(len(packed))
            wanted = chunk_count.get((component, substream), len(packed))
            wanted -= short_by.get((component, substream), 0)
            packed = (packed + [0] * wanted)[:wanted]
            chunks[(component, substream)] = packed
            lengths[component][substream] = wanted

    # Pad substreams of component 2 so that the packet ends in zero chunks
    if zero_tail:
        longest = max(lengths[2])
        for substream in range(zero_tail):
            chunks[(2, substream)] += [0] * (longest + 1 - lengths[2][substream])
            lengths[2][substream] = longest + 1

    # Route chunks in rounds
    beats = header_beats(tile, layer, last, lengths, steps, bad_check, bad_sync)
    position = {key: 0 for key in chunks}
    for key in chunk_routes(lengths):
        beats.append(chunks[key][position[key]])
        position[key] += 1

    # Override header lengths after routing
    if header_length:
        for (component, substream), value in header_length.items():
            lengths[component][substream] = value
        beats[:6] = header_beats(tile, layer, last, lengths, steps, bad_check, bad_sync)

    if header_only:
        beats = beats[:6]
    if drop_beats:
        beats = beats[:-drop_beats]
    if extra_beats:
        beats = beats + list(extra_beats)
    return [(data, index == len(beats) - 1) for index, data in enumerate(beats)]


def encode_tile(image, tile, layer_steps, layer_options=None, skip_layers=(),
                first_deltas=None, statistics=None):
    """Encode an image as layers; the tile ends on the last entry of layer_steps."""
    layer_options = layer_options or {}
    target = image_planes(image)
    current = [[0] * (TILE_SIZE * TILE_SIZE) for _ in range(COMPONENTS)]
    beats = []
    for layer, steps in enumerate(layer_steps):
        if layer == 0 and first_deltas is not None:
            deltas = first_deltas
            for component in range(COMPONENTS):
                for offset in range(TILE_SIZE * TILE_SIZE):
                    step = steps[component][subband(offset // TILE_SIZE, offset % TILE_SIZE)]
                    current[component][offset] = wrap16(deltas[component][offset] * step)
        else:
            deltas = layer_deltas(target, current, steps)
        if layer in skip_layers:
            continue
        options = dict(layer_options.get(layer, {}))
        number = options.pop("tile", tile)
        layer_number = options.pop("layer", layer)
        last = options.pop("last", layer == len(layer_steps) - 1)
        beats += encode_layer(number, layer_number, last, deltas, steps, statistics, **options)
    return beats
