"""IR drop map of one supply net, from sign-off's ir/NET.voltage.csv, as a PNG.

usage: python3 scripts/ir_map.py VOLTAGE_CSV SUPPLY_V OUT.png [ground]

SUPPLY_V is the corner's supply, for both nets.

Each pixel is the worst drop among the cell supply pins in its tile (blue: none, red: the net's
worst). For a ground net, pass 'ground': the drop is then the pin voltage itself.
"""
import csv
import struct
import sys
import zlib

TILE_UM = 10.0          # one pixel per 10 x 10 um tile
MIN_PINS = 1000         # fewer pins than this means the file is not a whole-net result


def colour(fraction):
    """Blue to green to red as the drop goes from 0 to the worst."""
    fraction = max(0.0, min(1.0, fraction))
    if fraction < 0.5:
        return (0, int(510 * fraction), int(255 * (1 - 2 * fraction)))
    return (int(510 * (fraction - 0.5)), int(255 * (2 - 2 * fraction)), 0)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    source, supply, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    ground = len(sys.argv) == 5 and sys.argv[4] == "ground"
    drops = {}
    pins = 0
    with open(source, newline="") as handle:
        reader = csv.DictReader(handle)
        if not {"Voltage", "X location", "Y location"} <= set(reader.fieldnames or []):
            sys.exit(f"{source}: not a voltage file (columns {reader.fieldnames})")
        for row in reader:
            pins += 1
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            key = (int(float(row["X location"]) // TILE_UM), int(float(row["Y location"]) // TILE_UM))
            drops[key] = max(drop, drops.get(key, 0.0))
    if pins < MIN_PINS:
        sys.exit(f"{source}: only {pins} pins read")
    worst = max(drops.values())
    if worst <= 0:
        sys.exit(f"{source}: no drop found; the file or SUPPLY_V is wrong")
    width = max(x for x, _ in drops) + 1
    height = max(y for _, y in drops) + 1
    rows = []
    for y in reversed(range(height)):
        row = []
        for x in range(width):
            drop = drops.get((x, y))
            row.extend((0, 0, 0) if drop is None else colour(drop / worst))
        rows.append(row)
    write_png(target, width, height, rows)
    print(f"{source}: worst drop {worst * 1000:.2f} mV ({100 * worst / supply:.2f}% of {supply} V), "
          f"{len(drops)} tiles of {TILE_UM} um, map in {target}")


if __name__ == "__main__":
    main()
