#!/usr/bin/env python3
# =============================================================================
# cfar_model.py  Bit-exact reference model of the detector
# =============================================================================
"""Records of the detector for a pixel stream and a configuration.

The arithmetic follows the specification, section 2, and the tile and flush
rules section 3.2 and the interface document, sections 2 and 3.
"""

from cfar_tables import LOG_CORRECTION, LOOKS, SEG, newton_step, seed_of, segment_of

COLUMNS = 512
PIXELS_PER_BEAT = 4
BEATS_PER_ROW = COLUMNS // PIXELS_PER_BEAT
MAX_ROWS = 4095

# Window geometry
WINDOW_RADIUS = 12
GUARD_RADIUS = 4
FLUSH_BEATS = WINDOW_RADIUS * BEATS_PER_ROW + 3

# Ring frame
FRAME_BITS = 326
THRESHOLD_ENTRIES = 20


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------

def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


class Config:
    """Core configuration, as carried by one ring frame."""

    def __init__(self, enable, edge_decide, looks, table):
        assert len(table) == THRESHOLD_ENTRIES
        assert 0 <= looks < 16
        self.enable = int(enable)
        self.edge_decide = int(edge_decide)
        self.looks = looks
        self.table = [to_signed(entry, 16) for entry in table]

    def word(self):
        """Frame as an integer, frame bit 0 in bit 325, so it reads MSB first."""
        value = (self.enable << 1) | self.edge_decide
        value = (value << 4) | self.looks
        for entry in self.table:
            value = (value << 16) | to_unsigned(entry, 16)
        return value

    def bits(self):
        word = self.word()
        return [(word >> (FRAME_BITS - 1 - index)) & 1 for index in range(FRAME_BITS)]

    @classmethod
    def from_word(cls, word):
        table = [(word >> (16 * (THRESHOLD_ENTRIES - 1 - index))) & 0xFFFF
                 for index in range(THRESHOLD_ENTRIES)]
        looks = (word >> 320) & 0xF
        return cls((word >> 325) & 1, (word >> 324) & 1, looks, table)

    @classmethod
    def from_bits(cls, bits):
        assert len(bits) == FRAME_BITS
        word = 0
        for bit in bits:
            word = (word << 1) | (bit & 1)
        return cls.from_word(word)


# -----------------------------------------------------------------------------
# Pixel arithmetic
# -----------------------------------------------------------------------------

def log_intensity(pixel):
    pixel = max(pixel, 1)
    exponent = pixel.bit_length() - 1
    fraction = (pixel << (15 - exponent)) & 0x7FFF
    return min(65535, (exponent << 12) + (fraction >> 3) + LOG_CORRECTION[fraction >> 12])


def square(log_value):
    return (log_value * log_value + 64) >> 7


def saturate16(value):
    return max(-32768, min(32767, value))


# -----------------------------------------------------------------------------
# Cell solver
# -----------------------------------------------------------------------------

def solve_cell(sum1, sum2, config):
    """Roughness, log-scale and unsaturated log-threshold of one cell."""
    k1 = (sum1 * 61681) >> 21
    m2 = (sum2 * 986895) >> 30
    variance = m2 - ((k1 * k1) >> 16)
    looks = LOOKS[config.looks]
    c = variance - looks["tgl"]

    roughness = seed_of(c)
    for _ in range(3):
        roughness = newton_step(roughness, c)

    seg, exponent, start = segment_of(roughness)
    offset = roughness - start
    row = SEG[seg]
    digamma = row["dv"] + ((offset * row["ds"]) >> (8 + exponent))
    log_scale = k1 + digamma + looks["kl"]
    log_threshold = log_scale + (config.table[seg >> 1] << 6)
    return roughness, log_scale, log_threshold


def pack_record(decision, log_cut, log_threshold, roughness, log_scale):
    return ((decision & 1) << 63
            | (log_cut & 0xFFFF) << 47
            | to_unsigned(saturate16(log_threshold >> 6), 16) << 31
            | (roughness & 0x7FFF) << 16
            | to_unsigned(saturate16(log_scale >> 6), 16))


# -----------------------------------------------------------------------------
# Tile records
# -----------------------------------------------------------------------------

def is_edge(row, column, height):
    return (row < WINDOW_RADIUS or row > height - 1 - WINDOW_RADIUS
            or column < WINDOW_RADIUS or column > COLUMNS - 1 - WINDOW_RADIUS)


def column_prefix(values):
    """Prefix sums down each column, with one leading zero row."""
    prefix = [[0] * COLUMNS]
    for row in values:
        last = prefix[-1]
        prefix.append([last[k] + row[k] for k in range(COLUMNS)])
    return prefix


