"""Reference model of the tile-buffer load unit: memory formats, decode rules and flush words."""

import random

LINE_BYTES = 64
LINE_HALFWORDS = 32
PIXELS_PER_SUBBLOCK = 16
SUBBLOCKS = 16
SUPERBLOCKS = 4
FLUSH_WORDS = 64

KIND_CLEAR = 0
KIND_CONSTANT = 1
KIND_CODED = 2
KIND_RESERVED = 3

RESP_OKAY = 0
RESP_EXOKAY = 1
RESP_SLVERR = 2
RESP_DECERR = 3

ERROR_HEADER_AXI = 1 << 0
ERROR_PAYLOAD_AXI = 1 << 1
ERROR_RESERVED_KIND = 1 << 2
ERROR_MALFORMED = 1 << 3
ERROR_RELEASE = 1 << 4
ERROR_FLUSH_EARLY = 1 << 5

ERROR_NAMES = {
    ERROR_HEADER_AXI: "HEADER_AXI",
    ERROR_PAYLOAD_AXI: "PAYLOAD_AXI",
    ERROR_RESERVED_KIND: "RESERVED_KIND",
    ERROR_MALFORMED: "MALFORMED",
    ERROR_RELEASE: "RELEASE",
    ERROR_FLUSH_EARLY: "FLUSH_EARLY",
}


def is_error_response(resp):
    return resp in (RESP_SLVERR, RESP_DECERR)


def pack_color(red, green, blue, alpha):
    return (alpha << 24) | (blue << 16) | (green << 8) | red


def unpack_color(color):
    return [(color >> (8 * channel)) & 0xFF for channel in range(4)]


# Sub-block encoding

def encode_subblock(bases, widths, residuals):
    """Halfwords of a well-formed sub-block; residuals[channel][pixel] < 2**width."""
    assert all(0 <= width <= 8 for width in widths)
    bits = 0
    for channel in range(4):
        bits |= (bases[channel] & 0xFF) << (8 * channel)
        bits |= (widths[channel] & 0xF) << (32 + 4 * channel)
    position = 48
    for channel in range(4):
        width = widths[channel]
        for pixel in range(PIXELS_PER_SUBBLOCK):
            value = residuals[channel][pixel]
            assert 0 <= value < (1 << width) or (width == 0 and value == 0)
            bits |= value << position
            position += width
    size = 3 + sum(widths)
    assert position == 16 * size
    return [(bits >> (16 * index)) & 0xFFFF for index in range(size)]


def encode_pixels(pixels):
    """Lossless encoding of 16 RGBA8 pixel words with the smallest plain widths."""
    bases = []
    widths = []
    residuals = []
    for channel in range(4):
        values = [(pixel >> (8 * channel)) & 0xFF for pixel in pixels]
        base = min(values)
        span = max(values) - base
        bases.append(base)
        widths.append(span.bit_length())
        residuals.append([value - base for value in values])
    return encode_subblock(bases, widths, residuals)


def random_subblock(rng, widths, bases=None):
    if bases is None:
        bases = [rng.randrange(256) for _ in range(4)]
    residuals = [[rng.randrange(1 << width) for _ in range(PIXELS_PER_SUBBLOCK)] for width in widths]
    return encode_subblock(bases, widths, residuals)


def header_halfwords(bases, width_fields):
    """The three leading halfwords of a sub-block with any 4-bit width fields."""
    bits = 0
    for channel in range(4):
        bits |= (bases[channel] & 0xFF) << (8 * channel)
        bits |= (width_fields[channel] & 0xF) << (32 + 4 * channel)
    return [(bits >> (16 * index)) & 0xFFFF for index in range(3)]


def malformed_subblock(rng, bases, width_fields, size):
    """A sub-block of the stated size whose width fields need not agree with it."""
    leading = header_halfwords(bases, width_fields)
    if size < 3:
        return [rng.randrange(1 << 16) for _ in range(size)]
    return leading + [rng.randrange(1 << 16) for _ in range(size - 3)]


def widths_for_size(rng, size):
    """Random widths 0..8 that give a well-formed sub-block of the given size (3..35)."""
    total = size - 3
    assert 0 <= total <= 32
    while True:
        widths = [rng.randint(max(0, total - 24), min(8, total)) for _ in range(3)]
        last = total - sum(widths)
        if 0 <= last <= 8:
            widths.append(last)
            rng.shuffle(widths)
            return widths


def sizes_for_total(rng, total, count=SUBBLOCKS):
    """Sizes 3..35 for count sub-blocks that add up to total halfwords."""
    assert 3 * count <= total <= 35 * count
    sizes = [3] * count
    remaining = total - 3 * count
    while remaining > 0:
        index = rng.randrange(count)
        room = 35 - sizes[index]
        if room == 0:
            continue
        step = min(room, remaining, rng.randint(1, 8))
        sizes[index] += step
        remaining -= step
    return sizes


