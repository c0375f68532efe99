SEEDS = (0x1DBFBC, 0x0607BB, 0x1EC760, 0x18C0DB, 0x010F12, 0x19CFC9, 0x0277CE, 0x1BB807)
TAPS = 0x210125
STATE_MASK = 0x7FFFFF

MARKER_SKP = 1
MARKER_EIEOS = 2
MARKER_SDS = 3

SYMBOL_EIEOS = 0x00
SYMBOL_SKP = 0xAA
SYMBOL_SDS = 0xE1
SYMBOL_TS1 = 0x1E
SYMBOL_EIOS = 0x66
SKP_END_SYMBOLS = (0xE1, 0x78)

HEADER_DATA = "01"
HEADER_ORDERED_SET = "10"

BLOCK_BITS = 130


def keystream(state, count=128):
    """Return (bits, state): the next count scrambler bits as an integer, bit i used first."""
    bits = 0
    for i in range(count):
        out = (state >> 22) & 1
        bits |= out << i
        state = (state << 1) & STATE_MASK
        if out:
            state ^= TAPS
    return bits, state


def seed(lane_number):
    return SEEDS[lane_number % 8]


def eieos_payload(rate_f16):
    if rate_f16:
        return bytes([0x00, 0x00, 0xFF, 0xFF] * 4)
    return bytes([0x00] * 4 + [0xFF] * 4) * 2


def eieos_head(rate_f16):
    """Pattern that the block aligner looks for, in received order."""
    if rate_f16:
        return HEADER_ORDERED_SET + ("0" * 16 + "1" * 16) * 2
    return HEADER_ORDERED_SET + "0" * 32 + "1" * 32


def to_bits(value, count):
    """Integer to a string of count bits in received order (bit 0 first)."""
    return format(value, "0%db" % count)[::-1]


def from_bits(text):
    return int(text[::-1], 2) if text else 0


def words_to_bits(words):
    return "".join(format(word, "032b")[::-1] for word in words)


def bits_to_words(text):
    """Cut a bit string into 32-bit PIPE words, dropping a partial last word."""
    return [from_bits(text[32 * i:32 * i + 32]) for i in range(len(text) // 32)]


class LaneEncoder:
    """Transmit side of one lane. Blocks are tuples, see encode()."""

    def __init__(self, lane_number, rate_f16=False):
        self.lane_number = lane_number
        self.rate_f16 = rate_f16
        self.state = seed(lane_number)

    def encode(self, block):
        kind = block[0]

        if kind in ("data", "error"):
            plain = int.from_bytes(block[1], "little")
            mask, self.state = keystream(self.state)
            header = HEADER_DATA if kind == "data" else block[2]
            return header + to_bits(plain ^ mask, 128)

        if kind == "skp":
            symbols = block[1]
            end = block[2] if len(block) > 2 else 0xE1
            payload = [SYMBOL_SKP] * (symbols - 4) + [end, 0x00, 0x00, 0x00]
            return HEADER_ORDERED_SET + to_bits(int.from_bytes(bytes(payload), "little"), 8 * symbols)

        if kind == "eieos":
            payload = eieos_payload(self.rate_f16)
            self.state = seed(self.lane_number)
        elif kind == "sds":
            payload = bytes([SYMBOL_SDS] + [0x55] * 15)
            _, self.state = keystream(self.state)
        elif kind == "ts1":
            payload = bytes([SYMBOL_TS1, 0x00, 0x00, 0x00, 0x00, 0x4A] + [0x4A] * 10)
            _, self.state = keystream(self.state)
        elif kind == "eios":
            payload = bytes([SYMBOL_EIOS] * 16)
            _, self.state = keystream(self.state)
        else:
            raise ValueError("unknown block %r" % (kind,))
        return HEADER_ORDERED_SET + to_bits(int.from_bytes(payload, "little"), 128)

    def encode_all(self, blocks):
        return "".join(self.encode(block) for block in blocks)


class LaneEvent:
    """One lane_ output: a payload word, a marker, or a change of block lock.

    end is the bit position just after the block that produced the event, so the
    event can be tied to the PIPE word that completed it."""

    __slots__ = ("kind", "value", "error", "end")

    def __init__(self, kind, value=0, error=False, end=0):
        self.kind = kind
        self.value = value
        self.error = error
        self.end = end

    def __repr__(self):
        if self.kind == "word":
            return "word(%08x%s @%d)" % (self.value, ", error" if self.error else "", self.end)
        return "%s(%d @%d)" % (self.kind, self.value, self.end)


def receive_lane(bits, lane_number, rate_f16=False):
    """Receive one lane's bit stream (the concatenated valid PIPE words).

    Returns the list of LaneEvent in lane_ order: "lock", "word" (32 bits with
    its error flag), "marker" (code) and "unlock". A partial block at the end of
    the stream is dropped, as on entry to electrical idle."""
    events = []
    pattern = eieos_head(rate_f16)
    position = 0

    while True:
        position = bits.find(pattern, position)
        if position < 0:
            return events
        events.append(LaneEvent("lock", end=position))
        state = seed(lane_number)
        reported = False

        # block loop
        while True:
            if position + BLOCK_BITS > len(bits) and not _skp_fits(bits, position):
                return events
            header = bits[position:position + 2]

            if header == HEADER_ORDERED_SET:
                symbol = from_bits(bits[position + 2:position + 10])

                if symbol == SYMBOL_SKP:
                    groups = _skp_groups(bits, position)
                    if groups is None:
                        return events
                    if groups == 0:
                        position += 2 + 32 * 6
                        events.append(LaneEvent("unlock", end=position))
                        break
                    position += 2 + 32 * groups
                    if not reported:
                        events.append(LaneEvent("marker", MARKER_SKP, end=position))
                        reported = True
                    continue

                position += BLOCK_BITS
                if symbol == SYMBOL_EIEOS:
                    state = seed(lane_number)
                    code = MARKER_EIEOS
                else:
                    _, state = keystream(state)
                    code = MARKER_SDS if symbol == SYMBOL_SDS else 0
                if code and not reported:
                    events.append(LaneEvent("marker", code, end=position))
                    reported = True
                continue

            # data block, or framing error handled as one and then ending the lock
            error = header != HEADER_DATA
            mask, state = keystream(state)
            plain = from_bits(bits[position + 2:position + BLOCK_BITS]) ^ mask
            position += BLOCK_BITS
            for j in range(4):
                events.append(LaneEvent("word", (plain >> (32 * j)) & 0xFFFFFFFF, error, position))
            reported = False
            if error:
                events.append(LaneEvent("unlock", end=position))
                break


def _skp_fits(bits, position):
    return bits[position:position + 2] == HEADER_ORDERED_SET and len(bits) >= position + 10 and \
        from_bits(bits[position + 2:position + 10]) == SYMBOL_SKP


def _skp_groups(bits, position):
    """Length of a SKP ordered set in groups of four symbols, 0 when the end symbol
    is missing from the sixth group, None when the stream ends first."""
    for group in range(1, 6):
        start = position + 2 + 32 * group
        if start + 32 > len(bits):
            return None
        if from_bits(bits[start:start + 8]) in SKP_END_SYMBOLS:
            return group + 1
    return 0
