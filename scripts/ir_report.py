#!/usr/bin/env python3
# =============================================================================
# ir_report.py : IR excerpt and drop map from a sign-off run
# =============================================================================

import argparse
import csv
import json
import math
import os
import struct
import sys
import zlib


def fail(message):
    print(f"FAIL ir_report: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Sign-off figures
# -----------------------------------------------------------------------------

def load_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"no report.json in {folder}")
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if name not in checks:
            fail(f"{path} has no {name} check")
        if checks[name].get("status") not in ("pass", "fail", "open"):
            fail(f"{path}: the {name} check did not run ({checks[name].get('status')})")
    return report


# -----------------------------------------------------------------------------
# Node voltages
# -----------------------------------------------------------------------------

def column(header, names, path):
    lowered = [item.strip().lower() for item in header]
    for name in names:
        if name in lowered:
            return lowered.index(name)
    fail(f"{path}: none of the columns {names} in {header}")


def load_voltages(folder, net):
    path = os.path.join(folder, "ir", f"{net}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"no {path}")
    nodes = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None:
            fail(f"{path} is empty")
        x_index = column(header, ["x location"], path)
        y_index = column(header, ["y location"], path)
        v_index = column(header, ["voltage"], path)
        layer_index = None
        if "layer" in [item.strip().lower() for item in header]:
            layer_index = column(header, ["layer"], path)
        for number, row in enumerate(rows, start=2):
            if not row:
                continue
            try:
                x, y, volts = float(row[x_index]), float(row[y_index]), float(row[v_index])
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unparsed line {row}")
            layer = row[layer_index] if layer_index is not None else ""
            nodes.append((x, y, volts, layer))
    if not nodes:
        fail(f"{path} holds no node")
    return nodes


# Drop of each node from its rail's source voltage, in mV. A ground node's
# drop is its rise above 0 V.
def drops(nodes, supply, ground):
    if ground:
        return [(x, y, 1000.0 * volts, layer) for x, y, volts, layer in nodes]
    return [(x, y, 1000.0 * (supply - volts), layer) for x, y, volts, layer in nodes]


# -----------------------------------------------------------------------------
# Drop map
# -----------------------------------------------------------------------------

# Blue (no drop) through green and yellow to red (the worst drop of the map)
def colour(fraction):
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# Each pixel shows the worst drop of the nodes in it, over both rails, on a
# scale from 0 to the map's worst drop. Pixels without a node stay grey.
def drop_map(path, rails, die, width, zoom):
    die_w, die_h = die
    height = max(1, int(round(width * die_h / die_w)))
    worst = [[None] * width for _ in range(height)]
    for nodes in rails.values():
        for x, y, drop, _ in nodes:
            column_index = min(width - 1, max(0, int(x / die_w * width)))
            row_index = min(height - 1, max(0, int((die_h - y) / die_h * height)))
            cell = worst[row_index][column_index]
            if cell is None or drop > cell:
                worst[row_index][column_index] = drop
    scale = max(max(drop for _, _, drop, _ in nodes) for nodes in rails.values())
    scale = scale if scale > 0 else 1.0
    pixels = []
    for row in worst:
        line = []
        for cell in row:
            line.extend((200, 200, 200) * zoom if cell is None else colour(max(0.0, cell) / scale) * zoom)
        pixels.extend(line * zoom)
    write_png(path, width * zoom, height * zoom, pixels)
    return scale


# -----------------------------------------------------------------------------
# Excerpt
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder")
    parser.add_argument("--name", required=True, help="run and commit for the excerpt title")
    parser.add_argument("--die", required=True, help="die width,height in um")
    parser.add_argument("--supply", type=float, default=0.7, help="supply at the power corner, V")
    parser.add_argument("--vdd", default="VDD")
    parser.add_argument("--vss", default="VSS")
    parser.add_argument("--excerpt", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--width", type=int, default=370, help="map pixels across the die")
    parser.add_argument("--zoom", type=int, default=2, help="picture pixels per map pixel")
    arguments = parser.parse_args()

    report = load_report(arguments.run)
    die = tuple(float(item) for item in arguments.die.split(","))
    if len(die) != 2 or min(die) <= 0:
        fail(f"bad die size {arguments.die}")

    rails = {
        arguments.vdd: drops(load_voltages(arguments.run, arguments.vdd), arguments.supply, False),
        arguments.vss: drops(load_voltages(arguments.run, arguments.vss), arguments.supply, True),
    }
    scale = drop_map(arguments.picture, rails, die, arguments.width, arguments.zoom)

    checks = report["checks"]
    lines = [f"IR excerpt of {report.get('name')} ({arguments.name}), verdict {report.get('verdict')}",
             f"written by scripts/ir_report.py from {arguments.run}", ""]
    lines.append(f"power check: {checks['power'].get('status')}, ir check: {checks['ir'].get('status')}")
    for name in ("power", "ir"):
        for key, figure in sorted(checks[name].get("figures", {}).items()):
            value = figure.get("value") if isinstance(figure, dict) else figure
            lines.append(f"  {key:32s} {value:.4g}" if isinstance(value, float) else f"  {key:32s} {value}")
    for item in checks["ir"].get("items", []):
        lines.append(f"  item {item.get('name')}: {item.get('status')}, {item.get('text')}")
    for note in checks["ir"].get("notes", []) + checks["power"].get("notes", []):
        lines.append(f"  note: {note}")
    lines.append("")
    for net, nodes in rails.items():
        ordered = sorted(nodes, key=lambda node: node[2], reverse=True)
        lines.append(f"{net}: {len(nodes)} nodes, worst drop {ordered[0][2]:.2f} mV "
                     f"({100.0 * ordered[0][2] / (1000.0 * arguments.supply):.3f}%)")
        for x, y, drop, layer in ordered[:5]:
            lines.append(f"  {drop:8.2f} mV at ({x:8.2f}, {y:8.2f}) um {layer}")
    lines.append("")
    lines.append(f"drop map: {os.path.basename(arguments.picture)}, worst drop of either rail per pixel, "
                 f"blue 0 mV to red {scale:.2f} mV, grey without a node")
    with open(arguments.excerpt, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
