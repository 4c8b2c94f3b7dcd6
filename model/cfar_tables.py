#!/usr/bin/env python3
# =============================================================================
# cfar_tables.py  Solver, seed, looks and log tables
# =============================================================================
"""Constant tables of the detector, computed from their definitions.

Run as a script to write the generated ROM modules and the table listing:
    python3 model/cfar_tables.py
"""

import os
import sys

import mpmath

mpmath.mp.dps = 40

LN2 = mpmath.log(2)

# Segment grid
SEGMENTS = 40
A_MIN = 1024
A_MAX = 32767
SEED_BINS = 24


def trigamma_log2(x):
    return mpmath.psi(1, x) / (LN2 * LN2)


def digamma_log2(x):
    return mpmath.psi(0, x) / LN2


def rnd(value):
    return int(mpmath.floor(value + mpmath.mpf("0.5")))


def segment_bounds(seg):
    exponent = seg // 8
    mantissa = seg % 8
    start = (8 + mantissa) << (exponent + 7)
    end = start + (1 << (exponent + 7))
    return exponent, start, end


def segment_of(a):
    exponent = a.bit_length() - 11
    mantissa = (a >> (exponent + 7)) & 7
    return 8 * exponent + mantissa, exponent, ((8 + mantissa) << (exponent + 7))


def segment_table():
    rows = []
    for seg in range(SEGMENTS):
        exponent, start, end = segment_bounds(seg)
        a_start = mpmath.mpf(start) / 1024
        a_end = mpmath.mpf(end) / 1024
        slope = (trigamma_log2(a_start) - trigamma_log2(a_end)) / (a_end - a_start)
        scaled = slope * 4 ** exponent
        dslope = (digamma_log2(a_end) - digamma_log2(a_start)) / (a_end - a_start)
        row = {
            "seg": seg,
            "tv": rnd(65536 * trigamma_log2(a_start)),
            "sm": rnd(8192 * scaled),
            "rs": rnd(32768 / scaled),
            "dv": rnd(65536 * digamma_log2(a_start)),
            "ds": rnd(16384 * 2 ** exponent * dslope),
        }
        assert 0 <= row["tv"] < 1 << 18
        assert 0 < row["sm"] < 1 << 16
        assert 0 < row["rs"] < 1 << 16
        assert -(1 << 20) <= row["dv"] < 1 << 20
        assert 0 < row["ds"] < 1 << 16
        rows.append(row)
    return rows


SEG = segment_table()


def clamp(value, low, high):
    return max(low, min(high, value))


def newton_step(a, c):
    seg, exponent, start = segment_of(a)
    row = SEG[seg]
    p = row["tv"] - (((a - start) * row["sm"]) >> (7 + 2 * exponent))
    d = clamp(p - c, -(1 << 23), (1 << 23) - 1)
    delta = (d * row["rs"] * (1 << (2 * exponent))) >> 21
    return clamp(a + delta, A_MIN, A_MAX)


def piecewise_inverse(c):
    """Roughness at which the piecewise-linear trigamma equals c, rounded
    down: the largest u5.10 code at which it is still above c, by bisection."""
    low = A_MIN
    high = A_MAX
    for _ in range(20):
        mid = (low + high) // 2
        seg, exponent, start = segment_of(mid)
        row = SEG[seg]
        p = row["tv"] - (((mid - start) * row["sm"]) >> (7 + 2 * exponent))
        if p > c:
            low = mid
        else:
            high = mid
    return low


def seed_table():
    seeds = []
    for index in range(SEED_BINS):
        position = 12 + index // 4
        upper = index % 4
        c_mid = ((4 + upper) * 2 + 1) << (position - 3)
        seeds.append(piecewise_inverse(c_mid))
    return seeds


SEED = seed_table()


def seed_of(c):
    if c < 1 << 12:
        return A_MAX
    if c >= 1 << 18:
        return A_MIN
    position = c.bit_length() - 1
    upper = (c >> (position - 2)) & 3
    return SEED[(position - 12) * 4 + upper]


def looks_table():
    rows = []
    for code in range(16):
        looks = 16 if code == 0 else code
        rows.append({
            "code": code,
            "looks": looks,
            "tgl": rnd(65536 * trigamma_log2(looks)),
            "kl": rnd(65536 * (mpmath.log(looks) - mpmath.psi(0, looks)) / LN2),
        })
    return rows


LOOKS = looks_table()

LOG_CORRECTION = [
    rnd(4096 * (mpmath.log(1 + (mpmath.mpf(i) + 0.5) / 8) / LN2 - (mpmath.mpf(i) + 0.5) / 8))
    for i in range(8)
]


