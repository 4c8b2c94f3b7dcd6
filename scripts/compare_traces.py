#!/usr/bin/env python3
# =============================================================================
# compare_traces.py  Record traces of two netlists, record by record
# =============================================================================
"""Compares the record traces of two testbench logs.

    python3 scripts/compare_traces.py REFERENCE.log CANDIDATE.log
    python3 scripts/compare_traces.py REFERENCE_DIR CANDIDATE_DIR --runs RUN...

Each log must have its exit code in a .status file beside it. With --runs
the logs are RUN.log in each folder, and a table gives each run's verdict.
"""

import argparse
import os
import re
import sys

TRACE = re.compile(r"^TRACE ([0-9a-fA-F]{16}) ([01]) ([01])$")
CHECKED = re.compile(r"^NOTE (\d+) records checked")
SHOWN = 10


class Trace:
    def __init__(self, path):
        self.path = path
        self.records = []
        self.problems = []
        self.read()

    def read(self):
        status_path = os.path.splitext(self.path)[0] + ".status"
        if not os.path.isfile(self.path):
            self.problems.append("no log")
            return
        if not os.path.isfile(status_path):
            self.problems.append("no exit status, so the simulation did not finish")
        else:
            with open(status_path) as handle:
                status = handle.read().strip()
            if status != "0":
                self.problems.append(f"simulation exit status {status}")

        passed = False
        checked = None
        with open(self.path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                if line.startswith("TRACE"):
                    match = TRACE.match(line)
                    if not match:
                        self.problems.append(f"line {number}: malformed trace line '{line}'")
                        continue
                    self.records.append((int(match.group(1), 16), int(match.group(2)), int(match.group(3))))
                elif line.startswith("ERROR"):
                    self.problems.append(f"line {number}: {line}")
                elif line.startswith("BENCH FAIL"):
                    self.problems.append(f"line {number}: {line}")
                elif line == "BENCH PASS":
                    passed = True
                else:
                    match = CHECKED.match(line)
                    if match:
                        checked = int(match.group(1))

        # Truncation
        if not passed:
            self.problems.append("no BENCH PASS")
        if not self.records:
            self.problems.append("empty trace")
        elif checked is None:
            self.problems.append("no record count from the testbench")
        elif checked != len(self.records):
            self.problems.append(f"{len(self.records)} trace lines for {checked} records checked")
        elif self.records[-1][2] != 1:
            self.problems.append("the last record does not end a tile")

    def tiles(self):
        return sum(first for _, first, _ in self.records)


def position(records, index):
    """Tile and record within the tile of record index."""
    tile = -1
    start = 0
    for number, (_, first, _) in enumerate(records[:index + 1]):
        if first:
            tile += 1
            start = number
    return tile, index - start


def compare(reference_path, candidate_path):
    """Prints the faults of one pair and returns the records of the reference and whether they match."""
    traces = [Trace(reference_path), Trace(candidate_path)]
    failed = False
    for trace in traces:
        for problem in trace.problems[:SHOWN]:
            print(f"FAIL {trace.path}: {problem}")
            failed = True

    # Record by record
    reference, candidate = traces[0].records, traces[1].records
    differences = 0
    for index in range(min(len(reference), len(candidate))):
        if reference[index] != candidate[index]:
            differences += 1
            if differences <= SHOWN:
                tile, record = position(reference, index)
                print(f"FAIL record {index} (tile {tile}, record {record}): "
                      f"{reference[index][0]:016x} {reference[index][1]} {reference[index][2]} against "
                      f"{candidate[index][0]:016x} {candidate[index][1]} {candidate[index][2]}")
    if len(reference) != len(candidate):
        print(f"FAIL {len(reference)} records against {len(candidate)}")
        failed = True
    if differences:
        print(f"FAIL {differences} records differ")
        failed = True
    if not failed:
        print(f"NOTE {len(reference)} records in {traces[0].tiles()} tiles compared")
    return len(reference), not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--runs", nargs="+", metavar="RUN")
    args = parser.parse_args()

    if not args.runs:
        _, equal = compare(args.reference, args.candidate)
        print("TRACES MATCH" if equal else "TRACES DIFFER")
        return 0 if equal else 1

    # One pair of logs a run
    rows = []
    for run in args.runs:
        print(f"NOTE run {run}")
        records, equal = compare(os.path.join(args.reference, f"{run}.log"),
                                 os.path.join(args.candidate, f"{run}.log"))
        rows.append((run, records, equal))

    print()
    print(f"Reference {args.reference}, candidate {args.candidate}")
    print(f"{'Run':<14}{'Records':>9}  Traces")
    for run, records, equal in rows:
        print(f"{run:<14}{records:>9}  {'equal' if equal else 'DIFFER'}")
    if all(equal for _, _, equal in rows):
        print("TRACES MATCH")
        return 0
    print("TRACES DIFFER")
    return 1


if __name__ == "__main__":
    sys.exit(main())
