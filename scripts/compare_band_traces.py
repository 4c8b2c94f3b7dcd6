#!/usr/bin/env python3
# =============================================================================
# compare_band_traces.py  Decision ECO traces against release 1.5
# =============================================================================
"""Compares the record traces of the decision ECO with those of release 1.5.

    python3 scripts/compare_band_traces.py RELEASE_DIR ECO_DIR CASE_DIR --runs RUN...

Each folder holds RUN.log with its exit code in RUN.status, and CASE_DIR the
case files of the patched model, RUN_band.txt among them. A record of
release 1.5 may change only in its decision, from 0 to 1, and only where the
band file lists it. The records after those of release 1.5 are the new
entries of the run, in the order of the case files, and the band file must
give the unrounded log-threshold of each of them that decides 1 next to its
rounded one, so that their band is judged here too.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from compare_traces import Trace  # noqa: E402

DECISION = 1 << 63
SHOWN = 10

RELEASE_LINE = re.compile(r"^release (\d+) (\d+)$")
BAND_LINE = re.compile(r"^(band|near) (\d+) (\d+) (\d+) ([0-9a-f]{16}) (-?\d+)$")
COUNT_LINE = re.compile(r"^count (\d+)$")
RECORD_LINE = re.compile(r"^([0-3])([0-9a-fA-F]{16})$")
INDEX_LINE = re.compile(r"^[0-9a-fA-F]{32}$")


def fields(word):
    """Cut and rounded log-threshold of a record word."""
    cut = (word >> 47) & 0xFFFF
    threshold = (word >> 31) & 0xFFFF
    return cut, threshold - 0x10000 if threshold & 0x8000 else threshold


def exceeds(word):
    cut, threshold = fields(word)
    return 16 * cut > 64 * threshold


def near(word):
    """Decides 1 with 16 * l_cut 16 to 48 above 64 * log_threshold, as every band record does."""
    cut, threshold = fields(word)
    return bool(word & DECISION) and 16 <= 16 * cut - 64 * threshold <= 48


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def data_lines(path, problems):
    """Lines of a case file without its comments, as (number, text)."""
    if not os.path.isfile(path):
        problems.append(f"no file {path}")
        return []
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line and not line.startswith("//"):
                lines.append((number, line))
    return lines


class Cases:
    """Expected records, index and band list of one run."""

    def __init__(self, folder, run):
        self.problems = []
        self.records = []
        self.entries = []
        self.band = []
        self.near = []
        self.release_records = 0
        base = os.path.join(folder, run)

        for number, line in data_lines(base + "_records.hex", self.problems):
            match = RECORD_LINE.match(line)
            if not match:
                self.problems.append(f"{base}_records.hex line {number}: cannot read '{line}'")
                continue
            flags = int(match.group(1), 16)
            self.records.append((int(match.group(2), 16), flags & 1, flags >> 1))

        for number, line in data_lines(base + "_index.hex", self.problems):
            if not INDEX_LINE.match(line):
                self.problems.append(f"{base}_index.hex line {number}: cannot read '{line}'")
                continue
            value = int(line, 16)
            self.entries.append(((value >> 32) & 0xFFFFFFFF, value & 0xFFFFFFFF))
        for start, count in self.entries:
            if start + count > len(self.records):
                self.problems.append(f"index entry at record {start} runs past the {len(self.records)} records")

        self.read_band(base + "_band.txt")

    def read_band(self, path):
        release = None
        count = None
        for number, line in data_lines(path, self.problems):
            where = f"{path} line {number}"
            release_match = RELEASE_LINE.match(line)
            band_match = BAND_LINE.match(line)
            count_match = COUNT_LINE.match(line)
            if count is not None:
                self.problems.append(f"{where}: line after the count")
            elif release_match:
                if release is not None or self.band:
                    self.problems.append(f"{where}: release line out of place")
                release = tuple(int(value) for value in release_match.groups())
            elif band_match and release is not None:
                kind, entry, record, position, word, threshold = band_match.groups()
                listed = (int(entry), int(record), int(position), int(word, 16), int(threshold), where)
                (self.band if kind == "band" else self.near).append(listed)
            elif count_match:
                count = int(count_match.group(1))
            else:
                self.problems.append(f"{where}: cannot read '{line}'")

        if release is None or count is None:
            self.problems.append(f"{path}: no release line or no count")
            return
        if count != len(self.band):
            self.problems.append(f"{path}: count {count}, but {len(self.band)} band records listed")

        # Release part against the index
        release_entries, self.release_records = release
        if release_entries > len(self.entries):
            self.problems.append(f"{path}: {release_entries} release entries, {len(self.entries)} in the index")
        elif release_entries < len(self.entries) and self.entries[release_entries][0] != self.release_records:
            self.problems.append(f"{path}: the first new entry starts at record {self.entries[release_entries][0]}, "
                                 f"not after the {self.release_records} release records")
        elif release_entries == len(self.entries) and self.release_records != len(self.records):
            self.problems.append(f"{path}: {self.release_records} release records, {len(self.records)} in all")

        # Each listed record against the expected records and its threshold
        for kind, listed in (("band", self.band), ("near", self.near)):
            for entry, record, position, word, threshold, where in listed:
                if entry >= len(self.entries) or position != self.entries[entry][0] + record \
                        or record >= self.entries[entry][1]:
                    self.problems.append(f"{where}: entry {entry} has no record {record} at {position}")
                elif self.records[position][0] != word:
                    self.problems.append(f"{where}: {word:016x}, but the expected record is "
                                         f"{self.records[position][0]:016x}")
                cut, rounded = fields(word)
                inside = (threshold >> 6) << 6 < 16 * cut <= threshold
                if rounded != threshold >> 6 or not word & DECISION or inside != (kind == "band"):
                    self.problems.append(f"{where}: {word:016x} is no {kind} record of log-threshold {threshold} "
                                         f"(decision {word >> 63}, 16*l_cut {16 * cut}, log_threshold {rounded})")
                if kind == "near" and position < self.release_records:
                    self.problems.append(f"{where}: near record among those of release 1.5")


# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------

def show(record):
    return f"{record[0]:016x} {record[1]} {record[2]}"


def compare_run(run, release_dir, eco_dir, case_dir):
    """Prints the faults of one run and returns its row of the table."""
    release = Trace(os.path.join(release_dir, f"{run}.log"))
    eco = Trace(os.path.join(eco_dir, f"{run}.log"))
    cases = Cases(case_dir, run)
    faults = [f"{trace.path}: {problem}" for trace in (release, eco) for problem in trace.problems]
    faults += cases.problems

    reference, candidate = release.records, eco.records
    added = cases.records[cases.release_records:]
    if len(candidate) != len(reference) + len(added):
        faults.append(f"{len(candidate)} ECO records, but {len(reference)} of release 1.5 "
                      f"and {len(added)} new ones expected")

    # Records of release 1.5
    old_band = {word: 0 for _, _, position, word, _, _ in cases.band if position < cases.release_records}
    for index in range(min(len(reference), len(candidate))):
        if candidate[index] == reference[index]:
            continue
        flipped = (reference[index][0] | DECISION,) + reference[index][1:]
        if not reference[index][0] & DECISION and candidate[index] == flipped and flipped[0] in old_band:
            old_band[flipped[0]] += 1
        else:
            faults.append(f"record {index}: release {show(reference[index])}, ECO {show(candidate[index])}")
    for word, seen in old_band.items():
        if not seen:
            faults.append(f"band record {word:016x} never changed from release 1.5")

    # New entries, each record next to its threshold with its band judged
    listed = {position for _, _, position, _, _, _ in cases.band + cases.near}
    for offset, expected in enumerate(added):
        index = len(reference) + offset
        if index < len(candidate) and candidate[index] != expected:
            faults.append(f"record {index}: ECO {show(candidate[index])}, new entry record {show(expected)}")
        if index < len(candidate) and near(candidate[index][0]) and cases.release_records + offset not in listed:
            faults.append(f"record {index}: {candidate[index][0]:016x} decides next to its log_threshold, "
                          f"but the band file does not list it")
    new_band = [position for _, _, position, _, _, _ in cases.band if position >= cases.release_records]

    # The decision on the record's own fields
    for index, record in enumerate(candidate):
        if record[0] & DECISION and not exceeds(record[0]):
            faults.append(f"record {index}: {record[0]:016x} decides 1 below its own log_threshold")

    for fault in faults[:SHOWN]:
        print(f"FAIL {run}: {fault}")
    if len(faults) > SHOWN:
        print(f"FAIL {run}: {len(faults) - SHOWN} more faults")
    flips = sum(old_band.values())
    if not faults:
        print(f"NOTE {run}: {len(reference)} records as in release 1.5 with {flips} band changes, "
              f"{len(added)} new records with {len(new_band)} band records")
    return run, len(reference), flips, len(added), len(new_band), not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("release")
    parser.add_argument("eco")
    parser.add_argument("cases")
    parser.add_argument("--runs", nargs="+", metavar="RUN", required=True)
    args = parser.parse_args()

    rows = [compare_run(run, args.release, args.eco, args.cases) for run in args.runs]

    print()
    print(f"Release {args.release}, ECO {args.eco}, cases {args.cases}")
    print(f"{'Run':<14}{'Release':>9}{'Changed':>9}{'New':>8}{'Band':>6}  Traces")
    for run, records, flips, added, band, equal in rows:
        print(f"{run:<14}{records:>9}{flips:>9}{added:>8}{band:>6}  {'as listed' if equal else 'DIFFER'}")
    if all(row[-1] for row in rows):
        print("BAND TRACES MATCH")
        return 0
    print("BAND TRACES DIFFER")
    return 1


if __name__ == "__main__":
    sys.exit(main())