def threshold_table(looks, pfa):
    """Offsets of the log2 threshold from the log2 scale, one per index."""
    table = []
    for index in range(20):
        exponent = index // 4
        start = (8 + 2 * (index % 4)) << (exponent + 7)
        a_mid = mpmath.mpf(start + (1 << (exponent + 7))) / 1024
        target = 1 - mpmath.mpf(pfa)
        low = mpmath.mpf(0)
        high = mpmath.mpf(1)
        for _ in range(200):
            mid = (low + high) / 2
            if mpmath.betainc(looks, a_mid, 0, mid, regularized=True) < target:
                low = mid
            else:
                high = mid
        x = (low + high) / 2
        offset = mpmath.log(x / (1 - x)) / LN2 - mpmath.log(looks) / LN2
        table.append(clamp(rnd(1024 * offset), -32768, 32767))
    return table


# ---------------------------------------------------------------------------
# Generated files
# ---------------------------------------------------------------------------

BANNER = "// " + "=" * 77


def hex_literal(width, value):
    if value < 0:
        return f"-{width}'sd{-value}"
    return f"{width}'d{value}"


def write_segment_rom(path):
    lines = [BANNER,
             "// cfar_segment_rom.v  Segment table, generated by model/cfar_tables.py",
             BANNER, "",
             "module cfar_segment_rom (",
             "    input  wire [5:0]         seg,",
             "    output reg  [17:0]        trigamma_value,",
             "    output reg  [15:0]        trigamma_slope,",
             "    output reg  [15:0]        trigamma_reciprocal,",
             "    output reg  signed [20:0] digamma_value,",
             "    output reg  [15:0]        digamma_slope",
             ");", "",
             "    always @(*) begin",
             "        case (seg)"]
    for row in SEG:
        lines.append(
            f"            6'd{row['seg']:<2}: begin trigamma_value = 18'd{row['tv']}; "
            f"trigamma_slope = 16'd{row['sm']}; trigamma_reciprocal = 16'd{row['rs']}; "
            f"digamma_value = {hex_literal(21, row['dv'])}; digamma_slope = 16'd{row['ds']}; end")
    lines += ["            default: begin trigamma_value = 18'd0; trigamma_slope = 16'd0; "
              "trigamma_reciprocal = 16'd0; digamma_value = 21'sd0; digamma_slope = 16'd0; end",
              "        endcase",
              "    end", "",
              "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_seed_rom(path):
    lines = [BANNER,
             "// cfar_seed_rom.v  Newton seed table, generated by model/cfar_tables.py",
             BANNER, "",
             "module cfar_seed_rom (",
             "    input  wire [4:0]  index,",
             "    output reg  [14:0] seed",
             ");", "",
             "    always @(*) begin",
             "        case (index)"]
    for index, value in enumerate(SEED):
        lines.append(f"            5'd{index:<2}: seed = 15'd{value};")
    lines += ["            default: seed = 15'd0;",
              "        endcase",
              "    end", "",
              "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_looks_rom(path):
    lines = [BANNER,
             "// cfar_looks_rom.v  Looks constants, generated by model/cfar_tables.py",
             BANNER, "",
             "module cfar_looks_rom (",
             "    input  wire [3:0]         looks,",
             "    output reg  [17:0]        trigamma_looks,",
             "    output reg  signed [17:0] scale_offset",
             ");", "",
             "    always @(*) begin",
             "        case (looks)"]
    for row in LOOKS:
        lines.append(f"            4'd{row['code']:<2}: begin trigamma_looks = 18'd{row['tgl']}; "
                     f"scale_offset = {hex_literal(18, row['kl'])}; end")
    lines += ["        endcase",
              "    end", "",
              "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_table_listing(path):
    lines = [".. Generated by model/cfar_tables.py. Do not edit.", "",
             "Segment table", "-------------", "",
             "The segment table holds, for each of the 40 roughness segments, the values below.", "",
             ".. csv-table::",
             "   :header: seg, TV, SM, RS, DV, DS", ""]
    for row in SEG:
        lines.append(f"   {row['seg']}, {row['tv']}, {row['sm']}, {row['rs']}, {row['dv']}, {row['ds']}")
    lines += ["", "Seed table", "----------", "",
              "The seed table gives the starting roughness for each of the 24 bins of c.", "",
              ".. csv-table::", "   :header: bin, seed", ""]
    for index, value in enumerate(SEED):
        lines.append(f"   {index}, {value}")
    lines += ["", "Looks table", "-----------", "",
              "The looks table gives TGL and KL for each looks code.", "",
              ".. csv-table::", "   :header: code, looks, TGL, KL", ""]
    for row in LOOKS:
        lines.append(f"   {row['code']}, {row['looks']}, {row['tgl']}, {row['kl']}")
    lines += ["", "Log correction", "--------------", "",
              "The log correction LC is indexed by the top three fraction bits.", "",
              ".. csv-table::", "   :header: index, LC", ""]
    for index, value in enumerate(LOG_CORRECTION):
        lines.append(f"   {index}, {value}")
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    write_segment_rom(os.path.join(root, "rtl", "common", "cfar_segment_rom.v"))
    write_seed_rom(os.path.join(root, "rtl", "common", "cfar_seed_rom.v"))
    write_looks_rom(os.path.join(root, "rtl", "common", "cfar_looks_rom.v"))
    write_table_listing(os.path.join(root, "doc", "tables.rst"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
