#!/usr/bin/env python3
"""Builds the testbench cases in tests/cases/ with the reference model."""

import math
import random
import sys
from dataclasses import dataclass
from pathlib import Path
from typing import Optional

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ebro_dwb import Dram, Vertex, mesh_bursts, pack_vertex, run_stream  # noqa: E402
from ebro_dwb.decoder import (  # noqa: E402
    OPCODE_FRAME, OPCODE_NOP, OPCODE_REG_WRITE, frame_fields, header,
)
from ebro_dwb.frame import mesh_size  # noqa: E402
from ebro_dwb.memory import (  # noqa: E402
    BEAT_BYTES, TILE_BYTES, ZONE_STRIDE, vertex_address, write_source_tile,
)

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
NONE = 0xFFFFFFFF

SOURCE_A = 0x000000
SOURCE_B = 0x080000
ZONES_A = 0x200000
ZONES_B = 0x300000


@dataclass
class Case:
    commands: list
    dram: Dram
    error_address: Optional[int] = None


# Command packets

def reg_write(index, values):
    return [header(OPCODE_REG_WRITE, len(values), index)] + list(values)


def frame_packet(width_tiles, height_tiles, eye_x, eye_y, payload=()):
    fields = frame_fields(width_tiles, height_tiles, eye_x, eye_y)
    return [header(OPCODE_FRAME, len(payload), fields)] + list(payload)


def pack_halfwords(values):
    return sum((value & 0xFFFF) << (16 * k) for k, value in enumerate(values))


