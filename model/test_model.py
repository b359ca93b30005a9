#!/usr/bin/env python3
# ==============================================================================
# test_model.py
# Hand-worked checks of the reference model
# ==============================================================================

import sys

import gen_cases
from kbr_model import (TABLE, Entry, InputBeat, ModelError, OutputBeat, Pixel,
                       Splat, alpha, beat_pixels, exponent, groups, header_tdata,
                       run)


def make_splat(**fields):
    values = dict(cx=0, cy=0, conic_a=0, conic_b=0, conic_c=0, opacity=0,
                  red=0, green=0, blue=0, depth=0, radius=0)
    values.update(fields)
    return Splat(**values)


def header(tile_x, tile_y, last=0):
    return InputBeat(header_tdata(tile_x, tile_y), 1, last)


def record(splat, last=0):
    return InputBeat(splat.pack(), 0, last)


# Lights pixel (5, 3) alone, because a neighbour one pixel away sees E near 2^24
POINT = make_splat(cx=88, cy=56, conic_a=65535, conic_c=65535, opacity=255,
                   red=200, green=100, blue=50, depth=10, radius=0)


# ------------------------------------------------------------------------------
# Record fields
# ------------------------------------------------------------------------------

def test_record_fields():
    tdata = 0xEABEEF332211800ABCFFFE1234010FFF
    splat = Splat.unpack(tdata)
    assert splat == make_splat(cx=-1, cy=16, conic_a=0x1234, conic_b=-2, conic_c=0x0ABC,
                               opacity=0x80, red=0x11, green=0x22, blue=0x33,
                               depth=0xBEEF, radius=42)
    assert splat.pack(reserved=3) == tdata


def test_header_fields():
    assert header_tdata(0x12, 0x34) == 0x3412
    assert header_tdata(0x12, 0x34, reserved=0xFFFF) == 0xFFFF3412


# ------------------------------------------------------------------------------
# Group mask
# ------------------------------------------------------------------------------

def test_groups():
    assert groups(make_splat(cx=-16, cy=100, radius=0)) == []
    assert groups(make_splat(cx=-1, cy=8, radius=1)) == [0]
    assert groups(make_splat(cx=136, cy=136, radius=5)) == list(range(16))
    assert groups(make_splat(cx=40, cy=232, radius=2)) == [12, 13]
    assert groups(make_splat(cx=320, cy=8, radius=4)) == []
    assert groups(make_splat(cx=320, cy=8, radius=5)) == [3, 7]


# ------------------------------------------------------------------------------
# Exponent and alpha
# ------------------------------------------------------------------------------

def test_exponent():
    splat = make_splat(cx=100, cy=50, conic_a=4096, conic_b=-2048, conic_c=8192)
    assert exponent(splat, 7, 2) == 2867200


def test_exponent_bound():
    worst = make_splat(cx=-816, cy=-816, conic_a=65535, conic_b=32767, conic_c=65535, radius=63)
    assert 15 in groups(worst)
    assert exponent(worst, 15, 15) == 185479212352

    outside = make_splat(cx=-2048, cy=-2048, conic_a=65535, conic_b=32767, conic_c=65535)
    assert groups(outside) == []
    try:
        exponent(outside, 15, 15)
    except ModelError:
        return
    raise AssertionError("bound check did not fire on a pixel that is never evaluated")


def test_table():
    assert len(TABLE) == 32
    for k, value in enumerate(TABLE):
        exact = 256 * 2 ** (-k / 32)
        assert abs(exact - round(exact)) < 0.49
        assert value == round(exact), (k, value, exact)


def test_alpha():
    assert alpha(3 * 2**20 + 5 * 2**15 + 7, 200) == 22
    assert alpha(-5, 200) == 200
    assert alpha(0, 255) == 255
    assert alpha(8 << 20, 255) == 0
    assert alpha((8 << 20) - 1, 255) == 1
    assert alpha(37 << 15, 100) == 44


# ------------------------------------------------------------------------------
# k-buffer and blending
# ------------------------------------------------------------------------------

