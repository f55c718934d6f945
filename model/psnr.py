import argparse
import math

import numpy as np

import tulip_model as tm
from make_cases import IMAGES, SEED

RATIOS = (0, 1, 2)


def psnr(squared_error, samples):
    if squared_error == 0:
        return "exact"
    return f"{10 * math.log10(1023 ** 2 * samples / squared_error):.2f}"


def measure(config, image):
    encoded, decoded = tm.round_trip(config, [image])
    pixels = np.stack([line.pixels for line in decoded.lines])
    squared_error = int(((pixels - image) ** 2).sum())
    modes = np.bincount([mode for line in encoded.lines for mode in line.modes], minlength=4)
    return squared_error, modes


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def shares(modes):
    return [f"{100 * count / modes.sum():.1f}" for count in modes]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=2048)
    parser.add_argument("--lines", type=int, default=16)
    arguments = parser.parse_args()

    images = {}
    for index, (name, generator) in enumerate(IMAGES.items()):
        images[name] = generator(arguments.lines, arguments.width, np.random.default_rng([SEED, 1000 + index]))

    mode_header = [f"{name} %" for name in tm.MODE_NAMES]
    summary = []
    detail = []
    for ratio in RATIOS:
        config = tm.Config(ratio, arguments.width // tm.SEGMENT_PIXELS)
        total_error = 0
        total_modes = np.zeros(4, dtype=np.int64)
        for name, image in images.items():
            squared_error, modes = measure(config, image)
            total_error += squared_error
            total_modes += modes
            detail.append([name, tm.RATIO_NAMES[ratio], psnr(squared_error, image.size)] + shares(modes))
        samples = sum(image.size for image in images.values())
        summary.append([tm.RATIO_NAMES[ratio], psnr(total_error, samples)] + shares(total_modes))

    print(table(["ratio", "PSNR dB"] + mode_header, summary))
    print()
    print(table(["image", "ratio", "PSNR dB"] + mode_header, detail))


if __name__ == "__main__":
    main()