def reciprocals(centres):
    """Reciprocal cell widths, rounded up so that t reaches one at the next centre."""
    return [min(0xFFFF, -(-(1 << 24) // (b - a))) for a, b in zip(centres, centres[1:])]


def grid_registers(centres_x, centres_y):
    """Values of ZONE_GRID to ZONE_RY1."""
    padded_x = list(centres_x) + [0] * (8 - len(centres_x))
    padded_y = list(centres_y) + [0] * (8 - len(centres_y))
    rx = reciprocals(centres_x) + [0] * (8 - len(centres_x))
    ry = reciprocals(centres_y) + [0] * (8 - len(centres_y))
    return [
        len(centres_y) << 4 | len(centres_x),
        pack_halfwords(padded_x[0:4]), pack_halfwords(padded_x[4:8]),
        pack_halfwords(padded_y[0:4]), pack_halfwords(padded_y[4:8]),
        pack_halfwords(rx[0:4]), pack_halfwords(rx[4:7]),
        pack_halfwords(ry[0:4]), pack_halfwords(ry[4:7]),
    ]


def configure(source_base, zone_base, centres_x, centres_y, attributes=0x0F23):
    return reg_write(0, [source_base, zone_base, attributes]
                     + grid_registers(centres_x, centres_y))


# DRAM contents

def write_source(dram, rng, base, tiles):
    """Random pixels with junk in the two unused bits of every word."""
    for k in range(tiles):
        words = [[rng.getrandbits(32) for _ in range(16)] for _ in range(16)]
        write_source_tile(dram, base + k * TILE_BYTES, words)


def quantize(dx, dy, gains):
    def offset(pixels):
        return min(max(round(pixels * 64), -16384), 16383)

    def gain(value):
        return min(max(round(value * 512), 0), 1023)

    return Vertex(offset(dx), offset(dy), *(gain(g) for g in gains))


def write_zones(dram, rng, zone_base, zones, columns, rows, vertex):
    """vertex(zone, x, y) gives dx and dy in pixels and three gains for the mesh vertex at
    pixel (x, y). The spare bits get junk."""
    for zone in range(zones):
        for row in range(rows):
            for column in range(columns):
                value = quantize(*vertex(zone, 32 * column, 32 * row))
                address = vertex_address(zone_base, zone, row, column)
                dram.write(address, pack_vertex(value, rng.getrandbits(4)), 8)


def barrel(width, height, zoom, strength, shift, vignette, level):
    """Barrel distortion about the frame centre with radial vignetting gains."""
    centre_x = width / 2
    centre_y = height / 2
    radius = math.hypot(centre_x, centre_y)

    def vertex(x, y):
        rho2 = ((x - centre_x) ** 2 + (y - centre_y) ** 2) / radius ** 2
        factor = zoom * (1 + strength * rho2)
        source_x = centre_x + shift[0] + (x - centre_x) * factor
        source_y = centre_y + shift[1] + (y - centre_y) * factor
        gains = [level * (1 + a * rho2) for a in vignette]
        return source_x - x, source_y - y, gains

    return vertex


# Cases

def identity_case():
    rng = random.Random(1)
    dram = Dram()
    write_source(dram, rng, SOURCE_A, 8 * 4)
    columns, rows = mesh_size(8, 4)
    write_zones(dram, rng, ZONES_A, 4, columns, rows, lambda zone, x, y: (0, 0, (1, 1, 1)))
    commands = (configure(SOURCE_A, ZONES_A, [16000, 48000], [16000, 48000])
                + frame_packet(8, 4, 30000, 20000))
    return Case(commands, dram)


def workload_case():
    rng = random.Random(2)
    dram = Dram()
    width_tiles, height_tiles = 24, 8
    write_source(dram, rng, SOURCE_A, width_tiles * height_tiles)

    meshes = []
    for j in range(3):
        for i in range(3):
            meshes.append(barrel(
                16 * width_tiles, 16 * height_tiles,
                zoom=0.9 + 0.004 * i + 0.002 * j,
                strength=0.085 + 0.003 * i + 0.006 * j,
                shift=(1.5 * (i - 1), 1.0 * (j - 1)),
                vignette=(0.45 + 0.05 * i, 0.35 + 0.05 * j, 0.55),
                level=0.96 + 0.02 * i,
            ))
    columns, rows = mesh_size(width_tiles, height_tiles)
    write_zones(dram, rng, ZONES_A, 9, columns, rows,
                lambda zone, x, y: meshes[zone](x, y))

    commands = (configure(SOURCE_A, ZONES_A, [8000, 26000, 36000], [10000, 30000, 42000])
                + frame_packet(width_tiles, height_tiles, 30000, 21000))
    return Case(commands, dram)


def scale_case():
    """Local scale along x from 2 at the centre to 1.1 at the frame edges, and 1.1 along y,
    so many pairs span three quad columns."""
    rng = random.Random(3)
    dram = Dram()
    width_tiles, height_tiles = 16, 8
    width, height = 16 * width_tiles, 16 * height_tiles
    write_source(dram, rng, SOURCE_A, width_tiles * height_tiles)

    def vertex(zone, x, y):
        peak = 2.0 - 0.02 * zone
        u = (x - width / 2) / (width / 2)
        source_x = width / 2 * (1 + peak * u - (peak - 1.1) / 3 * u ** 3)
        source_y = height / 2 + (1.1 + 0.01 * zone) * (y - height / 2)
        gain = 0.9 + 0.25 * u * u + 0.03 * zone
        return source_x - x, source_y - y, (gain, 1.0, 1.9 - gain)

    columns, rows = mesh_size(width_tiles, height_tiles)
    write_zones(dram, rng, ZONES_A, 4, columns, rows, vertex)
    commands = (configure(SOURCE_A, ZONES_A, [12000, 44000], [9000, 61000])
                + frame_packet(width_tiles, height_tiles, 21000, 40000))
    return Case(commands, dram)


def refill_case():
    """A wide frame, rotated slightly, so the window of each tile row is far too large for
    the cache and every source tile is fetched again for the next tile row."""
    rng = random.Random(4)
    dram = Dram()
    width_tiles, height_tiles = 64, 3
    width, height = 16 * width_tiles, 16 * height_tiles
    write_source(dram, rng, SOURCE_A, width_tiles * height_tiles)

    def vertex(zone, x, y):
        angle = math.radians(0.8 + 0.15 * zone)
        u = x - width / 2
        v = y - height / 2
        source_x = width / 2 + 3.3 + u * math.cos(angle) - v * math.sin(angle)
        source_y = height / 2 - 2.2 + u * math.sin(angle) + v * math.cos(angle)
        gain = 1.0 + 0.05 * zone + 0.1 * math.sin(x / 90)
        return source_x - x, source_y - y, (gain, gain, 1.0)

    columns, rows = mesh_size(width_tiles, height_tiles)
    write_zones(dram, rng, ZONES_A, 4, columns, rows, vertex)
    commands = (configure(SOURCE_A, ZONES_A, [1000, 60000], [2000, 30000])
                + frame_packet(width_tiles, height_tiles, 33000, 15000))
    return Case(commands, dram)


def frames_case():
    """Three frames of different sizes. The second FRAME follows the first at once, and
    the register writes for the third are taken while the second runs."""
    rng = random.Random(5)
    dram = Dram()
    write_source(dram, rng, SOURCE_A, 16 * 4)
    write_source(dram, rng, SOURCE_B, 8 * 3)

    first = [barrel(256, 64, 0.93 + 0.01 * z, 0.06, (z - 1.5, 0.5 * z - 1), (0.5, 0.4, 0.3), 1.0)
             for z in range(4)]
    columns, rows = mesh_size(16, 4)
    write_zones(dram, rng, ZONES_A, 4, columns, rows, lambda zone, x, y: first[zone](x, y))

    third = [barrel(128, 48, 0.95, 0.04 + 0.01 * z, (1.0, -1.0), (0.9, 0.7, 0.2), 0.8 + 0.1 * z)
             for z in range(4)]
    columns, rows = mesh_size(8, 3)
    write_zones(dram, rng, ZONES_B, 4, columns, rows, lambda zone, x, y: third[zone](x, y))

    commands = (configure(SOURCE_A, ZONES_A, [20000, 45000], [15000, 50000])
                + frame_packet(16, 4, 30000, 25000)
                + frame_packet(4, 2, 41000, 16000)
                + reg_write(0, [SOURCE_B, ZONES_B])
                + frame_packet(8, 3, 25000, 44000))

    # Error on the source tile of the first frame's last output tile that is first needed
    # latest, so the flagged run ends exactly at the frame's last beat.
    frames = run_stream(commands, dram).frames
    candidates = frames[0].tiles[-1].source_addresses
    first_use = {}
    for position, tile in enumerate(frames[0].tiles):
        for address in tile.source_addresses:
            first_use.setdefault(address, position)
    error_address = max(candidates, key=lambda address: first_use[address])
    return Case(commands, dram, error_address)


def random_mesh(rng, offset, low, high):
    table = {}

    def vertex(zone, x, y):
        if (zone, x, y) not in table:
            table[zone, x, y] = (rng.uniform(-offset, offset), rng.uniform(-offset, offset),
                                 [rng.uniform(low, high) for _ in range(3)])
        return table[zone, x, y]

    return vertex


def packets_case():
    """Short frames, each showing the effect of one packet error."""
    rng = random.Random(6)
    dram = Dram()
    source_c = SOURCE_A + 16 * TILE_BYTES
    zones_c = ZONES_A + 4 * ZONE_STRIDE
    write_source(dram, rng, SOURCE_A, 16)
    write_source(dram, rng, source_c, 16)
    write_zones(dram, rng, ZONES_A, 4, 4, 3, random_mesh(rng, 4.0, 0.85, 1.25))
    write_zones(dram, rng, zones_c, 4, 4, 3, random_mesh(rng, 4.0, 0.6, 1.9))

    centres = [10000, 50000], [20000, 40000]
    junk_frame = header(OPCODE_FRAME, 0, frame_fields(2, 2, 1, 1))
    ry_changed = pack_halfwords([2000])
    commands = (
        configure(SOURCE_A, ZONES_A, *centres)
        # Clean frame, then a zone base written while it runs
        + frame_packet(4, 2, 30000, 30000)
        + reg_write(1, [zones_c])
        # A NOP with payload and an empty REG_WRITE change nothing
        + [header(OPCODE_NOP, 3), 0x1234, junk_frame, 0xFFFFFFFFFFFFFFFF]
        + [header(OPCODE_REG_WRITE, 0, 5)]
        + frame_packet(4, 2, 30000, 30000)
        # Unknown opcode, skipped by its length
        + [header(0x35, 2), junk_frame, 0]
        + frame_packet(4, 2, 30000, 30000)
        # Ranges past register 11 are skipped whole, so RY0 keeps its value
        + [header(OPCODE_REG_WRITE, 3, 10), ry_changed, ry_changed, 0]
        + [header(OPCODE_REG_WRITE, 1, 200), 0]
        + frame_packet(4, 2, 30000, 30000)
        # Illegal SRC_BASE and ZONE_GRID beats are dropped, ZONE_BASE is written
        + reg_write(0, [SOURCE_A + 0x200, ZONES_A, 0x0F00, 0x29])
        + frame_packet(4, 2, 30000, 30000)
        # Illegal width keeps 4 tiles, the new height is taken
        + frame_packet(241, 3, 12000, 35000)
        # FRAME with payload still makes one frame
        + frame_packet(5, 2, 45000, 22000, payload=[junk_frame, 0x55])
        # Truncated REG_WRITE swallows the next FRAME header as an illegal ZONE_BASE
        + [header(OPCODE_REG_WRITE, 2, 0), source_c]
        + frame_packet(2, 2, 0x0155, 0x4000)
        + frame_packet(4, 2, 30000, 30000)
        # Clean again, then an illegal height that keeps 2 tiles
        + frame_packet(6, 2, 20000, 38000)
        + frame_packet(2, 0, 20000, 38000)
    )
    return Case(commands, dram)


def edges_case():
    """Eye outside the zone grid on both sides, clamping at every frame edge, an identity
    block and one uncacheable tile in the last corner."""
    rng = random.Random(7)
    dram = Dram()
    width_tiles, height_tiles = 12, 6
    columns, rows = mesh_size(width_tiles, height_tiles)
    write_source(dram, rng, SOURCE_A, width_tiles * height_tiles)

    interior = random_mesh(rng, 3.0, 0.7, 1.4)

    def vertex(zone, x, y):
        column, row = x // 32, y // 32
        dx, dy, gains = interior(zone, x, y)
        if column in (2, 3) and row in (1, 2):
            dx, dy = 0.0, 0.0
        if column == 0:
            dx = -24.0
        if column == columns - 1:
            dx = 24.0
        if row == 0:
            dy = -24.0
        if row == rows - 1:
            dy = 24.0
        if (column, row) == (columns - 1, rows - 1):
            dx = -120.0
        return dx, dy, gains

    write_zones(dram, rng, ZONES_A, 9, columns, rows, vertex)
    commands = (configure(SOURCE_A, ZONES_A, [3000, 20000, 52000], [5000, 30000, 40000])
                + frame_packet(width_tiles, height_tiles, 0x0000, 0xFFFF)
                + frame_packet(width_tiles, height_tiles, 0xFFFF, 1000))
    return Case(commands, dram)


def grid_case():
    """Eight zones along one axis with the eye in the far cell, along x in the first frame
    and along y in the second, so ZONE_CX1 to ZONE_RY1 decide the blend. The first frame is
    18 tiles wide and squeezed onto source rows 31 and 32, so each tile row starts with a run
    of misses while the tiles 16 columns away are still held from the end of the row before."""
    rng = random.Random(11)
    dram = Dram()
    width_tiles, height_tiles = 18, 5
    write_source(dram, rng, SOURCE_A, width_tiles * height_tiles)

    # Every zone has its own shift and gains, so a wrong cell or weight shows in the pixels
    def squeezed(zone, x, y):
        column, row = zone % 8, zone // 8
        source_x = 144 + 2.5 + 0.5 * column - 0.6 * row + (0.97 + 0.01 * column) * (x - 144)
        source_y = 31.5 + 0.25 * row - 0.03 * column + 0.004 * (y - 40)
        gains = (0.8 + 0.05 * column, 1.3 - 0.04 * zone, 0.9 + 0.1 * row)
        return source_x - x, source_y - y, gains

    columns, rows = mesh_size(width_tiles, height_tiles)
    write_zones(dram, rng, ZONES_A, 16, columns, rows, squeezed)

    def shifted(zone, x, y):
        column, row = zone % 2, zone // 2
        gains = (1.1 - 0.05 * row, 0.8 + 0.05 * row, 0.9 + 0.2 * column)
        return 1.5 + 0.4 * row - column, 2.0 - 0.3 * row + 0.5 * column, gains

    # The second frame's tables sit in the unused part of the first frame's zone stride
    zones_second = ZONES_A + ZONE_STRIDE // 2
    columns, rows = mesh_size(4, 2)
    write_zones(dram, rng, zones_second, 16, columns, rows, shifted)

    # Cell 2 is 420 wide, so its reciprocal differs from that of the eye's cell 6 in every
    # bit pair. A scale read with a wrong bit 2 of the cell index then changes the weights.
    centres = [1000, 6000, 14000, 14420, 38000, 50000, 57000, 63000]
    commands = (configure(SOURCE_A, ZONES_A, centres, [10000, 50000])
                + frame_packet(width_tiles, height_tiles, 60500, 30000)
                + configure(SOURCE_A, zones_second, [20000, 45000], centres)
                + frame_packet(4, 2, 30000, 58000))
    return Case(commands, dram)


def attributes_case():
    """AXI_ATTR as reset, then 0, then the complement of the reset value, each for one
    frame. Neighbouring frames read different tables, so a read with the attributes of the
    frame before or after cannot pass for one of its own."""
    rng = random.Random(12)
    dram = Dram()
    write_source(dram, rng, SOURCE_A, 8 * 4)
    write_source(dram, rng, SOURCE_B, 2 * 2)
    columns, rows = mesh_size(8, 4)
    write_zones(dram, rng, ZONES_A, 4, columns, rows, random_mesh(rng, 3.0, 0.8, 1.2))
    columns, rows = mesh_size(2, 2)
    write_zones(dram, rng, ZONES_B, 4, columns, rows, random_mesh(rng, 3.0, 0.8, 1.2))

    # The last value also sets bit 7 and the upper bits, which the block ignores
    centres = [16000, 48000], [16000, 48000]
    commands = (reg_write(0, [SOURCE_A, ZONES_A])
                + reg_write(3, grid_registers(*centres))
                + frame_packet(2, 2, 30000, 30000)
                + reg_write(0, [SOURCE_B, ZONES_B, 0x000])
                + frame_packet(2, 2, 30000, 30000)
                + reg_write(0, [SOURCE_A, ZONES_A, 0xFFFF_FFFF_FFFF_F3DC])
                + frame_packet(8, 4, 30000, 30000))
    return Case(commands, dram)


CASES = {
    "identity": identity_case,
    "workload": workload_case,
    "scale": scale_case,
    "refill": refill_case,
    "frames": frames_case,
    "packets": packets_case,
    "edges": edges_case,
    "grid": grid_case,
    "attributes": attributes_case,
}


# Output files

def check_reads(case, result):
    """Every burst that the design will request must read written memory below 4 MB."""
    for config, frame in zip(result.configs, result.frames):
        for address, beats in mesh_bursts(config, frame.zones):
            assert case.dram.holds(address, beats), f"mesh burst at {address:#x} unwritten"
        for tile in frame.tiles:
            for address in tile.source_addresses:
                assert case.dram.holds(address, TILE_BYTES // BEAT_BYTES), \
                    f"source tile at {address:#x} unwritten"


def write_hex(path, name, lines):
    path.write_text(f"// Generated by model/make_cases.py (case {name})\n"
                    + "".join(line + "\n" for line in lines))


def write_case(name, case):
    result = run_stream(case.commands, case.dram, case.error_address)
    check_reads(case, result)
    if case.error_address is not None:
        assert result.first_error_beat is not None, "the error tile is never read"

    directory = CASES_DIRECTORY / name
    directory.mkdir(parents=True, exist_ok=True)
    write_hex(directory / "commands.hex", name, [f"{beat:016x}" for beat in case.commands])
    write_hex(directory / "memory.hex", name, case.dram.hex_lines())
    write_hex(directory / "expected.hex", name, [f"{beat:016x}" for beat in result.beats])

    error_beat_address = NONE if case.error_address is None else case.error_address // BEAT_BYTES
    first_error_beat = NONE if result.first_error_beat is None else result.first_error_beat
    counts = [len(case.commands), len(result.beats), error_beat_address, first_error_beat,
              len(result.frames)]
    write_hex(directory / "counts.hex", name, [f"{value:08x}" for value in counts])
    return result


def describe(name, result):
    sizes = ", ".join(f"{c.width}x{c.height}{'*' if c.config_error else ''}"
                      for c in result.configs)
    statistics = [frame.statistics for frame in result.frames]
    pairs = len(result.beats)
    split = sum(s.split_pairs for s in statistics)
    print(f"{name}: {len(result.beats)} beats, {2 * len(result.beats)} pixels, "
          f"frames {sizes}")
    print(f"    source tiles {sum(len(s.source_tiles) for s in statistics)}, "
          f"window tiles {sum(s.window_tiles for s in statistics)}, "
          f"uncacheable tiles {sum(s.uncacheable_tiles for s in statistics)}, "
          f"split pairs {split} ({100 * split / pairs:.1f}%), "
          f"clamped pixels {sum(s.clamped_pixels for s in statistics)}, "
          f"saturated channels {sum(s.saturated_channels for s in statistics)}")
    if result.first_error_beat is not None:
        print(f"    error flag from beat {result.first_error_beat}")


def main(names):
    for name in names or CASES:
        result = write_case(name, CASES[name]())
        describe(name, result)


if __name__ == "__main__":
    main(sys.argv[1:])
