#!/usr/bin/env python3
# =============================================================================
# traffic_digest.py : compares the offered traffic of two bench builds
# =============================================================================

import argparse
import os
import re
import sys

VERDICT = re.compile(r"^SCENARIO \S+: (PASS|FAIL.*)$")
FRAME = re.compile(r"^DIGEST frame port=([01]) index=(\d+) length=(\d+) crc=([0-9a-f]{8}) "
                   r"fcs_error=([01]) rx_error=([01])$")
TOTAL = re.compile(r"^DIGEST total port=([01]) frames=(\d+) hash=([0-9a-f]{16})$")

HASH_START = 0xCBF29CE484222325
HASH_PRIME = 0x00000100000001B3
MASK = (1 << 64) - 1


class DigestError(Exception):
    pass


def frame_hash(value, frame):
    length, crc, fcs_error, rx_error = frame
    word = (crc << 32) | (length << 16) | (fcs_error << 1) | rx_error
    for index in range(8):
        value = ((value ^ ((word >> (8 * index)) & 0xFF)) * HASH_PRIME) & MASK
    return value


def read_digest(folder, scenario):
    """Frames offered on each port, in order, from the log of a passed run."""
    path = os.path.join(folder, scenario + ".traffic_digest.log")
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as problem:
        raise DigestError(f"cannot read {path}: {problem.strerror}")

    frames = {0: [], 1: []}
    totals = {}
    verdict = None
    for number, line in enumerate(lines, 1):
        match = VERDICT.match(line)
        if match:
            verdict = match.group(1)
        if not line.startswith("DIGEST"):
            continue
        frame = FRAME.match(line)
        total = TOTAL.match(line)
        if frame:
            port, index = int(frame.group(1)), int(frame.group(2))
            if index != len(frames[port]):
                raise DigestError(f"{path}:{number}: port {port} frame {index} out of order")
            frames[port].append((int(frame.group(3)), int(frame.group(4), 16),
                                 int(frame.group(5)), int(frame.group(6))))
        elif total:
            totals[int(total.group(1))] = (int(total.group(2)), int(total.group(3), 16))
        else:
            raise DigestError(f"{path}:{number}: cannot parse '{line}'")

    if verdict != "PASS":
        raise DigestError(f"{path}: the run did not pass ({verdict or 'no verdict'})")
    for port in (0, 1):
        if port not in totals:
            raise DigestError(f"{path}: no total of port {port}, the digest is incomplete")
        count, value = totals[port]
        if count != len(frames[port]):
            raise DigestError(f"{path}: port {port} total names {count} frames, {len(frames[port])} listed")
        expected = HASH_START
        for frame in frames[port]:
            expected = frame_hash(expected, frame)
        if value != expected:
            raise DigestError(f"{path}: port {port} hash {value:016x} does not match its frames")
        if not frames[port]:
            raise DigestError(f"{path}: port {port} offered no frame")
    return frames, totals


def describe(frame):
    length, crc, fcs_error, rx_error = frame
    return f"length {length} crc {crc:08x} fcs_error {fcs_error} rx_error {rx_error}"


def compare(first, second, scenario):
    """Differences of the two builds, one text per port that differs."""
    first_name, first_folder = first
    second_name, second_folder = second
    first_frames, first_totals = read_digest(first_folder, scenario)
    second_frames, second_totals = read_digest(second_folder, scenario)
    differences = []
    for port in (0, 1):
        one, two = first_frames[port], second_frames[port]
        for index in range(max(len(one), len(two))):
            if index >= len(one) or index >= len(two) or one[index] != two[index]:
                left = describe(one[index]) if index < len(one) else "none"
                right = describe(two[index]) if index < len(two) else "none"
                differences.append(f"port {port} frame {index}: {first_name} {left}, "
                                   f"{second_name} {right} ({len(one)} and {len(two)} frames)")
                break
    summary = ", ".join(f"port {port} {first_totals[port][0]} frames hash {first_totals[port][1]:016x}"
                        for port in (0, 1))
    return differences, summary


def named_folder(text):
    name, separator, folder = text.partition("=")
    if not separator or not name or not folder:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=FOLDER")
    return name, folder


def main():
    parser = argparse.ArgumentParser(description="Compare the traffic digests of two bench builds.")
    parser.add_argument("--first", type=named_folder, required=True, help="NAME=FOLDER of scenario logs")
    parser.add_argument("--second", type=named_folder, required=True, help="NAME=FOLDER of scenario logs")
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only when every scenario differs, for a run with another seed")
    parser.add_argument("scenarios", nargs="+", help="scenario names, such as top_basic")
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    for scenario in arguments.scenarios:
        try:
            differences, summary = compare(arguments.first, arguments.second, scenario)
        except DigestError as problem:
            print(f"FAIL {scenario}: cannot compare, {problem}")
            failed += 1
            continue
        if bool(differences) == arguments.expect_difference:
            passed += 1
            if differences:
                print(f"PASS {scenario}: differs as expected, {differences[0]}")
            else:
                print(f"PASS {scenario}: same traffic in {arguments.first[0]} and "
                      f"{arguments.second[0]}, {summary}")
        else:
            failed += 1
            if differences:
                print(f"FAIL {scenario}: traffic differs")
                for difference in differences:
                    print(f"     {difference}")
            else:
                print(f"FAIL {scenario}: same traffic, a difference was expected")
    print(f"traffic digests: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
