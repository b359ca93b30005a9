# ==============================================================================
# kbr_model.py
# Bit-accurate reference model of kbr_top
# ==============================================================================

from dataclasses import dataclass

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

TILE_SIZE       = 16
GROUP_SIZE      = 4
KBUFFER_SLOTS   = 4
TILE_BEATS      = 32
PIXELS_PER_BEAT = 8
T_ONE           = 32768
EXPONENT_LIMIT  = 1 << 39
SUM_LIMIT       = 1 << 16
WORD_MASK       = 0xFFFFFFFF

TABLE = (
    256, 251, 245, 240, 235, 230, 225, 220,
    215, 211, 206, 202, 197, 193, 189, 185,
    181, 177, 173, 170, 166, 162, 159, 156,
    152, 149, 146, 143, 140, 137, 134, 131,
)


class ModelError(Exception):
    pass


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


# ------------------------------------------------------------------------------
# Splat records
# ------------------------------------------------------------------------------

@dataclass(frozen=True)
class Splat:
    cx: int
    cy: int
    conic_a: int
    conic_b: int
    conic_c: int
    opacity: int
    red: int
    green: int
    blue: int
    depth: int
    radius: int

    @classmethod
    def unpack(cls, tdata):
        return cls(
            cx=signed(field(tdata, 0, 12), 12),
            cy=signed(field(tdata, 12, 12), 12),
            conic_a=field(tdata, 24, 16),
            conic_b=signed(field(tdata, 40, 16), 16),
            conic_c=field(tdata, 56, 16),
            opacity=field(tdata, 72, 8),
            red=field(tdata, 80, 8),
            green=field(tdata, 88, 8),
            blue=field(tdata, 96, 8),
            depth=field(tdata, 104, 16),
            radius=field(tdata, 120, 6),
        )

    def pack(self, reserved=0):
        if not (-2048 <= self.cx < 2048 and -2048 <= self.cy < 2048):
            raise ModelError(f"centre out of range: {self}")
        if not (0 <= self.conic_a < 65536 and 0 <= self.conic_c < 65536):
            raise ModelError(f"conic out of range: {self}")
        if not -32768 <= self.conic_b < 32768:
            raise ModelError(f"conic_b out of range: {self}")
        if not 0 <= self.radius < 64:
            raise ModelError(f"radius out of range: {self}")
        return ((self.cx & 0xFFF)
                | (self.cy & 0xFFF) << 12
                | self.conic_a << 24
                | (self.conic_b & 0xFFFF) << 40
                | self.conic_c << 56
                | (self.opacity & 0xFF) << 72
                | (self.red & 0xFF) << 80
                | (self.green & 0xFF) << 88
                | (self.blue & 0xFF) << 96
                | (self.depth & 0xFFFF) << 104
                | self.radius << 120
                | (reserved & 0x3) << 126)


def header_tdata(tile_x, tile_y, reserved=0):
    return (tile_x & 0xFF) | (tile_y & 0xFF) << 8 | (reserved & ((1 << 112) - 1)) << 16


# ------------------------------------------------------------------------------
# Pixel evaluation
# ------------------------------------------------------------------------------

def groups(splat):
    xmin = (splat.cx >> 4) - splat.radius
    xmax = (splat.cx >> 4) + splat.radius
    ymin = (splat.cy >> 4) - splat.radius
    ymax = (splat.cy >> 4) + splat.radius
    if xmax < 0 or xmin > 15 or ymax < 0 or ymin > 15:
        return []

    gx_range = range(max(xmin, 0) >> 2, (min(xmax, 15) >> 2) + 1)
    gy_range = range(max(ymin, 0) >> 2, (min(ymax, 15) >> 2) + 1)
    return [4 * gy + gx for gy in gy_range for gx in gx_range]


def exponent(splat, x, y):
    dx = 16 * x + 8 - splat.cx
    dy = 16 * y + 8 - splat.cy
    e = splat.conic_a * dx * dx + splat.conic_b * dx * dy + splat.conic_c * dy * dy

    # The datapath is sized on this bound, so a breach is a fault of the
    # specification rather than of the stimulus.
    if abs(e) >= EXPONENT_LIMIT:
        raise ModelError(f"|E| >= 2^39 at pixel ({x}, {y}) for {splat}")
    return e


def alpha(e, opacity):
    e = max(e, 0)
    n = e >> 20
    f = (e >> 15) % 32
    if n >= 8:
        return 0
    return (opacity * TABLE[f]) >> (8 + n)


# ------------------------------------------------------------------------------
# k-buffer and accumulator
# ------------------------------------------------------------------------------

@dataclass(frozen=True)
class Entry:
    depth: int
    alpha: int
    red: int
    green: int
    blue: int


