#!/usr/bin/env python3
"""Writes the testbench's case files (tests/cases/*.hex) from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tlu_model as tm  # noqa: E402

CASE_WORDS = 1 << 17
MAGIC = 0x544C5543
WORD_BITS = 512


def coded_for_lines(rng, lines):
    """A well-formed coded superblock whose payload is exactly the given number of lines."""
    low = max(48, (lines - 1) * tm.LINE_HALFWORDS + 1)
    high = min(560, lines * tm.LINE_HALFWORDS)
    assert low <= high, lines
    return tm.Coded(tm.coded_subblocks_for_total(rng, rng.randint(low, high)))


def coded_tile(rng, line_counts):
    return tm.Tile([coded_for_lines(rng, lines) for lines in line_counts])


def single_target_pass(header_base, payload_base, clear_color, across, down, tiles, target=0):
    descriptors = [tm.descriptor(header_base, payload_base, clear_color, across, down, target, True)]
    return tm.Pass(descriptors, {(position, target): tile for position, tile in enumerate(tiles)})


def two_target_pass(bases, clear_colors, across, down, tiles):
    """bases: [(header, payload)] for targets 0 and 1; tiles: {(position, target): Tile}."""
    descriptors = [
        tm.descriptor(bases[0][0], bases[0][1], clear_colors[0], across, down, 0, False),
        tm.descriptor(bases[1][0], bases[1][1], clear_colors[1], across, down, 1, True),
    ]
    return tm.Pass(descriptors, tiles)


def random_superblock(rng, clear_weight=1, constant_weight=1, coded_weight=2, filler=False):
    choice = rng.choices(["clear", "constant", "coded"], [clear_weight, constant_weight, coded_weight])[0]
    junk = rng.getrandbits(126) if filler else 0
    if choice == "clear":
        return tm.Clear(junk)
    if choice == "constant":
        return tm.Constant(rng.getrandbits(32), junk)
    return coded_for_lines(rng, rng.randint(2, 8))


# Cases

def case_workload(rng):
    """Sustained coded stream at 29 to 31 lines a tile, one uneven tile (18, 4, 4, 4) in four."""
    patterns = [[7, 7, 7, 7], [8, 8, 7, 7], [7, 8, 7, 8], [6, 8, 8, 8], [8, 7, 8, 7]]
    tiles = []
    for position in range(48):
        if position % 4 == 2:
            counts = [4, 4, 4, 4]
            counts[(position // 4) % 4] = 18
        else:
            counts = rng.choice(patterns)
        tiles.append(coded_tile(rng, counts))
    return [(single_target_pass(0x5A_1234_0000, 0x7B_0000_0000, 0xFF00FF00, 8, 6, tiles), True)]


def case_ratio2to1(rng):
    """Four 512-byte superblock payloads a tile: 33 lines a tile with the header."""
    tiles = []
    for _ in range(48):
        tiles.append(tm.Tile([tm.Coded(tm.coded_subblocks_for_total(rng, 256)) for _ in range(4)]))
    return [(single_target_pass(0x01_0000_0000, 0x02_0000_0000, 0x11223344, 8, 6, tiles), True)]


def case_drain(rng):
    tiles = []
    for _ in range(48):
        tiles.append(coded_tile(rng, [rng.randint(2, 8) for _ in range(4)]))
    return [(single_target_pass(0xC0_0000_0000, 0xC1_0000_0000, 0x00000000, 8, 6, tiles), True)]


def case_readbound(rng):
    """12 to 18 lines a superblock: 49 to 73 lines a tile.

    The second pass walks 96 tiles, more than the 64 header lines that the prefetch can hold,
    so its later headers are read while payload reads are waiting. Its first two tiles read no
    payload, so their header beats go out while the pass's first header lines still arrive one
    a cycle.
    """
    passes = []
    for across, down, header_base, payload_base in [(8, 6, 0x00_0004_0000, 0x00_8000_0000),
                                                    (12, 8, 0x01_0004_0000, 0x01_8000_0000)]:
        tiles = []
        for _ in range(across * down):
            tiles.append(coded_tile(rng, [rng.randint(12, 18) for _ in range(4)]))
        passes.append((single_target_pass(header_base, payload_base, 0x80808080, across, down, tiles), True))
    passes[1][0].tiles[(0, 0)] = tm.Tile([tm.Constant(0x336699CC), tm.Clear(), tm.Clear(), tm.Constant(0x0)])
    passes[1][0].tiles[(1, 0)] = tm.Tile([tm.Clear(), tm.Constant(0xFFFFFFFF), tm.Clear(), tm.Clear()])
    return passes


def case_targets(rng):
    """Two targets with their own clear colors, mixed kinds, back-to-back passes."""
    passes = []

    # two targets; the first descriptor's geometry is ignored
    across, down = 3, 2
    tiles = {}
    for position in range(across * down):
        for target in (0, 1):
            tiles[(position, target)] = tm.Tile([random_superblock(rng, filler=True) for _ in range(4)])
    tiles[(0, 0)] = tm.Tile([tm.Clear(), tm.Clear(), tm.Clear(), tm.Clear()])
    tiles[(0, 1)] = tm.Tile([tm.Clear(), tm.Constant(0x01020304), tm.Clear(), coded_for_lines(rng, 5)])
    descriptors = [
        tm.descriptor(0x10_0000_0000, 0x10_4000_0000, 0xA0A1A2A3, 7, 9, 0, False),
        tm.descriptor(0x20_0000_0000, 0x20_4000_0000, 0xB0B1B2B3, across, down, 1, True),
    ]
    passes.append((tm.Pass(descriptors, tiles), True))

    # same targets, other clear colors, sent back to back
    across, down = 2, 2
    tiles = {}
    for position in range(across * down):
        for target in (0, 1):
            tiles[(position, target)] = tm.Tile([random_superblock(rng, clear_weight=2) for _ in range(4)])
    tiles[(0, 0)] = tm.Tile([tm.Clear(), tm.Clear(), tm.Clear(), tm.Clear()])
    tiles[(0, 1)] = tm.Tile([tm.Clear(), tm.Clear(), tm.Clear(), tm.Clear()])
    passes.append((two_target_pass([(0x11_0000_0000, 0x11_4000_0000), (0x21_0000_0000, 0x21_4000_0000)],
                                   [0xC0C1C2C3, 0xD0D1D2D3], across, down, tiles), True))

    # target 1 alone
    tiles = [tm.Tile([random_superblock(rng) for _ in range(4)]) for _ in range(3)]
    tiles[0] = tm.Tile([tm.Clear(), tm.Constant(0xDEADBEEF), tm.Clear(), tm.Clear()])
    passes.append((single_target_pass(0x22_0000_0000, 0x22_4000_0000, 0xE0E1E2E3, 3, 1, tiles, target=1), True))

    # two descriptors for target 0: the later one replaces the earlier; its bases have low
    # bits set and its payload wraps at 2**40
    across, down = 1, 2
    tiles = {(position, 0): tm.Tile([random_superblock(rng) for _ in range(4)]) for position in range(2)}
    tiles[(0, 0)] = tm.Tile([tm.Clear(), tm.Clear(), tm.Constant(0x55AA55AA), tm.Clear()])
    descriptors = [
        tm.descriptor(0x3F_0000_0000, 0x3F_4000_0000, 0x0BADC0DE, 4, 4, 0, False),
        tm.descriptor(0x13_0000_0017, 0xFF_FFFF_FFC5, 0xF0F1F2F3, across, down, 0, True),
    ]
    passes.append((tm.Pass(descriptors, tiles), True))

    # the widest walk (128 across) and a tall one (34 down), mostly clear and constant
    palette = [0x00FF00FF, 0x12345678]
    for across, down, base in [(128, 1, 0x30_0000_0000), (2, 34, 0x31_0000_0000)]:
        tiles = []
        for position in range(across * down):
            if position % 37 == 5:
                tiles.append(coded_tile(rng, [2, 3, 2, 3]))
                continue
            blocks = []
            for index in range(4):
                kind = (position + index) % 3
                blocks.append(tm.Clear() if kind == 0 else tm.Constant(palette[kind - 1]))
            tiles.append(tm.Tile(blocks))
        passes.append((single_target_pass(base, base + 0x4000_0000, 0xABCDEF01, across, down, tiles), True))
    return passes


def case_widths8(rng):
    """Width-8 sub-blocks (35 halfwords) starting at every halfword of a line, and width-0 ones."""
    wide = [8, 8, 8, 8]
    covered = set()
    superblocks = []
    lead = 3
    while len(covered) < tm.LINE_HALFWORDS or len(superblocks) % 4:
        subblocks = [tm.random_subblock(rng, tm.widths_for_size(rng, lead))]
        start = lead
        for index in range(1, 16):
            if index % 5 == 0:
                subblocks.append(tm.random_subblock(rng, [0, 0, 0, 0]))
                start += 3
                continue
            covered.add(start % tm.LINE_HALFWORDS)
            subblocks.append(tm.random_subblock(rng, wide))
            start += 35
        superblocks.append(tm.Coded(subblocks))
        lead = lead + 1 if lead < 35 else 3
    assert covered == set(range(tm.LINE_HALFWORDS))
    tiles = [tm.Tile(superblocks[index:index + 4]) for index in range(0, len(superblocks), 4)]
    return [(single_target_pass(0x44_0000_0040, 0x45_0000_0000, 0x0, len(tiles), 1, tiles), True)]


def case_unequal(rng):
    """One superblock of 17 lines beside three of 4, each slice taking the long one in turn."""
    tiles = []
    for position in range(48):
        counts = [4, 4, 4, 4]
        counts[position % 4] = 17
        tiles.append(coded_tile(rng, counts))
    return [(single_target_pass(0x06_0000_0000, 0x07_0000_0000, 0x12345678, 8, 6, tiles), True)]


def last_empty_after_64(rng):
    """Fifteen sub-blocks filling exactly two lines, then a sub-block of size 0."""
    sizes = tm.sizes_for_total(rng, 64, 15)
    subblocks = [tm.random_subblock(rng, tm.widths_for_size(rng, size)) for size in sizes]
    subblocks.append([])
    return tm.Coded(subblocks)


class PassMaker:
    """Single-target passes of one row, each at its own header and payload base."""

    def __init__(self, header_base, payload_base):
        self.header_base = header_base
        self.payload_base = payload_base

    def __call__(self, tiles, across):
        render_pass = single_target_pass(self.header_base, self.payload_base, 0xCAFEF00D, across, 1, tiles)
        self.header_base += 0x1_0000_0000
        self.payload_base += 0x1_0000_0000
        return render_pass


def case_malformed(rng):
    """One pass for each malformed kind, so that the bench can check the sticky bits pass by pass."""
    passes = []
    next_pass = PassMaker(0x50_0000_0000, 0x60_0000_0000)

    # reserved kind
    tiles = [
        tm.Tile([coded_for_lines(rng, 3), coded_for_lines(rng, 4), tm.Reserved(rng.getrandbits(126)),
                 coded_for_lines(rng, 2)]),
        tm.Tile([tm.Reserved(), tm.Clear(), tm.Constant(0x77777777), tm.Reserved(0x3)]),
    ]
    passes.append((next_pass(tiles, 2), True))

    # widths above 8, size mismatch, sizes 0 to 2
    superblocks = []
    subblocks = []
    for index in range(16):
        width_fields = [rng.randint(0, 8) for _ in range(4)]
        width_fields[index % 4] = 9 + index % 7
        subblocks.append(tm.malformed_subblock(rng, [rng.randrange(256) for _ in range(4)], width_fields,
                                               rng.randint(3, 40)))
    superblocks.append(tm.Coded(subblocks))
    subblocks = []
    for index in range(16):
        widths = [rng.randint(0, 8) for _ in range(4)]
        right = 3 + sum(widths)
        size = right + rng.choice([-3, -2, -1, 1, 2, 5]) if index % 2 else right
        size = max(3, min(63, size))
        if size == right:
            subblocks.append(tm.random_subblock(rng, widths))
        else:
            subblocks.append(tm.malformed_subblock(rng, [rng.randrange(256) for _ in range(4)], widths, size))
    superblocks.append(tm.Coded(subblocks))
    subblocks = []
    for index in range(16):
        if index % 4 == 3:
            subblocks.append(tm.malformed_subblock(rng, [0] * 4, [0] * 4, index % 3))
        else:
            subblocks.append(tm.random_subblock(rng, tm.widths_for_size(rng, rng.randint(3, 35))))
    superblocks.append(tm.Coded(subblocks))
    superblocks.append(tm.Coded([tm.malformed_subblock(rng, [0] * 4, [0] * 4, 0)] * 16))
    tiles = [tm.Tile(superblocks),
             tm.Tile([last_empty_after_64(rng), tm.Coded([[]] * 15 + [tm.random_subblock(rng, [8, 8, 8, 8])]),
                      tm.Coded([[1], [2, 3]] + [tm.random_subblock(rng, [8, 8, 8, 8])] * 14),
                      last_empty_after_64(rng)])]
    passes.append((next_pass(tiles, 2), True))
    return passes


def case_axierr(rng):
    """Error responses on header and payload lines, one pass each, and EXOKAY."""
    passes = []
    next_pass = PassMaker(0x58_0000_0000, 0x68_0000_0000)

    # header line with an error response whose data claims a coded superblock of 18 lines
    claimed = 0
    for index in range(4):
        claimed |= tm.coded_header(0x100 * index, [35] * 16) << (128 * index)
    tiles = [
        coded_tile(rng, [3, 3, 3, 3]),
        tm.Tile([coded_for_lines(rng, 18), tm.Clear(), tm.Clear(), tm.Clear()],
                header_resp=tm.RESP_SLVERR, header_override=claimed),
        tm.Tile([coded_for_lines(rng, 2)] * 4, header_resp=tm.RESP_DECERR),
        coded_tile(rng, [4, 2, 5, 2]),
    ]
    passes.append((next_pass(tiles, 4), True))

    # payload lines with error responses, decoded as returned; EXOKAY is no error
    tiles = [
        tm.Tile([coded_for_lines(rng, 5), coded_for_lines(rng, 3), coded_for_lines(rng, 2), coded_for_lines(rng, 6)],
                payload_resp={(0, 2): tm.RESP_SLVERR, (3, 5): tm.RESP_DECERR, (2, 0): tm.RESP_EXOKAY}),
        tm.Tile([coded_for_lines(rng, 2)] * 4, payload_resp={(1, 0): tm.RESP_SLVERR, (1, 1): tm.RESP_SLVERR}),
    ]
    passes.append((next_pass(tiles, 2), True))

    # EXOKAY alone sets nothing
    tiles = [tm.Tile([coded_for_lines(rng, 2)] * 4, header_resp=tm.RESP_EXOKAY, payload_resp={(0, 1): tm.RESP_EXOKAY})]
    passes.append((next_pass(tiles, 1), True))
    return passes


def malformed_mix(rng):
    """Every other sub-block has a width field above 8, so that MALFORMED fires all through."""
    subblocks = []
    for index in range(16):
        size = rng.randint(3, 20)
        if index % 2:
            width_fields = [rng.randint(0, 8) for _ in range(4)]
            width_fields[rng.randrange(4)] = rng.randint(9, 15)
            subblocks.append(tm.malformed_subblock(rng, [rng.randrange(256) for _ in range(4)], width_fields, size))
        else:
            subblocks.append(tm.random_subblock(rng, tm.widths_for_size(rng, size)))
    return tm.Coded(subblocks)


def case_reset_core(rng):
    """Long passes that a core reset cuts, each followed by a pass that must decode fully.

    Target 1 of the cut passes is malformed all through, so that error events are in flight
    when the reset comes.
    """
    passes = []
    for round_index in range(2):
        tiles = []
        for position in range(12):
            counts = [rng.randint(5, 9) for _ in range(4)]
            tiles.append(coded_tile(rng, counts))
        tiles[0].superblocks[1] = tm.Coded([[1, 2]] * 16)
        base = 0x70_0000_0000 + round_index * 0x2_0000_0000
        descriptors = [
            tm.descriptor(base, base + 0x4000_0000, 0x01010101, 4, 3, 0, False),
            tm.descriptor(base + 0x8000_0000, base + 0xC000_0000, 0x02020202, 4, 3, 1, True),
        ]
        tile_map = {}
        for position in range(12):
            tile_map[(position, 0)] = tiles[position]
            tile_map[(position, 1)] = tm.Tile([malformed_mix(rng) for _ in range(4)])
        passes.append((tm.Pass(descriptors, tile_map), False))
        tiles = [tm.Tile([random_superblock(rng) for _ in range(4)]) for _ in range(6)]
        passes.append((single_target_pass(base + 0x1_0000_0000, base + 0x1_4000_0000, 0x03030303, 3, 2, tiles),
                       True))
    return passes


def register_port_reset_passes(rng):
    tiles = [coded_tile(rng, [rng.randint(4, 8) for _ in range(4)]) for _ in range(20)]
    tiles[1].superblocks[2] = tm.Reserved()
    first = single_target_pass(0x08_0000_0000, 0x09_0000_0000, 0x0F0F0F0F, 5, 4, tiles)
    tiles = [tm.Tile([random_superblock(rng) for _ in range(4)]) for _ in range(4)]
    second = single_target_pass(0x0A_0000_0000, 0x0B_0000_0000, 0xF0F0F0F0, 2, 2, tiles)
    return [(first, True), (second, True)]


def case_registers(rng):
    """Three passes for the register checks, then two for the register port reset."""
    return registers_passes(rng) + register_port_reset_passes(rng)


def registers_passes(rng):
    tiles = [coded_tile(rng, [2, 3, 4, 5]) for _ in range(3)]
    tiles[1].superblocks[2] = tm.Reserved()
    first = single_target_pass(0x0C_0000_0000, 0x0D_0000_0000, 0x12121212, 3, 1, tiles)
    tiles = [coded_tile(rng, [rng.randint(2, 6) for _ in range(4)]) for _ in range(6)]
    second = single_target_pass(0x0E_0000_0000, 0x0F_0000_0000, 0x34343434, 3, 2, tiles)
    tiles = [coded_tile(rng, [rng.randint(2, 6) for _ in range(4)]) for _ in range(5)]
    third = single_target_pass(0x1E_0000_0000, 0x1F_0000_0000, 0x56565656, 5, 1, tiles)
    return [(first, True), (second, True), (third, True)]


def case_flush_rules(rng):
    tiles = [coded_tile(rng, [rng.randint(5, 8) for _ in range(4)]) for _ in range(12)]
    return [(single_target_pass(0x2A_0000_0000, 0x2B_0000_0000, 0x9A9A9A9A, 4, 3, tiles), True)]


CASES = {
    "workload": case_workload,
    "ratio2to1": case_ratio2to1,
    "drain": case_drain,
    "readbound": case_readbound,
    "targets": case_targets,
    "widths8": case_widths8,
    "unequal": case_unequal,
    "malformed": case_malformed,
    "axierr": case_axierr,
    "reset_core": case_reset_core,
    "registers": case_registers,
    "flush_rules": case_flush_rules,
}


# Case file

def field(values):
    """Packs 32-bit fields into one 512-bit word."""
    word = 0
    for index, value in enumerate(values):
        assert 0 <= value < (1 << 32), value
        word |= value << (32 * index)
    return word


def build_case(name, seed):
    rng = random.Random(f"{name}-{seed}")
    passes = CASES[name](rng)
    image = tm.Image(rng.getrandbits(32))
    for render_pass, _ in passes:
        image.add_pass(render_pass, shuffle=True)

    pass_table = []
    descriptor_table = []
    position_table = []
    expected_table = []
    blocks = {}
    total_lines = 0
    summary = []
    for pass_index, (render_pass, checked) in enumerate(passes):
        results = image.expected(render_pass)
        lines = sum(result.lines_read for result in results)
        errors = 0
        for result in results:
            errors |= result.errors
        target_mask = sum(1 << target for target in render_pass.target_order)
        pass_table.append(field([len(descriptor_table), len(render_pass.descriptors), len(position_table),
                                 len(results), lines, errors, target_mask, render_pass.across,
                                 render_pass.down, 1 if checked else 0]))
        descriptor_table.extend(render_pass.descriptors)
        for result in results:
            # positions with equal words share one block of the expected table
            words = tuple(word for target in result.targets for word in result.words[target])
            if words not in blocks:
                blocks[words] = len(expected_table)
                expected_table.extend(words)
            position_table.append(field([result.tile_index, 1 if result.pass_last else 0, target_mask,
                                         blocks[words], pass_index, result.lines_read, result.errors]))
        total_lines += lines
        payload = lines - len(results) * len(render_pass.target_order)
        summary.append(f"pass {pass_index}: {render_pass.across}x{render_pass.down} positions, targets "
                       f"{render_pass.target_order}, {lines} lines read ({payload} payload), errors "
                       f"{error_names(errors)}")

    memory_table = []
    for line, (data, resp) in sorted(image.memory.lines.items()):
        owner, index = image.memory.owner.get(line, (0, 0))
        memory_table.append(field([line & 0xFFFFFFFF, line >> 32, resp, owner, index]))
        memory_table.append(data)

    sections = []
    address = 16
    for table in (pass_table, descriptor_table, position_table, memory_table, expected_table):
        sections.append((address, table))
        address += len(table)
    assert address <= CASE_WORDS, (name, address)
    directory = field([MAGIC, len(passes), len(position_table), len(descriptor_table), len(memory_table) // 2]
                      + [start for start, _ in sections] + [total_lines])
    return directory, sections, summary


def error_names(errors):
    names = [label for bit, label in tm.ERROR_NAMES.items() if errors & bit]
    return "+".join(names) if names else "none"


def write_case(path, name, seed):
    directory, sections, summary = build_case(name, seed)
    digits = WORD_BITS // 4
    with open(path, "w") as handle:
        handle.write(f"// Generated by model/gen_cases.py (case {name}, seed {seed}); do not edit\n")
        for line in summary:
            handle.write(f"// {line}\n")
        handle.write("@0\n")
        handle.write(f"{directory:0{digits}x}\n")
        for start, table in sections:
            if not table:
                continue
            handle.write(f"@{start:x}\n")
            for value in table:
                handle.write(f"{value:0{digits}x}\n")
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.cases:
        summary = write_case(os.path.join(arguments.out, f"{name}.hex"), name, arguments.seed)
        print(f"{name}:")
        for line in summary:
            print(f"  {line}")


if __name__ == "__main__":
    main()
