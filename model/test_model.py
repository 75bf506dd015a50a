"""Hand-worked checks of the reference model."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases  # noqa: E402
from ebro_dwb import FrameConfig, Vertex, pack_vertex, run_stream  # noqa: E402
from ebro_dwb.arith import (  # noqa: E402
    ONE, cell_position, lerp, round_gain, saturate, smoothstep, zone_weights,
)
from ebro_dwb.decoder import decode_stream  # noqa: E402
from ebro_dwb.frame import (  # noqa: E402
    ERROR_FLAG, FIRST_OF_FRAME, FIRST_OF_TILE, LAST_OF_FRAME, tile_window,
)
from ebro_dwb.memory import pixel_offset, source_tile_address  # noqa: E402


def frame_config(width_tiles, height_tiles):
    return FrameConfig(width_tiles, height_tiles, 0, 0, 0, 0, 2, 2,
                       (0,) * 8, (0,) * 8, (0,) * 7, (0,) * 7, 0x0C23, False)


def test_lerp_ties_round_up():
    assert lerp(0, 1, 16, 5) == 1
    assert lerp(1, 0, 16, 5) == 1
    assert lerp(-2, -1, 16, 5) == -1
    assert lerp(0, -1, 16, 5) == 0
    assert lerp(10, 11, 32, 6) == 11
    assert lerp(100, 37, 0, 6) == 100
    assert lerp(-300, 300, 31, 5) == 281


def test_lerp_stays_between_ends():
    for a in range(-20, 21):
        for b in range(-20, 21):
            for f in range(32):
                assert min(a, b) <= lerp(a, b, f, 5) <= max(a, b)


def apply_gain(value, gain):
    return saturate(round_gain(value, gain))


def test_gain_rounds_to_even_and_saturates():
    assert apply_gain(1, 256) == 0       # 0.5
    assert apply_gain(3, 256) == 2       # 1.5
    assert apply_gain(5, 256) == 2       # 2.5
    assert apply_gain(5, 257) == 3       # 2.51
    assert apply_gain(700, 512) == 700
    assert apply_gain(1023, 512) == 1023
    assert round_gain(1023, 513) == 1025
    assert apply_gain(600, 1000) == 1023
    assert apply_gain(1023, 1023) == 1023


def test_smoothstep_fixed_points():
    assert smoothstep(0) == 0
    assert smoothstep(ONE // 2) == ONE // 2
    assert smoothstep(ONE) == ONE


def test_eye_outside_grid_clamps():
    centres = (3000, 20000, 52000, 0, 0, 0, 0, 0)
    reciprocals = (987, 525, 0, 0, 0, 0, 0)
    assert cell_position(0, centres, reciprocals, 3) == (0, 0)
    assert cell_position(0xFFFF, centres, reciprocals, 3) == (1, ONE)
    assert cell_position(20000, centres, reciprocals, 3) == (1, 0)


def test_weights_sum_to_one():
    positions = [0, 1, 12345, ONE // 2, 54321, ONE - 1, ONE]
    for tx in positions:
        for ty in positions:
            weights = zone_weights(smoothstep(tx), smoothstep(ty))
            assert sum(weights) == ONE
            assert all(w >= 0 for w in weights)
    assert zone_weights(ONE, 0) == (0, ONE, 0, 0)
    assert zone_weights(0, ONE) == (0, 0, ONE, 0)


def test_identity_mesh_box_is_one_tile():
    config = frame_config(8, 4)
    identity = Vertex(0, 0, 512, 512, 512)
    for tile_y in range(4):
        for tile_x in range(8):
            window = tile_window(config, (identity,) * 4, tile_x, tile_y)
            assert window == (tile_x, tile_x, tile_y, tile_y, False)

    # One unit of difference in dx widens the box by one 1/64 pixel in x, which here
    # reaches the tiles on both sides
    shifted = (identity, identity._replace(dx=1), identity, identity)
    assert tile_window(config, shifted, 2, 2) == (1, 3, 2, 2, False)


def test_memory_layout():
    assert pixel_offset(0, 0) == 0
    assert pixel_offset(1, 0) == 4
    assert pixel_offset(0, 1) == 8
    assert pixel_offset(2, 0) == 16
    assert pixel_offset(0, 2) == 32
    assert pixel_offset(4, 0) == 64
    assert pixel_offset(0, 4) == 256
    assert pixel_offset(15, 15) == 1020
    assert pack_vertex(Vertex(-1, 1, 512, 1, 1023), spare=0xF) == 0xFFFC_0180_0000_FFFF


def test_uncacheable_tile_is_zero_and_flagged():
    case = make_cases.edges_case()
    result = run_stream(case.commands, case.dram)
    # 12 x 6 tiles of 128 beats a frame, and the first frame's last tile is uncacheable
    last_tile = result.beats[9216 - 128:9216]
    assert last_tile[0] == FIRST_OF_TILE | ERROR_FLAG
    assert all(beat == ERROR_FLAG for beat in last_tile[1:-1])
    assert last_tile[-1] == LAST_OF_FRAME | ERROR_FLAG
    assert result.beats[9216] & (FIRST_OF_FRAME | ERROR_FLAG) == FIRST_OF_FRAME


def test_identity_case_copies_source():
    case = make_cases.identity_case()
    result = run_stream(case.commands, case.dram)
    config = result.configs[0]
    for index, beat in enumerate(result.beats[:256]):
        tile_x, within = divmod(index, 128)
        y, pair = divmod(within, 8)
        for lane in range(2):
            x = 16 * tile_x + 2 * pair + lane
            address = source_tile_address(config.source_base, 8, x >> 4, y >> 4)
            word = case.dram.read(address + pixel_offset(x & 15, y & 15), 4)
            assert (beat >> (30 * lane)) & 0x3FFFFFFF == word & 0x3FFFFFFF


def test_corrupted_source_pixel_is_caught():
    case = make_cases.identity_case()
    expected = run_stream(case.commands, case.dram).beats

    # Pixel (37, 21) is the odd lane of pair 2 in row 5 of tile (2, 1)
    address = source_tile_address(0, 8, 2, 1) + pixel_offset(5, 5)
    case.dram.write(address, case.dram.read(address, 4) ^ 0x400, 4)
    actual = run_stream(case.commands, case.dram).beats

    mismatches = [k for k, (a, b) in enumerate(zip(expected, actual)) if a != b]
    assert mismatches == [10 * 128 + 5 * 8 + 2]
    assert (expected[mismatches[0]] ^ actual[mismatches[0]]) == 0x400 << 30


def test_illegal_frame_keeps_size_and_truncation_swallows_header():
    frame = make_cases.frame_packet
    stream = (frame(4, 2, 0, 0)
              + frame(241, 3, 0, 0)
              + [make_cases.header(make_cases.OPCODE_REG_WRITE, 2, 0), 0x4000]
              + frame(2, 2, 0x0155, 0)
              + frame(5, 2, 0, 0))
    configs = decode_stream(stream)
    assert [(c.width_tiles, c.height_tiles, c.config_error) for c in configs] == [
        (4, 2, False), (4, 3, True), (5, 2, True)]
    assert configs[2].source_base == 0x4000
    assert configs[2].zone_base == 0


def test_axi_attributes_reset_and_all_bits_written():
    frame = make_cases.frame_packet
    stream = (frame(1, 1, 0, 0)
              + make_cases.reg_write(2, [0])
              + frame(1, 1, 0, 0)
              + make_cases.reg_write(2, [0xFFFF_FFFF_FFFF_F3DC])
              + frame(1, 1, 0, 0))
    configs = decode_stream(stream)
    assert [c.axi_attributes for c in configs] == [0x0C23, 0, 0x035C]

    # The attributes case: the first frame after each reset reads with the reset value
    case = make_cases.attributes_case()
    configs = decode_stream(case.commands)
    assert [c.axi_attributes for c in configs] == [0x0C23, 0, 0x035C]


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {test.__name__}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
