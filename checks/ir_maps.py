#!/usr/bin/env python3
import argparse
import csv
import os
import struct
import sys
import zlib

RAILS = ("VDD", "VSS")
TILES = [f"u_tile_{index}" for index in range(8)]
BACKGROUND = (48, 48, 48)
OVER = (255, 0, 255)

# Digits, point and percent sign, three pixels wide and five high.
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001001001001", "8": "111101111101111",
    "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
}


class CheckError(Exception):
    pass


def read_voltages(path):
    """Instance pin voltages as rows of (instance, x, y, volts)."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    rows = []
    with open(path) as handle:
        for record in csv.DictReader(handle):
            try:
                rows.append((record["Instance"], float(record["X location"]),
                             float(record["Y location"]), float(record["Voltage"])))
            except (KeyError, ValueError):
                raise CheckError(f"unreadable line in {path}: {record}")
    if not rows:
        raise CheckError(f"{path} holds no voltage")
    return rows


def drop(rail, volts, supply):
    return supply - volts if rail == "VDD" else volts


def colour(fraction):
    """Blue at no drop through green and yellow to red at full scale."""
    if fraction > 1.0:
        return OVER
    stops = [(0.0, (0, 0, 200)), (0.33, (0, 200, 0)), (0.66, (230, 230, 0)), (1.0, (230, 0, 0))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def text(pixels, x, y, label, size=2):
    for glyph in label:
        bits = GLYPHS[glyph]
        for row in range(5):
            for column in range(3):
                if bits[3 * row + column] == "1":
                    for dy in range(size):
                        for dx in range(size):
                            pixels[y + row * size + dy][x + column * size + dx] = (255, 255, 255)
        x += 4 * size


def draw(path, points, width_um, height_um, full_scale, boxes=()):
    """Draws the worst scaled drop (percent) in each bin, north up, with a colour bar.

    boxes are (x0, y0, x1, y1, percent) areas painted whole, such as the tiles
    in the top's map.
    """
    step = max(width_um, height_um) / 150.0
    columns = int(width_um / step) + 1
    rows = int(height_um / step) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x0, y0, x1, y1, percent in boxes:
        for row in range(int(y0 / step), min(rows, int(y1 / step) + 1)):
            for column in range(int(x0 / step), min(columns, int(x1 / step) + 1)):
                worst[row][column] = percent
    for x, y, percent in points:
        row, column = min(rows - 1, int(y / step)), min(columns - 1, int(x / step))
        if worst[row][column] is None or percent > worst[row][column]:
            worst[row][column] = percent
    zoom = 4
    bar = 34
    pixels = [[BACKGROUND] * (columns * zoom) for _ in range(rows * zoom + bar)]
    for row in range(rows):
        for column in range(columns):
            value = worst[row][column]
            if value is None:
                continue
            shade = colour(value / full_scale)
            for dy in range(zoom):
                for dx in range(zoom):
                    pixels[(rows - 1 - row) * zoom + dy][column * zoom + dx] = shade
    length = columns * zoom - 80
    for x in range(length):
        shade = colour(x / (length - 1))
        for y in range(rows * zoom + 4, rows * zoom + 14):
            pixels[y][x + 4] = shade
    for x in range(length + 8, columns * zoom - 4):
        for y in range(rows * zoom + 4, rows * zoom + 14):
            pixels[y][x] = OVER
    text(pixels, 4, rows * zoom + 18, "0")
    label = f"{full_scale:.1f}%"
    text(pixels, length + 4 - 8 * len(label), rows * zoom + 18, label)
    write_png(path, pixels)


def read_box(path):
    with open(path) as handle:
        fields = handle.read().split()
    if len(fields) != 2:
        raise CheckError(f"unreadable outline in {path}")
    return float(fields[0]), float(fields[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--supply", type=float, default=0.70)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit", type=float, default=3.0)
    # The tiles' maps run to the tile's share of the limit (0.4% at stress
    # power), so that their pattern shows.
    parser.add_argument("--tile-scale", type=float, default=0.5)
    parser.add_argument("--trial", default="")
    arguments = parser.parse_args()
    folder = arguments.folder
    name = "ir-maps" + (f" trial ({arguments.trial})" if arguments.trial else "")

    def percent(rail, volts):
        return 100.0 * arguments.scale * drop(rail, volts, arguments.supply) / arguments.supply

    try:
        tile_size = read_box(os.path.join(folder, "tile.outline"))
        top_size = read_box(os.path.join(folder, "top.outline"))
        places = {}
        with open(os.path.join(folder, "tiles.txt")) as handle:
            for line in handle:
                inst, *box = line.split()
                places[inst] = [float(value) for value in box]
        if sorted(places) != TILES:
            raise CheckError(f"tiles.txt places {sorted(places)}")

        results = []
        for rail in RAILS:
            top = read_voltages(os.path.join(folder, f"top.{rail}.csv"))
            at_tile = {}
            for inst, _, _, volts in top:
                if inst in places:
                    at_tile[inst] = max(at_tile.get(inst, 0.0), percent(rail, volts))
            missing = [tile for tile in TILES if tile not in at_tile]
            if missing:
                raise CheckError(f"top.{rail}.csv has no voltage at {', '.join(missing)}")
            own = [(x, y, percent(rail, volts)) for inst, x, y, volts in top if inst not in places]
            boxes = [(*places[tile], at_tile[tile]) for tile in TILES]
            draw(os.path.join(folder, f"top.{rail}.png"), own, *top_size, arguments.limit, boxes)
            for index, tile in enumerate(TILES):
                inside = read_voltages(os.path.join(folder, f"tile_{index}.{rail}.csv"))
                points = [(x, y, percent(rail, volts)) for _, x, y, volts in inside]
                draw(os.path.join(folder, f"tile_{index}.{rail}.png"), points, *tile_size, arguments.tile_scale)
                tile_drop = max(point[2] for point in points)
                top_cells = max((point[2] for point in own), default=0.0)
                results.append((rail, tile, at_tile[tile], tile_drop, at_tile[tile] + tile_drop, top_cells))
    except (CheckError, OSError) as error:
        print(f"{name}: FAIL, {error}")
        return 1

    lines = [f"drop at {arguments.scale} times the workload's power, percent of {arguments.supply} V",
             "", f"{'rail':5s} {'tile':8s} {'top':>6s} {'tile':>6s} {'total':>6s}"]
    for rail, tile, top_part, tile_part, total, _ in results:
        lines.append(f"{rail:5s} {tile:8s} {top_part:6.2f} {tile_part:6.2f} {total:6.2f}")
    for rail in RAILS:
        top_cells = next(result[5] for result in results if result[0] == rail)
        lines.append(f"{rail} top's own cells: {top_cells:.2f}")
    with open(os.path.join(folder, "ir_maps.rpt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    rail, tile, top_part, tile_part, total, _ = max(results, key=lambda result: result[4])
    summary = (f"worst {total:.2f}% in {tile} on {rail} ({top_part:.2f}% top, {tile_part:.2f}% tile) "
               f"at {arguments.scale}x power, limit {arguments.limit}%")
    over = [result for result in results if result[4] > arguments.limit]
    if over:
        print(f"{name}: FAIL, {len(over)} tile rails over the limit, {summary}")
        return 1
    print(f"{name}: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
