#!/usr/bin/env python3

import argparse
import random
import sys

BC1, BC2, BC3, BC4, BC5 = 1, 2, 3, 4, 5
ILLEGAL = (0, 6, 7)


# REFERENCE DECODE

def widen5(value):
    return (value << 3) | (value >> 2)


def widen6(value):
    return (value << 2) | (value >> 4)


def rgb565(colour):
    return (widen5(colour >> 11), widen6((colour >> 5) & 0x3F), widen5(colour & 0x1F))


def colour_block(word, fmt):
    """Sixteen (red, green, blue, alpha) tuples of a 64-bit colour block."""
    c0 = word & 0xFFFF
    c1 = (word >> 16) & 0xFFFF
    e0 = rgb565(c0)
    e1 = rgb565(c1)
    four_colour = c0 > c1 or fmt != BC1
    if four_colour:
        palette = [e0 + (255,), e1 + (255,),
                   tuple((2 * a + b + 1) // 3 for a, b in zip(e0, e1)) + (255,),
                   tuple((a + 2 * b + 1) // 3 for a, b in zip(e0, e1)) + (255,)]
    else:
        palette = [e0 + (255,), e1 + (255,),
                   tuple((a + b + 1) // 2 for a, b in zip(e0, e1)) + (255,),
                   (0, 0, 0, 0)]
    return [palette[(word >> (32 + 2 * t)) & 3] for t in range(16)]


def alpha_block(word):
    """Sixteen 8-bit values of a 64-bit alpha block."""
    a0 = word & 0xFF
    a1 = (word >> 8) & 0xFF
    palette = [a0, a1]
    for i in range(2, 8):
        if a0 > a1:
            palette.append(((8 - i) * a0 + (i - 1) * a1 + 3) // 7)
        elif i <= 5:
            palette.append(((6 - i) * a0 + (i - 1) * a1 + 2) // 5)
        elif i == 6:
            palette.append(0)
        else:
            palette.append(255)
    return [palette[(word >> (16 + 3 * t)) & 7] for t in range(16)]


def texel(red, green, blue, alpha):
    return red | (green << 8) | (blue << 16) | (alpha << 24)


def decode(fmt, block):
    """The 512-bit decoded block, texel t in bits 32t+31:32t."""
    low = block & ((1 << 64) - 1)
    high = block >> 64
    if fmt == BC1:
        texels = [texel(*rgba) for rgba in colour_block(low, fmt)]
    elif fmt == BC2:
        texels = [texel(r, g, b, ((low >> (4 * t)) & 0xF) * 17)
                  for t, (r, g, b, _) in enumerate(colour_block(high, fmt))]
    elif fmt == BC3:
        texels = [texel(r, g, b, alpha)
                  for (r, g, b, _), alpha in zip(colour_block(high, fmt), alpha_block(low))]
    elif fmt == BC4:
        texels = [texel(red, 0, 0, 255) for red in alpha_block(low)]
    elif fmt == BC5:
        texels = [texel(red, green, 0, 255)
                  for red, green in zip(alpha_block(low), alpha_block(high))]
    else:
        texels = [0] * 16
    return sum(value << (32 * t) for t, value in enumerate(texels))


# BLOCK BUILDERS

def colour_word(c0, c1, indices):
    word = c0 | (c1 << 16)
    for t, index in enumerate(indices):
        word |= index << (32 + 2 * t)
    return word


def alpha_word(a0, a1, indices):
    word = a0 | (a1 << 8)
    for t, index in enumerate(indices):
        word |= index << (16 + 3 * t)
    return word


def colour_of(red, green, blue):
    return (red << 11) | (green << 5) | blue


COLOUR_PAIRS = [(0x0000, 0x0000), (0xFFFF, 0xFFFF), (0x8410, 0x8410),
                (0xFFFF, 0x0000), (0x0000, 0xFFFF), (0x7BEF, 0x7BEE),
                (0x7BEE, 0x7BEF), (0xF800, 0x07FF), (0x001F, 0xFFE0)]
ALPHA_PAIRS = [(0, 0), (255, 255), (128, 128), (255, 0), (0, 255),
               (101, 100), (100, 101), (1, 0), (0, 1)]


def index_patterns(levels):
    patterns = [[k] * 16 for k in range(levels)]
    patterns.append([t % levels for t in range(16)])
    patterns.append([(levels - 1 - t) % levels for t in range(16)])
    return patterns


def edge_blocks():
    for fmt in range(8):
        yield fmt, 0
        yield fmt, (1 << 128) - 1
        for c0, c1 in COLOUR_PAIRS:
            for a0, a1 in ALPHA_PAIRS:
                for colour_indices in index_patterns(4):
                    alpha_indices = colour_indices
                    colour = colour_word(c0, c1, colour_indices)
                    alpha = alpha_word(a0, a1, alpha_indices)
                    if fmt == BC1:
                        yield fmt, colour
                    elif fmt == BC2:
                        yield fmt, (colour << 64) | (a0 * 0x0101010101010101)
                    else:
                        yield fmt, (colour << 64) | alpha
                for alpha_indices in index_patterns(8):
                    alpha = alpha_word(a0, a1, alpha_indices)
                    other = alpha_word(a1, a0, alpha_indices[::-1])
                    if fmt in (BC3, BC4, BC5):
                        yield fmt, (colour_word(c0, c1, [t % 4 for t in range(16)]) << 64) | alpha
                        yield fmt, (other << 64) | alpha


def colour_pair_blocks(fmt, rng):
    """Every pair of 6-bit greens, and with them every pair of 5-bit reds and blues."""
    ramp = [t % 4 for t in range(16)]
    for green0 in range(64):
        for green1 in range(64):
            c0 = colour_of(green0 & 31, green0, green0 >> 1)
            c1 = colour_of(green1 & 31, green1, green1 >> 1)
            colour = colour_word(c0, c1, ramp)
            if fmt == BC1:
                yield fmt, colour | (rng.getrandbits(64) << 64)
            else:
                yield fmt, (colour << 64) | rng.getrandbits(64)


def alpha_pair_blocks():
    """Every (a0, a1) pair in both alpha blocks of BC5."""
    ramp = [t % 8 for t in range(16)]
    for pair in range(65536):
        red = alpha_word(pair >> 8, pair & 0xFF, ramp)
        green = alpha_word(pair & 0xFF, pair >> 8, ramp[::-1])
        yield BC5, (green << 64) | red


def random_blocks(rng, count):
    for fmt in range(8):
        for _ in range(count):
            yield fmt, rng.getrandbits(128)


# OUTPUT

def main():
    parser = argparse.ArgumentParser(description="Write the decoder vectors: group, format, raw block, expected texels.")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=3000, help="random blocks per format code")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    groups = [
        ("edge values", list(edge_blocks())),
        ("BC1 colour pairs", list(colour_pair_blocks(BC1, rng))),
        ("BC2 colour pairs", list(colour_pair_blocks(BC2, rng))),
        ("BC3 colour pairs", list(colour_pair_blocks(BC3, rng))),
        ("BC5 alpha pairs", list(alpha_pair_blocks())),
        ("random blocks", list(random_blocks(rng, args.random))),
    ]

    total = sum(len(blocks) for _, blocks in groups)
    with open(args.output, "w") as out:
        out.write(f"{total}\n")
        for number, (_, blocks) in enumerate(groups):
            for fmt, block in blocks:
                out.write(f"{number:x} {fmt:x} {block:032x} {decode(fmt, block):0128x}\n")

    for number, (name, blocks) in enumerate(groups):
        print(f"group {number}: {len(blocks):6d} {name}")
    print(f"vectors: {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
