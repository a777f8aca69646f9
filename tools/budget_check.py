#!/usr/bin/env python3
# =============================================================================
# budget_check.py : every port under an interface budget
# =============================================================================

import argparse
import re
import sys

# Interface of each port, by name, and the budget section that covers it
INTERFACES = (
    (r"rgmii[01]_",            "RGMII"),
    (r"sram[01]_",             "SRAM"),
    (r"mgmt_",                 "Management SPI"),
    (r"(mdc|mdio)$",           "MDIO"),
    (r"flash_",                "Configuration Flash"),
    (r"power_fail_n$",         "Power-Fail Input"),
)
UNTIMED = "Untimed Pins"


class CheckError(Exception):
    pass


def read_ports(path):
    ports = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text or text.startswith("#") or text.startswith("port,"):
                continue
            fields = text.split(",")
            match = re.match(r"^(\w+)(\[\d+\])?$", fields[0]) if len(fields) >= 3 else None
            if not match:
                raise CheckError(f"{path}:{number}: cannot parse '{text[:60]}'")
            if match.group(1) not in ports:
                ports.append(match.group(1))
    if not ports:
        raise CheckError(f"{path}: no ports")
    return ports


def read_sections(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    sections = {}
    title = None
    for index, line in enumerate(lines):
        below = lines[index + 1] if index + 1 < len(lines) else ""
        match = re.match(r"^\d+ (.+)$", line)
        if match and below.startswith("=") and set(below) == {"="}:
            title = match.group(1).strip()
            sections[title] = []
        elif title is not None:
            sections[title].append(line)
    return {name: "\n".join(body) for name, body in sections.items()}


def check(arguments):
    ports = read_ports(arguments.pins)
    sections = read_sections(arguments.budgets)
    failures = []
    passed = 0

    # Each interface section has a table with assumed figures and a margin
    for _, title in INTERFACES:
        body = sections.get(title)
        if body is None:
            failures.append(f"no budget section '{title}'")
            continue
        has_table = re.search(r"^=+( +=+)+\s*$", body, re.MULTILINE) is not None
        has_assumed = re.search(r" A\s*$", body, re.MULTILINE) is not None
        has_margin = re.search(r"\bmargins?\b", body, re.IGNORECASE) is not None
        missing = [name for name, found in (("a table", has_table), ("a figure marked A", has_assumed),
                                             ("a margin", has_margin)) if not found]
        if missing:
            failures.append(f"section '{title}' lacks {', '.join(missing)}")
        else:
            passed += 1

    # Each port belongs to a budgeted interface or is named as untimed
    untimed = sections.get(UNTIMED, "")
    for port in ports:
        covered = [title for pattern, title in INTERFACES if re.match(pattern, port)]
        if covered:
            if covered[0] in sections:
                passed += 1
            continue
        if f"``{port}``" in untimed:
            passed += 1
        else:
            failures.append(f"port {port} is in no budget and not listed under '{UNTIMED}'")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"budgets: {passed} passed, {len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Check that every port is covered by an interface budget.")
    parser.add_argument("--pins", required=True, help="pin table, constraints/pins.csv")
    parser.add_argument("--budgets", required=True, help="budget document, doc/budgets.rst")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except (OSError, CheckError) as error:
        print(f"budgets: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