class Pixel:
    __slots__ = ("slots", "transmittance", "colour", "blended")

    def __init__(self):
        self.slots = []
        self.transmittance = T_ONE
        self.colour = [0, 0, 0]
        self.blended = []

    def blend(self, entry):
        w = (self.transmittance * entry.alpha) >> 8
        self.transmittance -= w
        for index, value in enumerate((entry.red, entry.green, entry.blue)):
            self.colour[index] += (w * value) >> 7
            if self.colour[index] >= SUM_LIMIT:
                raise ModelError(f"colour sum overflows 16 bits: {self.colour}")
        self.blended.append(entry)

    def insert(self, entry):
        position = 0
        while position < len(self.slots) and self.slots[position].depth <= entry.depth:
            position += 1
        self.slots.insert(position, entry)

        if len(self.slots) > KBUFFER_SLOTS:
            self.blend(self.slots.pop(0))

    def drain(self):
        for entry in self.slots:
            self.blend(entry)
        self.slots = []

        red, green, blue = (value >> 8 for value in self.colour)
        opacity = min(255, (T_ONE - self.transmittance) >> 7)
        return red, green, blue, opacity


# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

def group_pixels(g):
    gx, gy = g % 4, g // 4
    return [(4 * gx + i, 4 * gy + j) for j in range(GROUP_SIZE) for i in range(GROUP_SIZE)]


def beat_pixels(beat):
    g = beat // 2
    gx, gy = g % 4, g // 4
    pixels = []
    for k in range(PIXELS_PER_BEAT):
        i = k % 4
        j = 2 * (beat % 2) + k // 4
        pixels.append((4 * gx + i, 4 * gy + j))
    return pixels


def pack_rgba(red, green, blue, opacity):
    return opacity << 24 | blue << 16 | green << 8 | red


@dataclass(frozen=True)
class OutputBeat:
    tdata: int
    tuser: int
    tlast: int


class Tile:
    def __init__(self, coordinates):
        self.coordinates = coordinates
        self.pixels = [[Pixel() for _ in range(TILE_SIZE)] for _ in range(TILE_SIZE)]

    def pixel(self, x, y):
        return self.pixels[y][x]

    def update(self, splat):
        touched = groups(splat)
        for g in touched:
            for x, y in group_pixels(g):
                a = alpha(exponent(splat, x, y), splat.opacity)
                if a > 0:
                    entry = Entry(splat.depth, a, splat.red, splat.green, splat.blue)
                    self.pixel(x, y).insert(entry)
        return len(touched)

    def drain(self):
        colours = [[self.pixel(x, y).drain() for x in range(TILE_SIZE)] for y in range(TILE_SIZE)]

        beats = []
        for beat in range(TILE_BEATS):
            tdata = 0
            for k, (x, y) in enumerate(beat_pixels(beat)):
                tdata |= pack_rgba(*colours[y][x]) << (32 * k)
            beats.append(OutputBeat(tdata, self.coordinates, int(beat == TILE_BEATS - 1)))
        return beats


# ------------------------------------------------------------------------------
# Stream and registers
# ------------------------------------------------------------------------------

@dataclass(frozen=True)
class InputBeat:
    tdata: int
    tuser: int
    tlast: int


class Resolver:
    def __init__(self):
        self.tiles_in = 0
        self.splats_in = 0
        self.tiles_out = 0
        self.group_updates = 0
        self.err_header = 0
        self.err_orphan = 0
        self.tile = None
        self.output = []

    def close(self):
        self.output.extend(self.tile.drain())
        self.tiles_out += 1
        self.tile = None

    def accept(self, beat):
        if beat.tuser:
            self.tiles_in += 1
            if self.tile is not None:
                self.err_header = 1
                self.close()
            self.tile = Tile(beat.tdata & 0xFFFF)
            if beat.tlast:
                self.close()
            return

        self.splats_in += 1
        if self.tile is None:
            self.err_orphan = 1
            return

        self.group_updates += self.tile.update(Splat.unpack(beat.tdata))
        if beat.tlast:
            self.close()

    def registers(self):
        return {
            "TILES_IN":      self.tiles_in & WORD_MASK,
            "SPLATS_IN":     self.splats_in & WORD_MASK,
            "TILES_OUT":     self.tiles_out & WORD_MASK,
            "GROUP_UPDATES": self.group_updates & WORD_MASK,
            "ERR_HEADER":    self.err_header,
            "ERR_ORPHAN":    self.err_orphan,
        }


def run(beats):
    resolver = Resolver()
    for beat in beats:
        resolver.accept(beat)
    if resolver.tile is not None:
        raise ModelError("stream ends inside an open tile, whose output never leaves")
    return resolver.output, resolver.registers()
