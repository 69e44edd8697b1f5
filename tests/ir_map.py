import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import zlib

import numpy

RAILS = ("VDD", "VSS")
DROP = re.compile(r"^([\d.e+-]+) % \(at most [\d.e+-]+\), ([\d.e+-]+) mV at (.+) \(([-\d.e+]+), ([-\d.e+]+)\)$")
UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
DIEAREA = re.compile(r"^\s*DIEAREA\s+(.*);")

# IMAGE LAYOUT
LONG_SIDE = 320
MARGIN = 8
TITLE_HEIGHT = 16
BAR_WIDTH = 12
LABEL_WIDTH = 44
FOOT_HEIGHT = 44
FILL_PIXELS = 3

EMPTY = (215, 215, 215)
OUTLINE = (70, 70, 70)
PAPER = (255, 255, 255)
INK = (20, 20, 20)
MARK = (230, 30, 30)

# Viridis, sampled at quarters
COLOUR_STOPS = numpy.array([
    (68, 1, 84),
    (59, 82, 139),
    (33, 145, 140),
    (94, 201, 98),
    (253, 231, 37),
], dtype=float)

# 5 x 7 FONT
FONT = {
    " ": "     |     |     |     |     |     |     ",
    ".": "     |     |     |     |     | ##  | ##  ",
    ",": "     |     |     |     | ##  |  #  | #   ",
    "-": "     |     |     |#####|     |     |     ",
    "_": "     |     |     |     |     |     |#####",
    "%": "##   |##  #|   # |  #  | #   |#  ##|   ##",
    "(": "   # |  #  | #   | #   | #   |  #  |   # ",
    ")": " #   |  #  |   # |   # |   # |  #  | #   ",
    ":": "     | ##  | ##  |     | ##  | ##  |     ",
    "/": "     |    #|   # |  #  | #   |#    |     ",
    "[": " ### | #   | #   | #   | #   | #   | ### ",
    "]": " ### |   # |   # |   # |   # |   # | ### ",
    "0": " ### |#   #|#  ##|# # #|##  #|#   #| ### ",
    "1": "  #  | ##  |  #  |  #  |  #  |  #  | ### ",
    "2": " ### |#   #|    #|   # |  #  | #   |#####",
    "3": "#####|   # |  #  |   # |    #|#   #| ### ",
    "4": "   # |  ## | # # |#  # |#####|   # |   # ",
    "5": "#####|#    |#### |    #|    #|#   #| ### ",
    "6": "  ## | #   |#    |#### |#   #|#   #| ### ",
    "7": "#####|    #|   # |  #  | #   | #   | #   ",
    "8": " ### |#   #|#   #| ### |#   #|#   #| ### ",
    "9": " ### |#   #|#   #| ####|    #|   # | ##  ",
    "a": "     |     | ### |    #| ####|#   #| ####",
    "b": "#    |#    |# ## |##  #|#   #|#   #|#### ",
    "c": "     |     | ### |#    |#    |#   #| ### ",
    "d": "    #|    #| ## #|#  ##|#   #|#   #| ####",
    "e": "     |     | ### |#   #|#####|#    | ### ",
    "f": "  ## | #  #| #   |###  | #   | #   | #   ",
    "g": "     | ####|#   #|#   #| ####|    #| ### ",
    "h": "#    |#    |# ## |##  #|#   #|#   #|#   #",
    "i": "  #  |     | ##  |  #  |  #  |  #  | ### ",
    "j": "   # |     |  ## |   # |   # |#  # | ##  ",
    "k": "#    |#    |#  # |# #  |##   |# #  |#  # ",
    "l": " ##  |  #  |  #  |  #  |  #  |  #  | ### ",
    "m": "     |     |## # |# # #|# # #|#   #|#   #",
    "n": "     |     |# ## |##  #|#   #|#   #|#   #",
    "o": "     |     | ### |#   #|#   #|#   #| ### ",
    "p": "     |     |#### |#   #|#### |#    |#    ",
    "q": "     |     | ## #|#  ##| ####|    #|    #",
    "r": "     |     |# ## |##  #|#    |#    |#    ",
    "s": "     |     | ### |#    | ### |    #|#### ",
    "t": " #   | #   |###  | #   | #   | #  #|  ## ",
    "u": "     |     |#   #|#   #|#   #|#  ##| ## #",
    "v": "     |     |#   #|#   #|#   #| # # |  #  ",
    "w": "     |     |#   #|#   #|# # #|# # #| # # ",
    "x": "     |     |#   #| # # |  #  | # # |#   #",
    "y": "     |     |#   #|#   #| ####|    #| ### ",
    "z": "     |     |#####|   # |  #  | #   |#####",
    "A": " ### |#   #|#   #|#####|#   #|#   #|#   #",
    "B": "#### |#   #|#   #|#### |#   #|#   #|#### ",
    "C": " ### |#   #|#    |#    |#    |#   #| ### ",
    "D": "#### |#   #|#   #|#   #|#   #|#   #|#### ",
    "E": "#####|#    |#    |#### |#    |#    |#####",
    "F": "#####|#    |#    |#### |#    |#    |#    ",
    "G": " ### |#   #|#    |# ###|#   #|#   #| ####",
    "H": "#   #|#   #|#   #|#####|#   #|#   #|#   #",
    "I": " ### |  #  |  #  |  #  |  #  |  #  | ### ",
    "J": "  ###|   # |   # |   # |   # |#  # | ##  ",
    "K": "#   #|#  # |# #  |##   |# #  |#  # |#   #",
    "L": "#    |#    |#    |#    |#    |#    |#####",
    "M": "#   #|## ##|# # #|# # #|#   #|#   #|#   #",
    "N": "#   #|#   #|##  #|# # #|#  ##|#   #|#   #",
    "O": " ### |#   #|#   #|#   #|#   #|#   #| ### ",
    "P": "#### |#   #|#   #|#### |#    |#    |#    ",
    "Q": " ### |#   #|#   #|#   #|# # #|#  # | ## #",
    "R": "#### |#   #|#   #|#### |# #  |#  # |#   #",
    "S": " ####|#    |#    | ### |    #|    #|#### ",
    "T": "#####|  #  |  #  |  #  |  #  |  #  |  #  ",
    "U": "#   #|#   #|#   #|#   #|#   #|#   #| ### ",
    "V": "#   #|#   #|#   #|#   #|#   #| # # |  #  ",
    "W": "#   #|#   #|#   #|# # #|# # #|# # #| # # ",
    "X": "#   #|#   #| # # |  #  | # # |#   #|#   #",
    "Y": "#   #|#   #| # # |  #  |  #  |  #  |  #  ",
    "Z": "#####|    #|   # |  #  | #   |#    |#####",
}
GLYPH_WIDTH = 6
GLYPH_HEIGHT = 7