def coded_subblocks_for_total(rng, total):
    return [random_subblock(rng, widths_for_size(rng, size)) for size in sizes_for_total(rng, total)]


# Sub-block and superblock decoding (the slice's rules)

def decode_subblock(halfwords):
    """Returns (16 pixel words, malformed flag) for one sub-block stream of its stated size."""
    size = len(halfwords)
    if size < 3:
        return [0] * PIXELS_PER_SUBBLOCK, True
    bits = 0
    for index, halfword in enumerate(halfwords):
        bits |= halfword << (16 * index)
    bases = [(bits >> (8 * channel)) & 0xFF for channel in range(4)]
    widths = [(bits >> (32 + 4 * channel)) & 0xF for channel in range(4)]
    if any(width > 8 for width in widths) or size != 3 + sum(widths):
        return [pack_color(*bases)] * PIXELS_PER_SUBBLOCK, True
    pixels = []
    starts = []
    position = 48
    for channel in range(4):
        starts.append(position)
        position += PIXELS_PER_SUBBLOCK * widths[channel]
    for pixel in range(PIXELS_PER_SUBBLOCK):
        channels = []
        for channel in range(4):
            width = widths[channel]
            residual = (bits >> (starts[channel] + pixel * width)) & ((1 << width) - 1)
            channels.append((bases[channel] + residual) & 0xFF)
        pixels.append(pack_color(*channels))
    return pixels, False


def payload_lines_for_sizes(sizes):
    return (sum(sizes) + LINE_HALFWORDS - 1) // LINE_HALFWORDS


def decode_coded_superblock(sizes, lines):
    """Decodes from the payload lines as returned by memory; returns (16 x 16 pixels, malformed)."""
    stream = []
    for line in lines:
        stream.extend((line >> (16 * index)) & 0xFFFF for index in range(LINE_HALFWORDS))
    subblocks = []
    malformed = False
    start = 0
    for size in sizes:
        pixels, bad = decode_subblock(stream[start:start + size])
        subblocks.append(pixels)
        malformed = malformed or bad
        start += size
    return subblocks, malformed


# Headers and descriptors

def constant_header(color, filler=0):
    """filler goes to bits that the constant kind leaves unused."""
    filler_low = filler & 0x3FFFFFFF
    filler_high = (filler >> 30) & ((1 << 64) - 1)
    return KIND_CONSTANT | (filler_low << 2) | ((color & 0xFFFFFFFF) << 32) | (filler_high << 64)


def clear_header(filler=0):
    filler_low = filler & 0x3FFFFFFF
    filler_high = (filler >> 30) & ((1 << 96) - 1)
    return KIND_CLEAR | (filler_low << 2) | (filler_high << 32)


def reserved_header(filler=0):
    return KIND_RESERVED | ((filler & ((1 << 126) - 1)) << 2)


def coded_header(offset_lines, sizes):
    assert len(sizes) == SUBBLOCKS
    assert 0 <= offset_lines < (1 << 30)
    value = KIND_CODED | (offset_lines << 2)
    for index, size in enumerate(sizes):
        assert 0 <= size < 64
        value |= size << (32 + 6 * index)
    return value


def header_fields(header):
    kind = header & 3
    offset = (header >> 2) & ((1 << 30) - 1)
    sizes = [(header >> (32 + 6 * index)) & 0x3F for index in range(SUBBLOCKS)]
    color = (header >> 32) & 0xFFFFFFFF
    return kind, offset, sizes, color


ADDRESS_MASK = (1 << 40) - 1


def line_address(base, lines):
    """Byte address of a line: bits 5:0 of the base are ignored and addresses wrap at 2**40."""
    return ((base & ~(LINE_BYTES - 1)) + LINE_BYTES * lines) & ADDRESS_MASK


def descriptor(header_base, payload_base, clear_color, across, down, target, last):
    assert header_base < (1 << 40) and payload_base < (1 << 40)
    assert 1 <= across <= 128 and 1 <= down <= 128
    value = header_base
    value |= payload_base << 40
    value |= (clear_color & 0xFFFFFFFF) << 80
    value |= (across - 1) << 112
    value |= (down - 1) << 119
    value |= (target & 1) << 126
    value |= (1 if last else 0) << 127
    return value


def descriptor_fields(value):
    return {
        "header_base": value & ((1 << 40) - 1),
        "payload_base": (value >> 40) & ((1 << 40) - 1),
        "clear_color": (value >> 80) & 0xFFFFFFFF,
        "across": ((value >> 112) & 0x7F) + 1,
        "down": ((value >> 119) & 0x7F) + 1,
        "target": (value >> 126) & 1,
        "last": (value >> 127) & 1,
    }


