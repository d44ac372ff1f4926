"""Tile decoder reference model"""

SYNC_WORD = 0xD57AC31E964BE02F
HEADER_BEATS = 6
MAX_CHUNKS = 64
CHUNK_BITS = 128
TILE_SIZE = 64
COMPONENTS = 3
SUBSTREAMS = 8
DELTAS = 512
PIXEL_BEATS = 1024

ROW_ORDER = (list(range(0, 64, 8)) + list(range(4, 64, 8))
             + list(range(2, 64, 4)) + list(range(1, 64, 2)))

COUNTER_NAMES = ("ERR_SYNC", "ERR_CHECK", "ERR_LENGTH", "ERR_SEQUENCE",
                 "ERR_PACKET", "ERR_DECODE")


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def wrap12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


# Subbands

def position_level(index):
    if index % 2:
        return 1
    if index % 4 == 2:
        return 2
    if index % 8 == 4:
        return 3
    return 4


def subband(row, column):
    row_level = position_level(row)
    column_level = position_level(column)
    level = min(row_level, column_level)
    if level == 4:
        return 0
    first = {3: 1, 2: 4, 1: 7}[level]
    if column_level == level and row_level > level:
        return first
    if row_level == level and column_level > level:
        return first + 1
    return first + 2


def delta_position(substream, n):
    """Row and column of delta n of a substream."""
    return ROW_ORDER[n // 8], 8 * (n % 8) + substream


# Delta mapping

def map_delta(delta):
    return 2 * delta if delta >= 0 else -2 * delta - 1


def unmap_index(index):
    # Keep the low 12 bits, as a 12-bit delta port would.
    delta = index >> 1 if index % 2 == 0 else -(index >> 1) - 1
    return wrap12(delta)


def adapt_rice(k, quotient):
    if quotient == 0:
        return max(k - 1, 0)
    if quotient == 1:
        return k
    return min(k + 1, 11)


# Substream decoder

class BitReader:
    def __init__(self, bits):
        self.bits = bits
        self.length = len(bits)
        self.position = 0
        self.past_end = False

    def read(self, count):
        if count == 0:
            return 0
        end = self.position + count
        if end > self.length:
            self.past_end = True
        text = self.bits[self.position:end].ljust(count, "0")
        self.position = end
        return int(text, 2)


def read_value_code(reader, k):
    """Return (x or None, escape delta or None, quotient)."""
    quotient = 0
    while quotient < 12 and reader.read(1) == 1:
        quotient += 1
    if quotient == 12:
        return None, wrap12(reader.read(12)), 12
    low = reader.read(k)
    return (quotient << k) | low, None, quotient


def decode_substream(bits):
    """Decode 512 deltas; return (deltas, needed bits past the end)."""
    reader = BitReader(bits)
    k = 2
    run_k = 0
    run_mode = False
    deltas = []
    while len(deltas) < DELTAS:

        # Decode value mode
        if not run_mode:
            index, escape, quotient = read_value_code(reader, k)
            delta = escape if index is None else unmap_index(index)
            deltas.append(delta)
            k = adapt_rice(k, quotient)
            if delta == 0 and k == 0:
                run_mode = True
                run_k = 0
            continue

        # Decode full run
        if reader.read(1) == 0:
            deltas.extend([0] * (1 << run_k))
            run_k = min(run_k + 1, 6)
            continue

        # Decode run end
        index, escape, quotient = read_value_code(reader, k)
        delta = escape if index is None else unmap_index(index + 1)
        zeros = reader.read(run_k)
        deltas.extend([0] * zeros + [delta])
        k = adapt_rice(k, quotient)
        if run_k == 0:
            run_mode = False
        else:
            run_k -= 1

    return deltas[:DELTAS], reader.past_end


# Substream encoder

def value_code(index, k, delta):
    """Return (bits, quotient) of a value code; delta is used for an escape."""
    quotient = index >> k
    if quotient >= 12:
        return "1" * 12 + format(delta & 0xFFF, "012b"), 12
    low = format(index & ((1 << k) - 1), "0%db" % k) if k else ""
    return "1" * quotient + "0" + low, quotient


def encode_substream(deltas, statistics=None):
    """Encode 512 deltas into a bit string."""
    for delta in deltas:
        if not -2048 <= delta <= 2047:
            raise ValueError("delta %d outside -2048..2047" % delta)
    if statistics is None:
        statistics = {}
    statistics.setdefault("escapes", 0)
    statistics.setdefault("run_end_escapes", 0)
    statistics.setdefault("longest_code", 0)
    pieces = []
    k = 2
    run_k = 0
    run_mode = False
    position = 0
    while position < DELTAS:

        # Encode value mode
        if not run_mode:
            delta = deltas[position]
            code, quotient = value_code(map_delta(delta), k, delta)
            pieces.append(code)
            statistics["longest_code"] = max(statistics["longest_code"], len(code))
            if quotient == 12:
                statistics["escapes"] += 1
            position += 1
            k = adapt_rice(k, quotient)
            if delta == 0 and k == 0:
                run_mode = True
                run_k = 0
            continue

        # Count zeros before the next nonzero delta
        next_nonzero = position
        while next_nonzero < DELTAS and deltas[next_nonzero] == 0:
            next_nonzero += 1
        zeros = next_nonzero - position

        # Encode full run
        if next_nonzero == DELTAS or zeros >= (1 << run_k):
            pieces.append("0")
            position += 1 << run_k
            run_k = min(run_k + 1, 6)
            continue

        # Encode run end
        delta = deltas[next_nonzero]
        code, quotient = value_code(map_delta(delta) - 1, k, delta)
        length_bits = format(zeros, "0%db" % run_k) if run_k else ""
        pieces.append("1" + code + length_bits)
        statistics["longest_code"] = max(statistics["longest_code"],
                                         1 + len(code) + run_k)
        if quotient == 12:
            statistics["escapes"] += 1
            statistics["run_end_escapes"] += 1
        position = next_nonzero + 1
        k = adapt_rice(k, quotient)
        if run_k == 0:
            run_mode = False
        else:
            run_k -= 1

    return "".join(pieces)


def pack_chunks(bits):
    """Pad a bit string with zeros and cut it into 128-bit chunks."""
    count = -(-len(bits) // CHUNK_BITS)
    padded = bits.ljust(count * CHUNK_BITS, "0")
    return [int(padded[i * CHUNK_BITS:(i + 1) * CHUNK_BITS], 2) for i in range(count)]


def chunk_bits(chunks):
    return "".join(format(chunk, "0128b") for chunk in chunks)


# Inverse and forward 5/3 lifting

def inverse_line(line):
    half = len(line) // 2
    even = line[0::2]
    odd = line[1::2]
    e = []
    for n in range(half):
        before = odd[n - 1] if n > 0 else odd[0]
        e.append(wrap16(even[n] - ((before + odd[n] + 2) >> 2)))
    result = []
    for n in range(half):
        after = e[n + 1] if n + 1 < half else e[half - 1]
        result.append(e[n])
        result.append(wrap16(odd[n] + ((e[n] + after) >> 1)))
    return result


def forward_line(line):
    size = len(line)
    half = size // 2
    detail = []
    for n in range(half):
        right = line[2 * n + 2] if 2 * n + 2 < size else line[size - 2]
        detail.append(wrap16(line[2 * n + 1] - ((line[2 * n] + right) >> 1)))
    result = []
    for n in range(half):
        before = detail[n - 1] if n > 0 else detail[0]
        result.append(wrap16(line[2 * n] + ((before + detail[n] + 2) >> 2)))
        result.append(detail[n])
    return result


def vertical_pass(plane, stride, transform):
    indices = range(0, TILE_SIZE, stride)
    for column in indices:
        line = transform([plane[row * TILE_SIZE + column] for row in indices])
        for value, row in zip(line, indices):
            plane[row * TILE_SIZE + column] = value


def horizontal_pass(plane, stride, transform):
    indices = range(0, TILE_SIZE, stride)
    for row in indices:
        base = row * TILE_SIZE
        line = transform([plane[base + column] for column in indices])
        for value, column in zip(line, indices):
            plane[base + column] = value


def inverse_wavelet(plane):
    """Three-level inverse 5/3 of a 64 x 64 plane (row-major list), in place."""
    for level in (3, 2, 1):
        stride = 1 << (level - 1)
        vertical_pass(plane, stride, inverse_line)
        horizontal_pass(plane, stride, inverse_line)
    return plane


def forward_wavelet(plane):
    for level in (1, 2, 3):
        stride = 1 << (level - 1)
        horizontal_pass(plane, stride, forward_line)
        vertical_pass(plane, stride, forward_line)
    return plane


# Color conversion

def clamp8(value):
    return 0 if value < 0 else 255 if value > 255 else value


def ycocg_to_rgb_unclamped(y, co, cg):
    t = y - (cg >> 1)
    green = cg + t
    blue = t - (co >> 1)
    red = blue + co
    return red, green, blue


def ycocg_to_rgb(y, co, cg):
    return tuple(clamp8(value) for value in ycocg_to_rgb_unclamped(y, co, cg))


def clamped_samples(planes):
    count = 0
    for y, co, cg in zip(*planes):
        count += sum(not 0 <= value <= 255 for value in ycocg_to_rgb_unclamped(y, co, cg))
    return count


def rgb_to_ycocg(red, green, blue):
    co = red - blue
    t = blue + (co >> 1)
    cg = green - t
    y = t + (cg >> 1)
    return y, co, cg


def pixel_beats(planes, marked):
    """Return the 1024 output beats of a tile as (flags, data)."""
    beats = []
    for index in range(PIXEL_BEATS):
        row = index // 16
        data = 0
        for p in range(4):
            offset = row * TILE_SIZE + 4 * (index % 16) + p
            red, green, blue = ycocg_to_rgb(planes[0][offset], planes[1][offset],
                                            planes[2][offset])
            data |= ((red << 16) | (green << 8) | blue) << (32 * p)
        flags = 0
        if index == PIXEL_BEATS - 1:
            flags |= 1
        if index == 0:
            flags |= 2
        if marked:
            flags |= 4
        beats.append((flags, data))
    return beats


# Header fields

def halfword_xor(beats):
    value = 0
    for beat in beats:
        for i in range(8):
            value ^= (beat >> (16 * i)) & 0xFFFF
    return value


def parse_header(beats):
    first = beats[0]
    header = {
        "sync": first >> 64,
        "tile": (first >> 48) & 0xFFFF,
        "layer": (first >> 40) & 0xFF,
        "last": (first >> 32) & 1,
        "check_ok": halfword_xor(beats) == 0,
    }
    length_words = [beats[1] >> 64, beats[1] & ((1 << 64) - 1), beats[2] >> 64]
    header["lengths"] = [[(word >> (56 - 8 * j)) & 0xFF for j in range(SUBSTREAMS)]
                         for word in length_words]
    header["steps"] = [[(beats[3 + c] >> (120 - 8 * b)) & 0xFF for b in range(10)]
                       for c in range(COMPONENTS)]
    return header


def chunk_routes(lengths):
    """(component, substream) of every chunk beat, in stream order."""
    routes = []
    for component in range(COMPONENTS):
        rounds = max(lengths[component]) if lengths[component] else 0
        for r in range(rounds):
            for substream in range(SUBSTREAMS):
                if lengths[component][substream] > r:
                    routes.append((component, substream))
    return routes


# Decoder

class TileDecoder:
    """Port-level model of the decoder, fed one input beat at a time."""

    def __init__(self):
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.tile_count = 0
        self.last_tile = 0
        self.output = []
        self.state = "hunt"
        self.header_beats = []
        self.header = None
        self.routes = []
        self.chunks = {}
        self.received = 0
        self.tile = None
        self.clamped = 0

    # Registers

    def registers(self):
        values = [self.tile_count]
        values += [self.counters[name] for name in COUNTER_NAMES]
        values.append(self.last_tile)
        return values

    def snapshot(self):
        """Comparable copy of the whole state, for equivalence checks."""
        tile = None
        if self.tile is not None:
            tile = (self.tile["number"], self.tile["layer"], self.tile["marked"],
                    tuple(tuple(plane) for plane in self.tile["planes"]))
        chunks = tuple(sorted((key, tuple(value)) for key, value in self.chunks.items()))
        return (tuple(self.registers()), tuple(self.output), self.state,
                tuple(self.header_beats), repr(self.header), tuple(self.routes),
                chunks, self.received, tile)

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, 0xFFFF)
        if self.tile is not None:
            self.tile["marked"] = True

    # Beat input

    def beat(self, data, last):
        handler = {
            "hunt": self.hunt_beat,
            "start": self.start_beat,
            "header": self.header_beat,
            "chunks": self.chunk_beat,
            "discard": self.discard_beat,
        }[self.state]
        handler(data, last)

    def run(self, beats):
        for data, last in beats:
            self.beat(data, last)
        return self

    def hunt_beat(self, data, last):
        if data >> 64 == SYNC_WORD:
            self.state = "header"
            self.header_beats = []
            self.header_beat(data, last)
        elif last:
            self.state = "start"

    def start_beat(self, data, last):
        if data >> 64 == SYNC_WORD:
            self.state = "header"
            self.header_beats = []
            self.header_beat(data, last)
            return
        self.count("ERR_SYNC")
        self.state = "hunt"
        self.hunt_beat(data, last)

    def discard_beat(self, data, last):
        if last:
            self.state = "start"

    def header_beat(self, data, last):
        self.header_beats.append(data)

        # Cut header
        if len(self.header_beats) < HEADER_BEATS:
            if last:
                self.count("ERR_PACKET")
                self.state = "start"
            return

        header = parse_header(self.header_beats)
        error = None
        if not header["check_ok"]:
            error = "ERR_CHECK"
        elif max(max(row) for row in header["lengths"]) > MAX_CHUNKS:
            error = "ERR_LENGTH"
        elif self.tile is not None:
            if header["tile"] != self.tile["number"] or header["layer"] != self.tile["layer"] + 1:
                error = "ERR_SEQUENCE"
        elif header["layer"] != 0:
            error = "ERR_SEQUENCE"

        # End tile on a header error
        if error is not None:
            self.count(error)
            self.end_tile()
            if error != "ERR_SEQUENCE" or header["layer"] != 0:
                self.state = "start" if last else "discard"
                return

        # Start tile on layer 0
        if header["layer"] == 0:
            self.tile = {"number": header["tile"], "layer": -1, "marked": False,
                         "planes": [[0] * (TILE_SIZE * TILE_SIZE) for _ in range(COMPONENTS)]}

        self.header = header
        self.routes = chunk_routes(header["lengths"])
        self.chunks = {}
        self.received = 0
        self.state = "chunks"
        self.accept_chunks(last)

    def chunk_beat(self, data, last):
        component, substream = self.routes[self.received]
        self.chunks.setdefault((component, substream), []).append(data)
        self.received += 1
        self.accept_chunks(last)

    def accept_chunks(self, last):
        done = self.received == len(self.routes)

        # Take early end
        if last and not done:
            self.count("ERR_PACKET")
            self.decode_layer()
            self.state = "start"
            return

        if not done:
            return

        # Take late end
        if not last:
            self.count("ERR_PACKET")
            self.decode_layer()
            self.state = "discard"
            return

        self.decode_layer()
        self.state = "start"

    # Layer pass

    def decode_layer(self):
        header = self.header
        tile = self.tile
        first = header["layer"] == 0
        decode_error = False
        for component in range(COMPONENTS):
            plane = tile["planes"][component]
            steps = header["steps"][component]
            for substream in range(SUBSTREAMS):
                length = header["lengths"][component][substream]
                if length == 0:
                    deltas = [0] * DELTAS
                else:
                    received = self.chunks.get((component, substream), [])
                    chunks = received + [0] * (length - len(received))
                    deltas, past_end = decode_substream(chunk_bits(chunks))
                    decode_error |= past_end
                for n, delta in enumerate(deltas):
                    row, column = delta_position(substream, n)
                    offset = row * TILE_SIZE + column
                    product = delta * steps[subband(row, column)]
                    plane[offset] = wrap16(product if first else plane[offset] + product)
        tile["layer"] = header["layer"]
        if decode_error:
            self.count("ERR_DECODE")
        if header["last"]:
            self.end_tile()

    # Tile output

    def end_tile(self):
        tile = self.tile
        if tile is None:
            return
        self.tile = None
        planes = [inverse_wavelet(list(plane)) for plane in tile["planes"]]
        self.output.extend(pixel_beats(planes, tile["marked"]))
        self.clamped += clamped_samples(planes)
        self.tile_count = (self.tile_count + 1) & 0xFFFFFFFF
        self.last_tile = tile["number"] | (int(tile["marked"]) << 16)


def decode_stream(beats):
    """Decode a beat list from hunting; return the decoder."""
    return TileDecoder().run(beats)