class MapError(Exception):
    pass


# INPUTS
def read_outline(path):
    units = None
    try:
        with open(path) as stream:
            for line in stream:
                match = UNITS.match(line)
                if match:
                    units = int(match.group(1))
                    continue
                match = DIEAREA.match(line)
                if match:
                    if units is None:
                        raise MapError(f"{path}: DIEAREA comes before UNITS")
                    values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", match.group(1))]
                    if len(values) < 4 or len(values) % 2:
                        raise MapError(f"{path}: DIEAREA not understood: {match.group(1)}")
                    xs, ys = values[0::2], values[1::2]
                    return min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units
                if line.startswith("COMPONENTS"):
                    break
    except OSError as error:
        raise MapError(f"{path}: {error}")
    raise MapError(f"{path}: no DIEAREA")


def read_report(path, rail):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise MapError(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise MapError(f"{path}: the ir check did not run")
    for item in check.get("items", []):
        if item.get("name") == f"drop/{rail}":
            match = DROP.match(item.get("text", ""))
            if not match:
                raise MapError(f"{path}: ir item drop/{rail} not understood: {item.get('text')}")
            return {
                "percent": float(match.group(1)),
                "millivolts": float(match.group(2)),
                "instance": match.group(3),
                "x": float(match.group(4)),
                "y": float(match.group(5)),
                "text": match.group(2),
            }
    raise MapError(f"{path}: ir has no item drop/{rail}")


# The solver writes one row for each instance, at its supply pin, and none for the grid's own nodes.
def read_voltages(path):
    names, xs, ys, volts = [], [], [], []
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            needed = {"Instance", "X location", "Y location", "Voltage"}
            if not reader.fieldnames or not needed <= set(reader.fieldnames):
                raise MapError(f"{path}: the columns {', '.join(sorted(needed))} are not all there")
            for row in reader:
                name = row["Instance"].replace("\\", "")
                if not name:
                    continue
                try:
                    x, y, value = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
                except (TypeError, ValueError):
                    raise MapError(f"{path}: line {reader.line_num} is not numeric")
                if not all(math.isfinite(number) for number in (x, y, value)):
                    raise MapError(f"{path}: line {reader.line_num} is not finite")
                names.append(name)
                xs.append(x)
                ys.append(y)
                volts.append(value)
    except OSError as error:
        raise MapError(f"{path}: {error}")
    except csv.Error as error:
        raise MapError(f"{path}: {error}")
    if not names:
        raise MapError(f"{path}: no instance pins")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(volts)


# DRAWING
def colours(fractions):
    fractions = numpy.clip(fractions, 0.0, 1.0) * (len(COLOUR_STOPS) - 1)
    low = numpy.minimum(fractions.astype(int), len(COLOUR_STOPS) - 2)
    weight = (fractions - low)[..., None]
    return (COLOUR_STOPS[low] * (1.0 - weight) + COLOUR_STOPS[low + 1] * weight).round().astype(numpy.uint8)


def text(image, left, top, words, colour=INK):
    for index, character in enumerate(words):
        glyph = FONT.get(character)
        if glyph is None:
            raise MapError(f"no glyph for {character!r}")
        for row, line in enumerate(glyph.split("|")):
            for column, cell in enumerate(line):
                y, x = top + row, left + index * GLYPH_WIDTH + column
                if cell == "#" and 0 <= y < image.shape[0] and 0 <= x < image.shape[1]:
                    image[y, x] = colour


def rectangle(image, left, top, right, bottom, colour):
    image[top, left:right + 1] = colour
    image[bottom, left:right + 1] = colour
    image[top:bottom + 1, left] = colour
    image[top:bottom + 1, right] = colour


# Worst drop in each pixel, then short gaps closed from their neighbours
def drop_raster(columns, rows, width, height, drops):
    raster = numpy.full((height, width), numpy.nan)
    numpy.fmax.at(raster, (rows, columns), drops)
    for _ in range(FILL_PIXELS):
        empty = numpy.isnan(raster)
        if not empty.any():
            break
        padded = numpy.pad(raster, 1, constant_values=numpy.nan)
        neighbours = numpy.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                                  for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx])
        filled = numpy.where(numpy.isnan(neighbours), -numpy.inf, neighbours).max(axis=0)
        raster = numpy.where(empty & numpy.isfinite(filled), filled, raster)
    return raster