def test_eviction_order():
    pixel = Pixel()
    a = Entry(5, 128, 255, 0, 0)
    b = Entry(5, 128, 0, 0, 255)
    c = Entry(5, 64, 1, 1, 1)
    d = Entry(5, 64, 2, 2, 2)
    e = Entry(5, 64, 3, 3, 3)
    f = Entry(2, 128, 0, 255, 0)
    g = Entry(9, 32, 4, 4, 4)
    h = Entry(5, 32, 5, 5, 5)

    for entry in (a, b, c, d):
        pixel.insert(entry)
    assert pixel.slots == [a, b, c, d] and pixel.blended == []

    # Equal depths keep arrival order, so the oldest leaves
    pixel.insert(e)
    assert pixel.slots == [b, c, d, e] and pixel.blended == [a]

    # Nearer than all four
    pixel.insert(f)
    assert pixel.slots == [b, c, d, e] and pixel.blended == [a, f]

    pixel.insert(g)
    assert pixel.slots == [c, d, e, g] and pixel.blended == [a, f, b]

    pixel.insert(h)
    assert pixel.slots == [d, e, h, g] and pixel.blended == [a, f, b, c]
    assert pixel.transmittance == 3072
    assert pixel.colour == [32648, 16328, 8168]

    assert pixel.drain() == (127, 63, 32, 245)
    assert pixel.transmittance == 1323
    assert pixel.colour == [32686, 16366, 8206]


def test_untouched_pixel():
    assert Pixel().drain() == (0, 0, 0, 0)


# ------------------------------------------------------------------------------
# Tiles and stream
# ------------------------------------------------------------------------------

def test_beat_layout():
    assert beat_pixels(0)[0] == (0, 0)
    assert beat_pixels(0)[7] == (3, 1)
    assert beat_pixels(1)[4] == (0, 3)
    assert beat_pixels(3)[5] == (5, 3)
    assert beat_pixels(12)[2] == (10, 4)
    assert beat_pixels(25)[6] == (2, 15)
    assert beat_pixels(31)[7] == (15, 15)


def test_one_opaque_splat():
    output, registers = run([header(7, 9), record(POINT, last=1)])
    assert len(output) == 32
    for index, beat in enumerate(output):
        assert beat.tuser == 0x0907
        assert beat.tlast == (index == 31)
        assert beat.tdata == (0xFF3163C7 << 160 if index == 3 else 0), index
    assert registers == dict(TILES_IN=1, SPLATS_IN=1, TILES_OUT=1, GROUP_UPDATES=1,
                             ERR_HEADER=0, ERR_ORPHAN=0)


def test_empty_tile():
    output, registers = run([header(255, 0, last=1)])
    assert [beat.tdata for beat in output] == [0] * 32
    assert [beat.tlast for beat in output] == [0] * 31 + [1]
    assert {beat.tuser for beat in output} == {0x00FF}
    assert registers["GROUP_UPDATES"] == 0 and registers["TILES_OUT"] == 1


def test_malformed_stream():
    beats = [
        record(POINT),
        header(1, 2),
        record(POINT),
        header(3, 4),
        record(POINT, last=1),
        record(POINT, last=1),
        record(POINT),
        header(5, 6, last=1),
    ]
    output, registers = run(beats)
    assert [beat.tuser for beat in output] == [0x0201] * 32 + [0x0403] * 32 + [0x0605] * 32
    assert output[3].tdata == output[35].tdata == 0xFF3163C7 << 160
    assert registers == dict(TILES_IN=3, SPLATS_IN=5, TILES_OUT=3, GROUP_UPDATES=2,
                             ERR_HEADER=1, ERR_ORPHAN=1)


def test_hex_lines():
    assert gen_cases.input_line(InputBeat(0x0201, 1, 1)) == "3" + "0" * 28 + "0201"
    assert gen_cases.output_line(OutputBeat(0, 0x0201, 1)) == "10201" + "0" * 64
    assert len(gen_cases.input_line(InputBeat((1 << 128) - 1, 1, 1))) == 33
    assert len(gen_cases.output_line(OutputBeat((1 << 256) - 1, 0xFFFF, 1))) == 69


# ------------------------------------------------------------------------------
# Runner
# ------------------------------------------------------------------------------

def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failures = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failures += 1
            print(f"FAIL  {name}: {error!r}")
        else:
            print(f"PASS  {name}")

    print(f"{len(tests) - failures} of {len(tests)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
