# Faujasite-LIC reference encoder

LINE_WIDTH = 2048
STRIPE_WIDTH = 128
STRIPES = 16
BITPLANES = 12
WEIGHT_GROUPS = 4
FIFO_WORDS = 512
SYNC = 0xFA57
BUDGET_START = 96
BYPASS_PROBABILITY = 32768

LANES = 2


def streams_per_lane(lanes):
    return STRIPES // lanes


def context_bits(lanes):
    return 9 - 4 - (streams_per_lane(lanes).bit_length() - 1)


def region_words(lanes):
    return FIFO_WORDS // streams_per_lane(lanes)


REGION_WORDS = region_words(LANES)

SQUASH_TABLE = (
    255, 360, 508, 716, 1008, 1417, 1986, 2774, 3855, 5322, 7282, 9845, 13107,
    17118, 21845, 27146, 32768, 38390, 43691, 48418, 52429, 55691, 58254,
    60214, 61681, 62762, 63550, 64119, 64528, 64820, 65028, 65176, 65281,
)


def clamp(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


# Probability and mixer arithmetic

def log_linear(value):
    m = value.bit_length() - 1
    return 256 * m + (((value << (15 - m)) >> 7) & 255)


def _stretch_exact(p):
    return clamp(log_linear(p) - log_linear(65536 - p), -2047, 2047)


STRETCH_TABLE = [0] + [_stretch_exact(p) for p in range(1, 65536)]


def stretch(p):
    return STRETCH_TABLE[p]


def squash(x):
    index = (x + 2048) >> 7
    fraction = (x + 2048) & 127
    low = SQUASH_TABLE[index]
    q = low + (((SQUASH_TABLE[index + 1] - low) * fraction) >> 7)
    return clamp(q, 256, 65280)


def update_probability(p, n, bit):
    shift = min(n, 6) + 1
    if bit:
        p += (65536 - p) >> shift
    else:
        p -= p >> shift
    return p, min(n + 1, 15)


def mix(weights, inputs):
    total = weights[0] * inputs[0] + weights[1] * inputs[1] + weights[2] * inputs[2]
    return clamp(total >> 14, -2047, 2047)


def update_weights(weights, count, inputs, pmix, bit):
    error = ((bit << 16) - pmix) >> 4
    shift = 12 + min(count >> 2, 2)
    new_weights = [clamp(w + ((s * error) >> shift), -32768, 32767)
                   for w, s in zip(weights, inputs)]
    return new_weights, min(count + 1, 15)


# Range coder
# A segment's budget gains a bit with every decision and loses eight with every
# byte shifted out. Once it is negative, decisions are coded at one half, so that
# both ends follow it without side information.

class RangeEncoder:
    def __init__(self):
        self.low = 0
        self.range = 0xFFFFFFFF
        self.cache = 0
        self.pending = 1
        self.budget = BUDGET_START
        self.bypassed = 0
        self.output = bytearray()
        self.longest_run = 0
        self.longest_carry_run = 0
        self.byte_counts = []

    def encode(self, bit, pmix):
        if self.budget < 0:
            pmix = BYPASS_PROBABILITY
            self.bypassed += 1
        bound = (self.range >> 16) * pmix
        if bit:
            self.range = bound
        else:
            self.low += bound
            self.range -= bound
        self.budget += 1
        while self.range < 0x1000000:
            self.range <<= 8
            self.shift_low()
            self.budget -= 8
        self.byte_counts.append(len(self.output))

    def shift_low(self):
        low = self.low
        if low < 0xFF000000 or low >= 0x100000000:
            carry = low >> 32
            self.output.append((self.cache + carry) & 255)
            if self.pending > 1:
                self.output.extend(bytes([(0xFF + carry) & 255]) * (self.pending - 1))
            if self.pending > self.longest_run:
                self.longest_run = self.pending
            if carry and self.pending > self.longest_carry_run:
                self.longest_carry_run = self.pending
            self.cache = (low >> 24) & 255
            self.pending = 0
        self.pending += 1
        assert self.pending < 4096, "pending count overflows 12 bits"
        self.low = (low & 0xFFFFFF) << 8

    def flush(self):
        for _ in range(5):
            self.shift_low()


class RangeDecoder:
    def __init__(self, data):
        self.data = data
        self.position = 0
        self.range = 0xFFFFFFFF
        self.budget = BUDGET_START
        self.code = 0
        for _ in range(5):
            self.code = ((self.code << 8) | self.next_byte()) & 0xFFFFFFFF

    def next_byte(self):
        position = self.position
        self.position += 1
        if position < len(self.data):
            return self.data[position]
        return 0

    def decode(self, pmix):
        if self.budget < 0:
            pmix = BYPASS_PROBABILITY
        bound = (self.range >> 16) * pmix
        if self.code < bound:
            self.range = bound
            bit = 1
        else:
            self.code -= bound
            self.range -= bound
            bit = 0
        self.budget += 1
        while self.range < 0x1000000:
            self.range <<= 8
            self.code = (self.code << 8) | self.next_byte()
            self.budget -= 8
        return bit


# Per-stream state

class StreamState:
    def __init__(self, lanes=LANES):
        self.context_bits = context_bits(lanes)
        self.restart()

    def restart(self):
        entries = BITPLANES << self.context_bits
        self.activity_p = [32768] * entries
        self.activity_n = [0] * entries
        self.sign_p = [32768] * entries
        self.sign_n = [0] * entries
        self.bitplane_p = [32768] * BITPLANES
        self.bitplane_n = [0] * BITPLANES
        self.weights = [[8192, 8192, 8192] for _ in range(WEIGHT_GROUPS)]
        self.weight_counts = [0] * WEIGHT_GROUPS
        self.rows_above = 0
        self.above = None
        self.above2 = None


def map_residual(sample, pred):
    r = ((sample - pred + 2048) & 4095) - 2048
    return 2 * r if r >= 0 else -2 * r - 1


def unmap_residual(z, pred):
    r = z >> 1 if not z & 1 else -((z + 1) >> 1)
    return (pred + r) & 4095


def predict(column, rows_above, samples, signs, classes, above, above2):
    """Return pred, ctx_act and ctx_sign of one pixel of a stream line."""
    c = column

    # Take W and WW from the current line
    if c == 0:
        if rows_above:
            w, sign_w, class_w = above[0][0], above[1][0], above[2][0]
        else:
            w = sign_w = class_w = 0
        ww = w
    else:
        w, sign_w, class_w = samples[c - 1], signs[c - 1], classes[c - 1]
        ww = samples[c - 2] if c >= 2 else w

    # Take the neighbours above, with edge substitutes
    if rows_above == 0:
        n = nw = ne = nn = nne = w
        sign_n = sign_ne = sign_w
        class_n = class_w
    else:
        row, row_signs, row_classes = above
        n, sign_n, class_n = row[c], row_signs[c], row_classes[c]
        nw = row[c - 1] if c else n
        if c < STRIPE_WIDTH - 1:
            ne, sign_ne = row[c + 1], row_signs[c + 1]
        else:
            ne, sign_ne = n, sign_n
        if rows_above == 1:
            nn, nne = n, ne
        else:
            row2 = above2[0]
            nn = row2[c]
            nne = row2[c + 1] if c < STRIPE_WIDTH - 1 else nn

    # Form the gradient-adjusted prediction
    dh = abs(w - ww) + abs(n - nw) + abs(n - ne)
    dv = abs(w - nw) + abs(n - nn) + abs(ne - nne)
    t16 = 8 * (w + n) + 4 * (ne - nw)
    if dv - dh > 80:
        p16 = 16 * w
    elif dh - dv > 80:
        p16 = 16 * n
    elif dv - dh > 32:
        p16 = t16 // 2 + 8 * w
    elif dv - dh > 8:
        p16 = 3 * t16 // 4 + 4 * w
    elif dh - dv > 32:
        p16 = t16 // 2 + 8 * n
    elif dh - dv > 8:
        p16 = 3 * t16 // 4 + 4 * n
    else:
        p16 = t16
    pred = clamp((p16 + 8) >> 4, 0, 4095)

    # Form the contexts
    ctx_act = min(7, ((dh + dv).bit_length() + class_w + class_n) >> 1)
    ctx_sign = (sign_w << 2) | (sign_n << 1) | sign_ne
    return pred, ctx_act, ctx_sign


def code_line(state, channel):
    """Code or decode one stream line. The channel picks every decision bit."""
    samples = [0] * STRIPE_WIDTH
    signs = [0] * STRIPE_WIDTH
    classes = [0] * STRIPE_WIDTH
    rows_above = state.rows_above
    above = state.above
    above2 = state.above2
    activity_p, activity_n = state.activity_p, state.activity_n
    sign_p, sign_n = state.sign_p, state.sign_n
    bitplane_p, bitplane_n = state.bitplane_p, state.bitplane_n
    weights, weight_counts = state.weights, state.weight_counts
    stretch_table = STRETCH_TABLE
    squash_table = SQUASH_TABLE
    channel_bit = channel.bit
    bits = state.context_bits
    drop = 3 - bits

    for c in range(STRIPE_WIDTH):
        pred, ctx_act, ctx_sign = predict(c, rows_above, samples, signs, classes,
                                          above, above2)
        channel.begin_pixel(c, pred)
        z = 0
        for b in range(BITPLANES - 1, -1, -1):

            # Read the three models
            index_a = (b << bits) | (ctx_act >> drop)
            index_s = (b << bits) | (ctx_sign >> drop)
            pa, na = activity_p[index_a], activity_n[index_a]
            ps, ns = sign_p[index_s], sign_n[index_s]
            pb, nb = bitplane_p[b], bitplane_n[b]
            s0, s1, s2 = stretch_table[pa], stretch_table[ps], stretch_table[pb]

            # Mix and squash
            group = b // 3
            w = weights[group]
            x = (w[0] * s0 + w[1] * s1 + w[2] * s2) >> 14
            x = -2047 if x < -2047 else 2047 if x > 2047 else x
            index = (x + 2048) >> 7
            low = squash_table[index]
            q = low + (((squash_table[index + 1] - low) * ((x + 2048) & 127)) >> 7)
            pmix = 256 if q < 256 else 65280 if q > 65280 else q

            d = channel_bit(b, pmix)
            z |= d << b

            # Update the models
            activity_p[index_a], activity_n[index_a] = update_probability(pa, na, d)
            sign_p[index_s], sign_n[index_s] = update_probability(ps, ns, d)
            bitplane_p[b], bitplane_n[b] = update_probability(pb, nb, d)

            # Update the weight set
            count = weight_counts[group]
            error = ((d << 16) - pmix) >> 4
            shift = 12 + min(count >> 2, 2)
            w[0] = clamp(w[0] + ((s0 * error) >> shift), -32768, 32767)
            w[1] = clamp(w[1] + ((s1 * error) >> shift), -32768, 32767)
            w[2] = clamp(w[2] + ((s2 * error) >> shift), -32768, 32767)
            weight_counts[group] = min(count + 1, 15)

        samples[c] = unmap_residual(z, pred)
        signs[c] = z & 1
        classes[c] = z.bit_length() >> 1

    state.above2 = above
    state.above = (samples, signs, classes)
    state.rows_above = min(rows_above + 1, 2)
    return samples


class EncodeChannel:
    def __init__(self, samples):
        self.samples = samples
        self.encoder = RangeEncoder()
        self.z = 0

    def begin_pixel(self, column, pred):
        self.z = map_residual(self.samples[column], pred)

    def bit(self, b, pmix):
        d = (self.z >> b) & 1
        self.encoder.encode(d, pmix)
        return d


class DecodeChannel:
    def __init__(self, data):
        self.decoder = RangeDecoder(data)

    def begin_pixel(self, column, pred):
        pass

    def bit(self, b, pmix):
        return self.decoder.decode(pmix)


def encode_stream_line(state, samples):
    channel = EncodeChannel(samples)
    decoded = code_line(state, channel)
    assert decoded == list(samples)
    channel.encoder.flush()
    return channel.encoder


def decode_stream_line(state, data):
    return code_line(state, DecodeChannel(data))


# Segment packing and headers

def pack_bytes(data):
    pad = (-len(data)) % 4
    padded = bytes(data) + bytes(pad)
    words = [int.from_bytes(padded[i:i + 4], "big") for i in range(0, len(padded), 4)]
    return words, pad


def unpack_words(words):
    return b"".join(word.to_bytes(4, "big") for word in words)


def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def header_crc(word0, word1):
    return crc8(word0.to_bytes(4, "big") + (word1 >> 8).to_bytes(3, "big"))


def make_header(stripe, frame_start, restart, lost, length, frame, line, pad):
    word0 = (SYNC << 16) | (stripe << 12) | (frame_start << 11) | (restart << 10) \
        | (lost << 9) | length
    word1 = ((frame & 0xFF) << 24) | ((line & 0xFFF) << 12) | (pad << 10)
    return [word0, word1 | header_crc(word0, word1)]


def parse_header(word0, word1, lanes=LANES):
    """Return the header fields, or None where the words are no valid header."""
    if word0 >> 16 != SYNC or word0 & 0x100 or word1 & 0x300:
        return None
    length = word0 & 0xFF
    if length > region_words(lanes) or header_crc(word0, word1) != word1 & 0xFF:
        return None
    return {
        "stripe": (word0 >> 12) & 0xF,
        "frame_start": (word0 >> 11) & 1,
        "restart": (word0 >> 10) & 1,
        "lost": (word0 >> 9) & 1,
        "length": length,
        "frame": word1 >> 24,
        "line": (word1 >> 12) & 0xFFF,
        "pad": (word1 >> 10) & 3,
    }


# Line assembly from pixel events

class CodedLine:
    def __init__(self, frame, line, frame_start, samples):
        self.frame = frame
        self.line = line
        self.frame_start = frame_start
        self.samples = samples


def assemble_lines(events):
    """Turn (frame_start, line_start, sample) events into the coded lines."""
    lines = []
    status = {"short_line": 0, "long_line": 0, "discarded_pixels": 0}
    frame = -1
    line_number = 0
    current = None
    frame_fresh = False

    for frame_start, line_start, sample in events:
        if line_start:
            if current is not None and len(current) < LINE_WIDTH:
                status["short_line"] += 1
            if frame_start:
                frame += 1
                line_number = 0
                frame_fresh = True
            elif frame < 0:
                status["discarded_pixels"] += 1
                continue
            else:
                line_number += 1
            current = [sample]
            current_frame, current_line = frame, line_number
            continue

        if current is None:
            status["discarded_pixels"] += 1
        elif len(current) < LINE_WIDTH:
            current.append(sample)
            if len(current) == LINE_WIDTH:
                lines.append(CodedLine(current_frame & 0xFF, current_line & 0xFFF,
                                       int(frame_fresh), current))
                frame_fresh = False
        else:
            status["long_line"] += 1
            status["discarded_pixels"] += 1
    return lines, status


# Encoder

class EncodeResult:
    def __init__(self):
        self.words = []
        self.line_words = []
        self.segments = []
        self.longest_run = 0
        self.longest_carry_run = 0
        self.largest_segment = 0
        self.bypassed = 0
        self.byte_counts = {}


def encode_lines(lines, lost=(), discarded=(), lanes=LANES):
    """Code the lines. lost and discarded hold (frame, line, stripe) keys to force a loss."""
    result = EncodeResult()
    states = [StreamState(lanes) for _ in range(STRIPES)]
    region = region_words(lanes)
    restart_next = [False] * STRIPES

    for coded in lines:
        line_start = len(result.words)
        for stripe in range(STRIPES):
            state = states[stripe]
            restart = int(restart_next[stripe])
            if restart or coded.frame_start:
                state.restart()
            restart_next[stripe] = False

            first = stripe * STRIPE_WIDTH
            encoder = encode_stream_line(state, coded.samples[first:first + STRIPE_WIDTH])
            data, pad = pack_bytes(encoder.output)
            result.longest_run = max(result.longest_run, encoder.longest_run)
            result.longest_carry_run = max(result.longest_carry_run, encoder.longest_carry_run)
            result.largest_segment = max(result.largest_segment, len(data))
            result.bypassed += encoder.bypassed

            key = (coded.frame, coded.line, stripe)
            result.byte_counts[key] = (encoder.byte_counts, len(encoder.output))
            if key in discarded:
                restart_next[stripe] = True
                continue
            is_lost = key in lost or len(data) > region
            if is_lost:
                restart_next[stripe] = True
                data, pad = [], 0
            header = make_header(stripe, coded.frame_start, restart, int(is_lost),
                                 len(data), coded.frame, coded.line, pad)
            result.segments.append((key, len(data), encoder.longest_run))
            result.words.extend(header)
            result.words.extend(data)
        result.line_words.append(len(result.words) - line_start)
    return result


def encode_events(events, lost=(), discarded=(), lanes=LANES):
    lines, status = assemble_lines(events)
    result = encode_lines(lines, lost, discarded, lanes)
    result.lines = lines
    result.status = status
    return result