def scale_length(span_um):
    for length in (1, 2, 5, 10, 20, 50, 100, 200, 500, 1000, 2000):
        if length >= span_um / 5:
            return length
    return 5000


def draw(outline, xs, ys, drops_mv, peak, title, peak_words):
    x0, y0, x1, y1 = outline
    pixels_per_um = LONG_SIDE / max(x1 - x0, y1 - y0)
    map_width = max(1, round((x1 - x0) * pixels_per_um))
    map_height = max(1, round((y1 - y0) * pixels_per_um))
    foot_width = max(len(words) for words in peak_words) * GLYPH_WIDTH
    width = MARGIN + max(map_width + MARGIN + BAR_WIDTH + 4 + LABEL_WIDTH, foot_width) + MARGIN
    height = TITLE_HEIGHT + max(map_height, 120) + FOOT_HEIGHT
    image = numpy.full((height, width, 3), PAPER, dtype=numpy.uint8)
    left, top = MARGIN, TITLE_HEIGHT

    # Map
    columns = numpy.clip(((xs - x0) * pixels_per_um).astype(int), 0, map_width - 1)
    rows = numpy.clip(map_height - 1 - ((ys - y0) * pixels_per_um).astype(int), 0, map_height - 1)
    raster = drop_raster(columns, rows, map_width, map_height, drops_mv)
    full_scale = peak["mv"] if peak["mv"] > 0 else 1.0
    painted = colours(numpy.nan_to_num(raster / full_scale))
    painted[numpy.isnan(raster)] = EMPTY
    image[top:top + map_height, left:left + map_width] = painted
    rectangle(image, left - 1, top - 1, left + map_width, top + map_height, OUTLINE)

    # Peak
    peak_column, peak_row = left + columns[peak["index"]], top + rows[peak["index"]]
    for angle in numpy.linspace(0.0, 2.0 * math.pi, 64, endpoint=False):
        for radius in (5, 6):
            y = int(round(peak_row + radius * math.sin(angle)))
            x = int(round(peak_column + radius * math.cos(angle)))
            if 0 <= y < height and 0 <= x < width:
                image[y, x] = MARK

    # Colour scale
    bar_left = left + map_width + MARGIN
    bar_height = max(map_height, 120)
    steps = colours(numpy.linspace(1.0, 0.0, bar_height))
    image[top:top + bar_height, bar_left:bar_left + BAR_WIDTH] = steps[:, None, :]
    rectangle(image, bar_left - 1, top - 1, bar_left + BAR_WIDTH, top + bar_height, OUTLINE)
    for fraction in (1.0, 0.5, 0.0):
        row = top + round((1.0 - fraction) * (bar_height - 1))
        image[row, bar_left + BAR_WIDTH:bar_left + BAR_WIDTH + 3] = OUTLINE
        label_top = min(max(row - 3, top), top + bar_height - GLYPH_HEIGHT)
        text(image, bar_left + BAR_WIDTH + 5, label_top, f"{fraction * full_scale:.2f}")
    text(image, bar_left, 4, "mV")

    # Length scale
    length = scale_length(x1 - x0)
    scale_top = top + max(map_height, 120) + 8
    scale_pixels = max(1, round(length * pixels_per_um))
    image[scale_top + 2:scale_top + 4, left:left + scale_pixels] = INK
    image[scale_top:scale_top + 6, left] = INK
    image[scale_top:scale_top + 6, left + scale_pixels - 1] = INK
    text(image, left + scale_pixels + 6, scale_top, f"{length} um")

    # Title and peak
    text(image, left, 4, title)
    for line, words in enumerate(peak_words):
        text(image, left, scale_top + 12 + line * 10, words)
    return image


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


