"""8b/10b line code, link symbol streams and the frame CRC."""

from dataclasses import dataclass

SYMBOL_NS = 31.25
K28_5 = 0xBC
K28_1 = 0x3C
K27_7 = 0xFB
K29_7 = 0xFD

# 5b/6b sub-blocks as written abcdei, code used at RD-, code used at RD+
_SIX = {
    0: ("100111", "011000"), 1: ("011101", "100010"), 2: ("101101", "010010"),
    3: ("110001", "110001"), 4: ("110101", "001010"), 5: ("101001", "101001"),
    6: ("011001", "011001"), 7: ("111000", "000111"), 8: ("111001", "000110"),
    9: ("100101", "100101"), 10: ("010101", "010101"), 11: ("110100", "110100"),
    12: ("001101", "001101"), 13: ("101100", "101100"), 14: ("011100", "011100"),
    15: ("010111", "101000"), 16: ("011011", "100100"), 17: ("100011", "100011"),
    18: ("010011", "010011"), 19: ("110010", "110010"), 20: ("001011", "001011"),
    21: ("101010", "101010"), 22: ("011010", "011010"), 23: ("111010", "000101"),
    24: ("110011", "001100"), 25: ("100110", "100110"), 26: ("010110", "010110"),
    27: ("110110", "001001"), 28: ("001110", "001110"), 29: ("101110", "010001"),
    30: ("011110", "100001"), 31: ("101011", "010100"),
}
_SIX_K28 = ("001111", "110000")

# 3b/4b sub-blocks as written fghj
_FOUR = {
    0: ("1011", "0100"), 1: ("1001", "1001"), 2: ("0101", "0101"),
    3: ("1100", "0011"), 4: ("1101", "0010"), 5: ("1010", "1010"),
    6: ("0110", "0110"), 7: ("1110", "0001"),
}
_FOUR_ALT7 = ("0111", "1000")
_FOUR_K = {
    0: ("1011", "0100"), 1: ("0110", "1001"), 2: ("1010", "0101"),
    3: ("1100", "0011"), 4: ("1101", "0010"), 5: ("0101", "1010"),
    6: ("1001", "0110"), 7: ("0111", "1000"),
}
CONTROL_CODES = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE)


def _ones(bits):
    return bits.count("1")


def _next_rd(rd, bits):
    ones = _ones(bits)
    if ones * 2 > len(bits):
        return 1
    if ones * 2 < len(bits):
        return -1
    return rd


def _to_int(bits):
    """Pack written order abcdeifghj so that bit a is bit 0, the first sent."""
    return sum(1 << index for index, bit in enumerate(bits) if bit == "1")


def encode(byte, rd, control=False):
    """Return (10-bit code, running disparity after it) for one symbol."""
    low = byte & 0x1F
    high = byte >> 5
    side = 0 if rd < 0 else 1
    if control:
        if byte not in CONTROL_CODES:
            raise ValueError(f"K.{low}.{high} is not a control symbol")
        six = _SIX_K28[side] if low == 28 else _SIX[low][side]
    else:
        six = _SIX[low][side]
    rd_mid = _next_rd(rd, six)
    side = 0 if rd_mid < 0 else 1
    if control:
        four = _FOUR_K[high][side]
    elif high == 7 and ((rd_mid < 0 and low in (17, 18, 20)) or (rd_mid > 0 and low in (11, 13, 14))):
        four = _FOUR_ALT7[side]
    else:
        four = _FOUR[high][side]
    return _to_int(six + four), _next_rd(rd_mid, four)


def code_disparity(code):
    ones = bin(code & 0x3FF).count("1")
    return ones * 2 - 10


def _build_decode():
    table = {}
    for rd in (-1, 1):
        for byte in range(256):
            code, rd_after = encode(byte, rd)
            table[(rd, code)] = (byte, False, rd_after)
        for byte in CONTROL_CODES:
            code, rd_after = encode(byte, rd, control=True)
            table[(rd, code)] = (byte, True, rd_after)
    return table