def row_window(prefix, first, last):
    """Per column, the sum over rows first..last, rows outside the tile as zero."""
    height = len(prefix) - 1
    low = max(first, 0)
    high = min(last + 1, height)
    if high <= low:
        return [0] * COLUMNS
    return [prefix[high][k] - prefix[low][k] for k in range(COLUMNS)]


def column_window(sums, radius):
    """Per column k, the sum of sums over k - radius .. k + radius."""
    prefix = [0]
    for value in sums:
        prefix.append(prefix[-1] + value)
    result = []
    for k in range(COLUMNS):
        low = max(k - radius, 0)
        high = min(k + radius + 1, COLUMNS)
        result.append(prefix[high] - prefix[low])
    return result


def tile_records(pixels, config):
    """Records of one tile, in raster order, as (record, first, last).

    pixels holds the tile's rows, each of 512 pixels, the last row already
    completed with zero pixels.
    """
    height = len(pixels)
    assert 1 <= height <= MAX_ROWS
    logs = [[log_intensity(p) for p in row] for row in pixels]
    squares = [[square(value) for value in row] for row in logs]
    prefix1 = column_prefix(logs)
    prefix2 = column_prefix(squares)

    records = []
    for row in range(height):
        near, far = row - WINDOW_RADIUS, row + WINDOW_RADIUS
        window1 = column_window(row_window(prefix1, near, far), WINDOW_RADIUS)
        window2 = column_window(row_window(prefix2, near, far), WINDOW_RADIUS)
        near, far = row - GUARD_RADIUS, row + GUARD_RADIUS
        guard1 = column_window(row_window(prefix1, near, far), GUARD_RADIUS)
        guard2 = column_window(row_window(prefix2, near, far), GUARD_RADIUS)
        for column in range(COLUMNS):
            sum1 = window1[column] - guard1[column]
            sum2 = window2[column] - guard2[column]
            assert 0 <= sum1 < 1 << 26 and 0 <= sum2 < 1 << 35
            roughness, log_scale, log_threshold = solve_cell(sum1, sum2, config)
            log_cut = logs[row][column]
            decision = int((log_cut << 4) > log_threshold)
            if is_edge(row, column, height) and not config.edge_decide:
                decision = 0
            record = pack_record(decision, log_cut, log_threshold, roughness, log_scale)
            records.append(record)

    flagged = [(record, 0, 0) for record in records]
    flagged[0] = (flagged[0][0], 1, flagged[0][2])
    flagged[-1] = (flagged[-1][0], flagged[-1][1], 1)
    return flagged


# -----------------------------------------------------------------------------
# Pixel stream
# -----------------------------------------------------------------------------

def beat_pixels(data):
    return [(data >> (16 * index)) & 0xFFFF for index in range(PIXELS_PER_BEAT)]


def beat_data(pixels):
    data = 0
    for index, pixel in enumerate(pixels):
        data |= (pixel & 0xFFFF) << (16 * index)
    return data


def tile_beats(pixels):
    """Beats (data, first, last) that send whole rows of a tile."""
    beats = []
    for row in pixels:
        assert len(row) == COLUMNS
        for group in range(BEATS_PER_ROW):
            beats.append([beat_data(row[4 * group:4 * group + 4]), 0, 0])
    beats[0][1] = 1
    beats[-1][2] = 1
    return [tuple(beat) for beat in beats]


def split_stream(beats):
    """Tiles, as rows of pixels, that the accepted beats form.

    A beat without pix_first while idle is discarded, pix_first inside a
    tile is ignored, pix_last completes its row with zero pixels, and a
    tile that reaches 4,095 rows ends there.
    """
    tiles = []
    current = None
    for data, first, last in beats:
        if current is None:
            if not first:
                continue
            current = []
        current.extend(beat_pixels(data))
        if len(current) == MAX_ROWS * COLUMNS:
            last = 1
        if last:
            rows = -(-len(current) // COLUMNS)
            current.extend([0] * (rows * COLUMNS - len(current)))
            tiles.append([current[COLUMNS * r:COLUMNS * (r + 1)] for r in range(rows)])
            current = None
    return tiles, current is not None


def processing_beats(height):
    """Processing beats of a tile, received rows and flush."""
    return height * BEATS_PER_ROW + FLUSH_BEATS


def cell_order(height):
    """Cells in the order the processing beats yield them."""
    cells = []
    for beat in range(processing_beats(height)):
        yielded = beat_cells(beat, height)
        if yielded is not None:
            row, column = yielded
            cells.extend((row, column + i) for i in range(PIXELS_PER_BEAT))
    return cells


def beat_cells(beat, height):
    """Cells (row, first column) that processing beat n yields, or None."""
    index = beat - FLUSH_BEATS
    if 0 <= index < height * BEATS_PER_ROW:
        return index // BEATS_PER_ROW, 4 * (index % BEATS_PER_ROW)
    return None
