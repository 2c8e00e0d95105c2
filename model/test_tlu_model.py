"""Unit tests of the reference model (python3 -m unittest discover model)."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tlu_model as tm  # noqa: E402


class SubblockTest(unittest.TestCase):

    def test_round_trip(self):
        rng = random.Random(3)
        for _ in range(200):
            pixels = [rng.getrandbits(32) for _ in range(16)]
            halfwords = tm.encode_pixels(pixels)
            decoded, malformed = tm.decode_subblock(halfwords)
            self.assertFalse(malformed)
            self.assertEqual(decoded, pixels)

    def test_widths_set_size(self):
        rng = random.Random(4)
        for size in range(3, 36):
            halfwords = tm.random_subblock(rng, tm.widths_for_size(rng, size))
            self.assertEqual(len(halfwords), size)

    def test_residual_wraps(self):
        halfwords = tm.encode_subblock([250, 0, 0, 0], [3, 0, 0, 0], [[7] * 16, [0] * 16, [0] * 16, [0] * 16])
        pixels, malformed = tm.decode_subblock(halfwords)
        self.assertFalse(malformed)
        self.assertEqual(pixels[0] & 0xFF, 1)

    def test_short_sizes_give_zero(self):
        for size in range(3):
            pixels, malformed = tm.decode_subblock([0xFFFF] * size)
            self.assertTrue(malformed)
            self.assertEqual(pixels, [0] * 16)

    def test_wide_field_gives_bases(self):
        halfwords = tm.header_halfwords([1, 2, 3, 4], [9, 0, 0, 0]) + [0xFFFF] * 9
        pixels, malformed = tm.decode_subblock(halfwords)
        self.assertTrue(malformed)
        self.assertEqual(pixels, [0x04030201] * 16)

    def test_size_mismatch_gives_bases(self):
        halfwords = tm.header_halfwords([9, 8, 7, 6], [1, 1, 1, 1]) + [0xFFFF] * 5
        pixels, malformed = tm.decode_subblock(halfwords)
        self.assertTrue(malformed)
        self.assertEqual(pixels, [0x06070809] * 16)


class SuperblockTest(unittest.TestCase):

    def test_widest_superblock_spans_eighteen_lines(self):
        rng = random.Random(5)
        subblocks = [tm.random_subblock(rng, [8, 8, 8, 8]) for _ in range(16)]
        block = tm.Coded(subblocks)
        self.assertEqual(block.lines, 18)
        lines = block.line_data(rng)
        pixels, malformed = tm.decode_coded_superblock(block.sizes, lines)
        self.assertFalse(malformed)
        for index in range(16):
            self.assertEqual(pixels[index], tm.decode_subblock(subblocks[index])[0])

    def test_flush_word_layout(self):
        superblock_pixels = [[[0] * 16 for _ in range(16)] for _ in range(4)]
        superblock_pixels[2][5][9] = 0xA1B2C3D4
        words = tm.superblock_pixels_to_words(superblock_pixels)
        # sub-block 5, row 2, column 1, slice 2
        word = words[5 * 4 + 2]
        self.assertEqual((word >> (128 * 2 + 32 * 1)) & 0xFFFFFFFF, 0xA1B2C3D4)
        self.assertEqual(sum(1 for value in words if value), 1)
        image = tm.tile_image(superblock_pixels)
        self.assertEqual(image[16 + 4 + 2][4 + 1], 0xA1B2C3D4)

    def test_header_error_and_reserved(self):
        image = tm.Image(1)
        rng = random.Random(6)
        coded = tm.Coded(tm.coded_subblocks_for_total(rng, 100))
        tiles = {
            (0, 0): tm.Tile([tm.Clear(), tm.Constant(0x11223344), tm.Reserved(), coded]),
            (1, 0): tm.Tile([coded, coded, coded, coded], header_resp=tm.RESP_SLVERR),
        }
        descriptors = [tm.descriptor(0x1000, 0x8000, 0xFEEDFACE, 2, 1, 0, True)]
        render_pass = tm.Pass(descriptors, tiles)
        image.add_pass(render_pass)
        results = image.expected(render_pass)
        words = results[0].words[0]
        self.assertEqual(words[0] & 0xFFFFFFFF, 0xFEEDFACE)
        self.assertEqual((words[0] >> 128) & 0xFFFFFFFF, 0x11223344)
        self.assertEqual((words[0] >> 256) & 0xFFFFFFFF, 0)
        self.assertEqual(results[0].errors, tm.ERROR_RESERVED_KIND)
        self.assertEqual(results[0].lines_read, 1 + coded.lines)
        self.assertEqual(results[1].errors, tm.ERROR_HEADER_AXI)
        self.assertEqual(results[1].lines_read, 1)
        self.assertTrue(all(word == 0 for word in results[1].words[0]))

    def test_line_address_wraps(self):
        self.assertEqual(tm.line_address(0xFF_FFFF_FFC5, 0), 0xFF_FFFF_FFC0)
        self.assertEqual(tm.line_address(0xFF_FFFF_FFC5, 2), 0x40)

    def test_descriptor_fields(self):
        value = tm.descriptor(0xAB_CDEF_0040, 0x12_3456_7880, 0xDEADBEEF, 128, 3, 1, True)
        fields = tm.descriptor_fields(value)
        self.assertEqual(fields["header_base"], 0xAB_CDEF_0040)
        self.assertEqual(fields["payload_base"], 0x12_3456_7880)
        self.assertEqual(fields["clear_color"], 0xDEADBEEF)
        self.assertEqual((fields["across"], fields["down"], fields["target"], fields["last"]), (128, 3, 1, 1))


if __name__ == "__main__":
    unittest.main()