_DECODE = _build_decode()
_ALL_CODES = {code for (_, code) in _DECODE}


@dataclass(frozen=True)
class Decoded:
    kind: str          # data, control, disparity or invalid
    byte: int = 0
    rd_after: int = -1


def decode(code, rd):
    """Decode one received symbol at the receiver's running disparity."""
    entry = _DECODE.get((rd, code))
    if entry is not None:
        byte, control, rd_after = entry
        return Decoded("control" if control else "data", byte, rd_after)
    if code in _ALL_CODES:
        byte, control, rd_after = _DECODE[(-rd, code)]
        return Decoded("disparity", byte, rd_after)
    return Decoded("invalid", 0, subblock_disparity(code, rd))


def subblock_disparity(code, rd):
    """Running disparity after any code group, valid or not, by the sub-block rule of
    IEEE 802.3 clause 36: a sub-block with more ones than zeros, or 000111 (abcdei) or 0011
    (fghj), ends positive; one with more zeros, or 111000 or 1100, ends negative; any other
    keeps the disparity it starts with."""
    six, four = code & 0x3F, (code >> 6) & 0xF      # bit 0 is a, the first on the line
    ones = bin(six).count("1")
    if ones > 3 or six == 0x38:
        rd = 1
    elif ones < 3 or six == 0x07:
        rd = -1
    ones = bin(four).count("1")
    if ones > 2 or four == 0xC:
        rd = 1
    elif ones < 2 or four == 0x3:
        rd = -1
    return rd


COMMA_PATTERNS = ("0011111", "1100000")


def bit_string(codes):
    """Serial bit order of a run of codes, first bit sent first."""
    return "".join("".join("1" if (code >> index) & 1 else "0" for index in range(10)) for code in codes)


def comma_offsets(codes):
    """Bit offsets at which a comma pattern starts in the serial stream."""
    bits = bit_string(codes)
    found = []
    for offset in range(len(bits) - 6):
        if bits[offset:offset + 7] in COMMA_PATTERNS:
            found.append(offset)
    return found


def crc16(data, value=0xFFFF):
    """CRC-16 with polynomial 0x1021, no reflection and no final inversion."""
    for byte in data:
        value ^= byte << 8
        for _ in range(8):
            value = ((value << 1) ^ 0x1021) if value & 0x8000 else (value << 1)
            value &= 0xFFFF
    return value


@dataclass
class Symbol:
    index: int
    byte: int
    control: bool
    owner: object = None   # the stimulus record that placed the symbol, None for idle
    position: int = 0      # position of the symbol within its word


class LinkStream:
    """Symbols of one link in index order, with the sender's running disparity.

    Only the symbols placed by records are stored. Every other slot carries
    K28.5, whose code has non-zero disparity, so the running disparity across
    a gap of n idles just flips n times.
    """

    def __init__(self, name):
        self.name = name
        self.symbols = {}

    def place(self, index, byte, control, owner, position):
        if index in self.symbols:
            raise ValueError(f"link {self.name}: symbol {index} is filled twice")
        self.symbols[index] = Symbol(index, byte, control, owner, position)

    def symbol_at(self, index):
        found = self.symbols.get(index)
        return found if found is not None else Symbol(index, K28_5, True)

    def disparity_before(self, indices):
        """Running disparity ahead of each requested symbol index."""
        wanted = sorted(set(indices))
        result = {}
        rd = -1
        position = 0
        placed = sorted(self.symbols)
        cursor = 0
        for target in wanted:
            while cursor < len(placed) and placed[cursor] < target:
                index = placed[cursor]
                if (index - position) % 2:
                    rd = -rd
                symbol = self.symbols[index]
                _, rd = encode(symbol.byte, rd, symbol.control)
                position = index + 1
                cursor += 1
            result[target] = -rd if (target - position) % 2 else rd
        return result