# Superblock specifications used to build memory images

class Clear:
    def __init__(self, filler=0):
        self.filler = filler

    def header(self, offset):
        return clear_header(self.filler)


class Constant:
    def __init__(self, color, filler=0):
        self.color = color
        self.filler = filler

    def header(self, offset):
        return constant_header(self.color, self.filler)


class Reserved:
    def __init__(self, filler=0):
        self.filler = filler

    def header(self, offset):
        return reserved_header(self.filler)


class Coded:
    """A coded superblock: sixteen sub-block halfword lists; stated sizes are their lengths."""

    def __init__(self, subblocks):
        assert len(subblocks) == SUBBLOCKS
        self.subblocks = subblocks
        self.sizes = [len(subblock) for subblock in subblocks]
        assert all(size < 64 for size in self.sizes)

    @property
    def lines(self):
        return payload_lines_for_sizes(self.sizes)

    def header(self, offset):
        return coded_header(offset, self.sizes)

    def line_data(self, rng):
        stream = [halfword for subblock in self.subblocks for halfword in subblock]
        while len(stream) % LINE_HALFWORDS:
            stream.append(rng.randrange(1 << 16))
        lines = []
        for line_index in range(len(stream) // LINE_HALFWORDS):
            value = 0
            for index in range(LINE_HALFWORDS):
                value |= stream[line_index * LINE_HALFWORDS + index] << (16 * index)
            lines.append(value)
        return lines


class Tile:
    """Four superblocks of one (tile position, target), with optional AXI responses.

    offsets gives each coded superblock's payload offset in lines; None lets Image place them.
    header_override is the raw header line returned instead (used with an error response).
    """

    def __init__(self, superblocks, header_resp=RESP_OKAY, payload_resp=None, header_override=None,
                 offsets=None):
        assert len(superblocks) == SUPERBLOCKS
        self.superblocks = superblocks
        self.header_resp = header_resp
        # payload_resp: {(superblock, line): resp}
        self.payload_resp = dict(payload_resp or {})
        self.header_override = header_override
        self.offsets = offsets

    @property
    def payload_lines(self):
        return sum(block.lines for block in self.superblocks if isinstance(block, Coded))


class Target:
    def __init__(self, index, header_base, payload_base, clear_color):
        self.index = index
        self.header_base = header_base
        self.payload_base = payload_base
        self.clear_color = clear_color


class Memory:
    """Sparse line memory: line address -> (data, resp).

    Each line also records the superblock it belongs to (a key) and its index there, so that a
    test can check the order of a superblock's reads.
    """

    def __init__(self):
        self.lines = {}
        self.owner = {}
        self.keys = {}

    def write(self, byte_address, data, resp=RESP_OKAY, key=None, index=0):
        assert byte_address % LINE_BYTES == 0
        line = byte_address // LINE_BYTES
        assert line not in self.lines, hex(byte_address)
        self.lines[line] = (data, resp)
        if key is not None:
            number = self.keys.setdefault(key, len(self.keys) + 1)
            self.owner[line] = (number, index)

    def read(self, byte_address):
        return self.lines[byte_address // LINE_BYTES]


class Pass:
    """One render pass: descriptors in the order sent, and tiles per (position, target)."""

    def __init__(self, descriptors, tiles):
        self.descriptors = descriptors
        fields = [descriptor_fields(value) for value in descriptors]
        assert fields[-1]["last"] == 1 and all(item["last"] == 0 for item in fields[:-1])
        self.across = fields[-1]["across"]
        self.down = fields[-1]["down"]
        self.targets = {}
        for item in fields:
            self.targets[item["target"]] = Target(item["target"], item["header_base"],
                                                  item["payload_base"], item["clear_color"])
        self.target_order = sorted(self.targets)
        self.positions = self.across * self.down
        # tiles: {(position, target): Tile}
        self.tiles = tiles
        for position in range(self.positions):
            for target in self.target_order:
                assert (position, target) in tiles


class PositionResult:
    def __init__(self, position, tile_index, pass_last, targets, words, lines_read, errors):
        self.position = position
        self.tile_index = tile_index
        self.pass_last = pass_last
        self.targets = targets
        # words: {target: [64 flush words]}
        self.words = words
        self.lines_read = lines_read
        self.errors = errors


def superblock_pixels_to_words(superblock_pixels):
    """superblock_pixels[k][subblock][pixel] -> 64 flush words of 512 bits."""
    words = []
    for word in range(FLUSH_WORDS):
        subblock = word >> 2
        row = word & 3
        value = 0
        for slice_index in range(SUPERBLOCKS):
            for column in range(4):
                pixel = superblock_pixels[slice_index][subblock][row * 4 + column]
                value |= pixel << (128 * slice_index + 32 * column)
        words.append(value)
    return words


def tile_image(superblock_pixels):
    """32x32 pixel words of a tile in raster order, for inspection."""
    image = [[0] * 32 for _ in range(32)]
    for slice_index in range(SUPERBLOCKS):
        for subblock in range(SUBBLOCKS):
            for pixel in range(PIXELS_PER_SUBBLOCK):
                y = 16 * (slice_index >> 1) + 4 * (subblock >> 2) + (pixel >> 2)
                x = 16 * (slice_index & 1) + 4 * (subblock & 3) + (pixel & 3)
                image[y][x] = superblock_pixels[slice_index][subblock][pixel]
    return image


class Image:
    """Builds the memory image of passes and computes their expected results."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.memory = Memory()
        self.passes = 0

    def add_pass(self, render_pass, shuffle=False):
        """Writes header and payload lines; unplaced payloads go back to back per target."""
        cursors = {target: 0 for target in render_pass.targets}
        self.passes += 1
        for position in range(render_pass.positions):
            for target in render_pass.target_order:
                tile = render_pass.tiles[(position, target)]
                target_info = render_pass.targets[target]
                if tile.offsets is None:
                    order = list(range(SUPERBLOCKS))
                    if shuffle:
                        self.rng.shuffle(order)
                    tile.offsets = [0] * SUPERBLOCKS
                    for index in order:
                        block = tile.superblocks[index]
                        if isinstance(block, Coded):
                            tile.offsets[index] = cursors[target]
                            cursors[target] += block.lines
                header_line = 0
                for index, block in enumerate(tile.superblocks):
                    header_line |= block.header(tile.offsets[index]) << (128 * index)
                if tile.header_override is not None:
                    header_line = tile.header_override
                self.memory.write(line_address(target_info.header_base, position), header_line,
                                  tile.header_resp, key=(self.passes, position, target, -1), index=0)
                if is_error_response(tile.header_resp):
                    continue
                for index, block in enumerate(tile.superblocks):
                    if not isinstance(block, Coded):
                        continue
                    for line_index, data in enumerate(block.line_data(self.rng)):
                        resp = tile.payload_resp.get((index, line_index), RESP_OKAY)
                        address = line_address(target_info.payload_base, tile.offsets[index] + line_index)
                        self.memory.write(address, data, resp, key=(self.passes, position, target, index), index=line_index)

    def expected(self, render_pass):
        """Decodes every (position, target) from the memory image, as the unit must."""
        results = []
        for position in range(render_pass.positions):
            words = {}
            lines_read = 0
            errors = 0
            for target in render_pass.target_order:
                target_info = render_pass.targets[target]
                header_address = line_address(target_info.header_base, position)
                header_line, header_resp = self.memory.read(header_address)
                lines_read += 1
                superblock_pixels = []
                for index in range(SUPERBLOCKS):
                    header = (header_line >> (128 * index)) & ((1 << 128) - 1)
                    kind, offset, sizes, color = header_fields(header)
                    if is_error_response(header_resp):
                        errors |= ERROR_HEADER_AXI
                        superblock_pixels.append([[0] * PIXELS_PER_SUBBLOCK] * SUBBLOCKS)
                    elif kind == KIND_CLEAR:
                        superblock_pixels.append([[target_info.clear_color] * PIXELS_PER_SUBBLOCK] * SUBBLOCKS)
                    elif kind == KIND_CONSTANT:
                        superblock_pixels.append([[color] * PIXELS_PER_SUBBLOCK] * SUBBLOCKS)
                    elif kind == KIND_RESERVED:
                        errors |= ERROR_RESERVED_KIND
                        superblock_pixels.append([[0] * PIXELS_PER_SUBBLOCK] * SUBBLOCKS)
                    else:
                        lines = []
                        for line_index in range(payload_lines_for_sizes(sizes)):
                            address = line_address(target_info.payload_base, offset + line_index)
                            data, resp = self.memory.read(address)
                            if is_error_response(resp):
                                errors |= ERROR_PAYLOAD_AXI
                            lines.append(data)
                        lines_read += len(lines)
                        pixels, malformed = decode_coded_superblock(sizes, lines)
                        if malformed:
                            errors |= ERROR_MALFORMED
                        superblock_pixels.append(pixels)
                words[target] = superblock_pixels_to_words(superblock_pixels)
            results.append(PositionResult(position, position, position == render_pass.positions - 1,
                                          list(render_pass.target_order), words, lines_read, errors))
        return results