# ONE RAIL
def rail_map(arguments, outline, rail):
    voltage_path = os.path.join(arguments.run, "ir", f"{rail}.voltage.csv")
    report = read_report(os.path.join(arguments.run, "report.json"), rail)
    names, xs, ys, volts = read_voltages(voltage_path)
    reference = arguments.supply if rail == "VDD" else 0.0
    drops_mv = 1000.0 * numpy.abs(volts - reference)

    # Outline and file must belong to the same layout
    x0, y0, x1, y1 = outline
    slack = 0.01
    outside = (xs < x0 - slack) | (xs > x1 + slack) | (ys < y0 - slack) | (ys > y1 + slack)
    if outside.any():
        first = int(numpy.argmax(outside))
        raise MapError(f"{voltage_path}: {int(outside.sum())} pins lie outside the outline, "
                       f"{names[first]} at ({xs[first]:g}, {ys[first]:g})")

    # The report's worst instance must read the same drop here, which also checks the supply.
    named = [index for index, name in enumerate(names) if name == report["instance"]]
    if not named:
        raise MapError(f"{voltage_path}: no pin of {report['instance']}, the report's worst point")
    named_mv = max(drops_mv[index] for index in named)
    named_percent = 100.0 * named_mv / (1000.0 * arguments.supply)
    tolerance = 0.5 * 10.0 ** -len(report["text"].partition(".")[2]) + 1e-6
    if abs(named_mv - report["millivolts"]) > tolerance or abs(named_percent - report["percent"]) > 1e-3 * report["percent"]:
        raise MapError(f"{voltage_path}: {report['instance']} reads {named_mv:.4f} mV ({named_percent:.5g}%) at "
                       f"{arguments.supply} V, the report {report['millivolts']} mV ({report['percent']}%)")

    index = int(numpy.argmax(drops_mv))
    peak = {"index": index, "mv": float(drops_mv[index])}
    percent = 100.0 * peak["mv"] / (1000.0 * arguments.supply)
    median_mv = float(numpy.median(drops_mv))
    over = int((100.0 * drops_mv / (1000.0 * arguments.supply) > arguments.limit_pct).sum())

    title = f"{arguments.level} {arguments.mode} {rail}"
    peak_words = [f"peak {peak['mv']:.2f} mV, {percent:.3f}% of {arguments.supply:.2f} V",
                  f"at ({xs[index]:.1f}, {ys[index]:.1f}) um"]
    image = draw(outline, xs, ys, drops_mv, peak, title, peak_words)
    image_path = os.path.join(arguments.out, f"ir_{arguments.level}_{arguments.mode}_{rail}.png")
    write_png(image_path, image)

    # Sign-off counts only cells that draw current, so taps and fill may lie past its worst point.
    named_words = ""
    if names[index] != report["instance"]:
        named_words = f" (sign-off's worst load {report['instance']}, {named_mv:.2f} mV)"
    print(f"IR MAP {title}: peak {peak['mv']:.2f} mV ({percent:.3f}% of {arguments.supply:.3f} V) "
          f"at {names[index]} ({xs[index]:.2f}, {ys[index]:.2f}){named_words}; median {median_mv:.2f} mV; "
          f"{over:,} of {len(names):,} pins past {arguments.limit_pct}%; {image_path}")


def main():
    parser = argparse.ArgumentParser(description="Static drop map of each rail of one sign-off power run")
    parser.add_argument("run", help="sign-off output folder, with report.json and ir/")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same layout, for its outline")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--out", required=True, help="folder of the PNG files")
    parser.add_argument("--supply", type=float, default=0.63, help="volts the grid was solved at")
    parser.add_argument("--limit-pct", type=float, required=True, help="the level's limit at the workload's power")
    arguments = parser.parse_args()

    failures = 0
    try:
        outline = read_outline(arguments.def_path)
    except MapError as error:
        print(f"IR MAP FAIL {arguments.level} {arguments.mode}: {error}")
        return 1
    os.makedirs(arguments.out, exist_ok=True)
    for rail in RAILS:
        try:
            rail_map(arguments, outline, rail)
        except MapError as error:
            print(f"IR MAP FAIL {arguments.level} {arguments.mode} {rail}: {error}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
