#!/usr/bin/env python3
import argparse
import sys

import klayout.lay as lay

SPARE_COLOUR = 0xff00ffff


def quantize(colour):
    channels = [(colour >> shift) & 0xf0 for shift in (16, 8, 0)]
    red, green, blue = [value | value >> 4 for value in channels]
    return 0xff000000 | red << 16 | green << 8 | blue


def main():
    parser = argparse.ArgumentParser(description='paint the spare cells over a layout picture')
    parser.add_argument('layout', help='picture of the placed level')
    parser.add_argument('spares', help='the same view with only the spare cells left')
    parser.add_argument('empty', help='the same view with no cells left')
    parser.add_argument('output')
    parser.add_argument('--grow', type=int, default=1, help='pixels added around every spare pixel')
    args = parser.parse_args()

    layout, spares, empty = [lay.PixelBuffer.read_png(path) for path in (args.layout, args.spares, args.empty)]
    width, height = layout.width(), layout.height()
    for path, picture in ((args.spares, spares), (args.empty, empty)):
        if (picture.width(), picture.height()) != (width, height):
            sys.exit(f'{path} is {picture.width()} x {picture.height()}, {args.layout} is {width} x {height}')

    # spare pixels
    marked = set()
    for y in range(height):
        for x in range(width):
            if spares.pixel(x, y) != empty.pixel(x, y):
                marked.add((x, y))
    if not marked:
        sys.exit(f'no spare cell is drawn in {args.spares}')
    grown = set()
    for x, y in marked:
        for dy in range(-args.grow, args.grow + 1):
            for dx in range(-args.grow, args.grow + 1):
                if 0 <= x + dx < width and 0 <= y + dy < height:
                    grown.add((x + dx, y + dy))

    # Colours are cut to 4 bits a channel. That cannot be seen, and it makes the PNG of a dense placement
    # less than half the size.
    output = lay.PixelBuffer(width, height)
    for y in range(height):
        for x in range(width):
            output.set_pixel(x, y, SPARE_COLOUR if (x, y) in grown else quantize(layout.pixel(x, y)))
    output.write_png(args.output)
    print(f'{args.output}: {width} x {height}, {len(marked)} spare pixels, {len(grown)} painted')


if __name__ == '__main__':
    main()
