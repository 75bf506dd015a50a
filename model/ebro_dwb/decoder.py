"""Command packet decoder: shadow registers, active set and the skip rules."""

from dataclasses import dataclass
from typing import List

OPCODE_NOP = 0x00
OPCODE_REG_WRITE = 0x01
OPCODE_FRAME = 0x02

SRC_BASE = 0
ZONE_BASE = 1
AXI_ATTR = 2
ZONE_GRID = 3
ZONE_CX0 = 4
ZONE_CY0 = 6
ZONE_RX0 = 8
ZONE_RY0 = 10
REGISTER_COUNT = 12

# arcache 0011, arprot 010, arqos 1100 in the fields [3:0], [6:4] and [11:8]
AXI_ATTR_RESET = 0x0C23
AXI_ATTR_MASK = 0xF7F

MAX_FRAME_TILES = 240
BASE_MASK = ((1 << 40) - 1) & ~0x3FF


@dataclass(frozen=True)
class FrameConfig:
    width_tiles: int
    height_tiles: int
    eye_x: int
    eye_y: int
    source_base: int
    zone_base: int
    zone_columns: int
    zone_rows: int
    centres_x: tuple
    centres_y: tuple
    reciprocals_x: tuple
    reciprocals_y: tuple
    axi_attributes: int
    config_error: bool

    @property
    def width(self):
        return 16 * self.width_tiles

    @property
    def height(self):
        return 16 * self.height_tiles


def header(opcode, length, fields=0):
    return opcode << 56 | length << 48 | fields


def frame_fields(width_tiles, height_tiles, eye_x, eye_y):
    return width_tiles << 40 | height_tiles << 32 | eye_y << 16 | eye_x


def register_value_legal(index, value):
    if index in (SRC_BASE, ZONE_BASE):
        return value & 0x3FF == 0
    if index == ZONE_GRID:
        return 2 <= value & 0xF <= 8 and 2 <= (value >> 4) & 0xF <= 8
    return True


def halfwords(registers, first, count):
    """The 16-bit fields [16k +: 16] of consecutive registers, k = 0 .. count-1."""
    return tuple((registers[first + k // 4] >> (16 * (k % 4))) & 0xFFFF for k in range(count))


def frame_tiles_legal(value):
    return 1 <= value <= MAX_FRAME_TILES


class Decoder:
    def __init__(self):
        self.shadow = [0] * REGISTER_COUNT
        self.shadow[AXI_ATTR] = AXI_ATTR_RESET
        self.shadow[ZONE_GRID] = 0x22
        # A first frame with an illegal size keeps the reset size of one tile
        self.width_tiles = 1
        self.height_tiles = 1
        self.next_frame_error = False

    def decode(self, beats) -> List[FrameConfig]:
        """Every frame that the stream starts, in order. The decoder counts beats, so a
        truncated packet takes the following header as payload. A packet cut off by the
        end of the stream has the effect of the beats that did arrive."""
        frames = []
        position = 0
        while position < len(beats):
            word = beats[position]
            opcode = word >> 56
            length = (word >> 48) & 0xFF
            payload = beats[position + 1:position + 1 + length]
            position += 1 + length

            if opcode == OPCODE_NOP:
                continue
            if opcode == OPCODE_REG_WRITE:
                self.register_write(word & 0xFF, length, payload)
            elif opcode == OPCODE_FRAME:
                frames.append(self.frame(word, length))
            else:
                self.next_frame_error = True
        return frames

    def register_write(self, index, length, payload):
        if length == 0:
            return
        if index + length - 1 >= REGISTER_COUNT:
            self.next_frame_error = True
            return
        for k, value in enumerate(payload):
            if register_value_legal(index + k, value):
                self.shadow[index + k] = value
            else:
                self.next_frame_error = True

    def frame(self, word, length):
        error = self.next_frame_error or length != 0
        self.next_frame_error = False

        width_tiles = (word >> 40) & 0xFF
        height_tiles = (word >> 32) & 0xFF
        if frame_tiles_legal(width_tiles):
            self.width_tiles = width_tiles
        else:
            error = True
        if frame_tiles_legal(height_tiles):
            self.height_tiles = height_tiles
        else:
            error = True
        registers = self.shadow
        return FrameConfig(
            width_tiles=self.width_tiles,
            height_tiles=self.height_tiles,
            eye_x=word & 0xFFFF,
            eye_y=(word >> 16) & 0xFFFF,
            source_base=registers[SRC_BASE] & BASE_MASK,
            zone_base=registers[ZONE_BASE] & BASE_MASK,
            zone_columns=registers[ZONE_GRID] & 0xF,
            zone_rows=(registers[ZONE_GRID] >> 4) & 0xF,
            centres_x=halfwords(registers, ZONE_CX0, 8),
            centres_y=halfwords(registers, ZONE_CY0, 8),
            reciprocals_x=halfwords(registers, ZONE_RX0, 7),
            reciprocals_y=halfwords(registers, ZONE_RY0, 7),
            axi_attributes=registers[AXI_ATTR] & AXI_ATTR_MASK,
            config_error=error,
        )


def decode_stream(beats):
    return Decoder().decode(list(beats))
