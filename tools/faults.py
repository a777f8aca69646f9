#!/usr/bin/env python3
# =============================================================================
# faults.py : draws planted faults and checks that tests catch them
# =============================================================================

import argparse
import collections
import concurrent.futures
import csv
import functools
import glob
import importlib.util
import io
import os
import random
import re
import shutil
import signal
import subprocess
import sys

ROOT     = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE    = os.path.join(ROOT, "tests", "faults", "table.csv")
WORK     = os.path.join(ROOT, "build", "faults")
DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

COLUMNS  = ["id", "file", "anchor", "occurrence", "operator", "argument", "check", "status", "reason", "draw"]
STATUSES = ("active", "equivalent", "removed")
BANNER   = [
    f"# {'=' * 77}",
    "# table.csv : planted faults, appended by tools/faults.py draw",
    f"# {'=' * 77}",
]

IO_TYPES   = ("LVCMOS18", "LVCMOS25", "LVCMOS33")
RELATIONAL = ("<", "<=", ">", ">=", "==", "!=")
KEYWORDS   = {"if", "else", "assign", "return", "begin", "end", "case", "for", "while",
              "always_ff", "always_comb", "assert", "initial"}
KINDS      = {".sv": "sv", ".svh": "sv", ".v": "sv", ".lpf": "lpf", ".csv": "csv",
              ".mk": "mk", ".tcl": "mk"}


class FaultError(Exception):
    pass


def file_kind(path):
    if os.path.basename(path) == "Makefile":
        return "mk"
    return KINDS.get(os.path.splitext(path)[1])


# -----------------------------------------------------------------------------
# SystemVerilog tokens
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+|/\*.*?\*/)
  | (?P<comment>//.*)
  | (?P<open_comment>/\*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>\d[\d_]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+
             | '[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+
             | \d[\d_]*\.\d[\d_]*
             | \d[\d_]*
             | '[01xXzZ](?![\w']))
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<operator><<<=|>>>=|===|!==|==\?|!=\?|<<<|>>>|<->|<<=|>>=|->|&&|\|\||==|!=|<=|>=
                |<<|>>|\+\+|--|\+=|-=|\*=|\*\*|::|\+:|-:|.)
""", re.VERBOSE)

Token = collections.namedtuple("Token", "kind text start end depth brackets")


@functools.lru_cache(maxsize=4096)
def tokens(line):
    """Code tokens of one line, or None when a block comment runs past it."""
    result, depth, brackets, position = [], 0, 0, 0
    while position < len(line):
        match = TOKEN.match(line, position)
        kind, text, position = match.lastgroup, match.group(), match.end()
        if kind == "space":
            continue
        if kind == "comment":
            break
        if kind == "open_comment":
            return None
        if text in (")", "]", "}"):
            depth -= 1
            brackets -= text == "]"
        result.append(Token(kind, text, match.start(), match.end(), depth, brackets))
        if text in ("(", "[", "{"):
            depth += 1
            brackets += text == "["
    return tuple(result)


def closer(toks, opener):
    for j in range(opener + 1, len(toks)):
        if toks[j].depth == toks[opener].depth and toks[j].text in (")", "]", "}"):
            return j
    return None


def literal_parts(text):
    sized = re.fullmatch(r"(\d[\d_]*)?'([sS]?[bBoOdDhH])([0-9a-fA-F_]+)", text)
    if sized:
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[sized.group(2)[-1].lower()]
        width = int(sized.group(1).replace("_", "")) if sized.group(1) else None
        prefix = text[:len(text) - len(sized.group(3))]
        digits = sized.group(3)
    elif re.fullmatch(r"\d[\d_]*", text):
        base, width, prefix, digits = 10, None, "", text
    else:
        return None
    try:
        value = int(digits.replace("_", ""), base)
    except ValueError:
        return None
    return value, base, width, prefix, digits


def format_digits(value, base, template):
    plain = template.replace("_", "")
    text = {2: "{:b}", 8: "{:o}", 10: "{:d}", 16: "{:x}"}[base].format(value)
    if base != 10:
        text = text.zfill(len(plain))
    if any(c.isupper() for c in plain):
        text = text.upper()
    if "_" not in template or len(text) != len(plain):
        return text
    digits, result = list(reversed(text)), []
    for c in reversed(template):
        result.append("_" if c == "_" else digits.pop(0))
    return "".join(reversed(result))


def shift_literal(text, delta):
    parts = literal_parts(text)
    if parts is None:
        return None
    value, base, width, prefix, digits = parts
    value += delta
    if value < 0 or (width is not None and value >= 1 << width):
        return None
    return prefix + format_digits(value, base, digits)


def replace(line, start, end, text):
    return line[:start] + text + line[end:]


def site(found, argument, fields):
    words = argument.split()
    if len(words) != fields or not words[0].isdigit():
        raise FaultError(f"argument '{argument}' should have {fields} fields, a site index first")
    index = int(words[0])
    if index >= len(found):
        raise FaultError(f"site {index} does not exist, the line has {len(found)}")
    return found[index], words


# -----------------------------------------------------------------------------
# SystemVerilog operators
# -----------------------------------------------------------------------------
def if_sites(line):
    toks, found = tokens(line) or (), []
    for i, token in enumerate(toks[:-1]):
        if token.text == "if" and toks[i + 1].text == "(":
            j = closer(toks, i + 1)
            if j is not None and j > i + 2:
                found.append((toks[i + 1], toks[j]))
    return found


def invert_condition_sites(line, context):
    return [str(k) for k in range(len(if_sites(line)))]


def invert_condition(line, argument):
    (opener, close), _ = site(if_sites(line), argument, 1)
    return line[:opener.end] + "!(" + line[opener.end:close.start] + ")" + line[close.start:]


def relational_sites(line):
    return [t for t in tokens(line) or () if t.kind == "operator" and t.text in RELATIONAL
            and (t.text != "<=" or t.depth > 0)]


def swap_relational_sites(line, context):
    return [f"{k} {t.text} {other}" for k, t in enumerate(relational_sites(line))
            for other in RELATIONAL if other != t.text]


def swap_relational(line, argument):
    token, words = site(relational_sites(line), argument, 3)
    if token.text != words[1] or words[2] not in RELATIONAL or words[2] == words[1]:
        raise FaultError(f"site {words[0]} is '{token.text}', cannot apply '{argument}'")
    return replace(line, token.start, token.end, words[2])


def literal_sites(line):
    toks, found = tokens(line) or (), []
    for i, token in enumerate(toks):
        following = toks[i + 1].text if i + 1 < len(toks) else ""
        previous = toks[i - 1].text if i > 0 else ""
        if token.kind == "number" and token.brackets == 0 and following not in ("'", "{") \
                and previous != "#" and literal_parts(token.text) is not None:
            found.append(token)
    return found


def off_by_one_sites(line, context):
    result = []
    for k, token in enumerate(literal_sites(line)):
        for delta in (1, -1):
            shifted = shift_literal(token.text, delta)
            if shifted is not None:
                result.append(f"{k} {token.text} {shifted}")
    return result


def off_by_one(line, argument):
    token, words = site(literal_sites(line), argument, 3)
    if token.text != words[1] or words[2] not in (shift_literal(words[1], 1), shift_literal(words[1], -1)):
        raise FaultError(f"site {words[0]} is '{token.text}', cannot apply '{argument}'")
    return replace(line, token.start, token.end, words[2])


def plus_one_sites(line):
    toks = tokens(line) or ()
    return [toks[i + 1] for i, token in enumerate(toks[:-1])
            if token.text == "+" and toks[i + 1].kind == "number"
            and (literal_parts(toks[i + 1].text) or (None,))[0] == 1]


def plus_one_to_zero_sites(line, context):
    return [str(k) for k in range(len(plus_one_sites(line)))]


def plus_one_to_zero(line, argument):
    token, _ = site(plus_one_sites(line), argument, 1)
    return replace(line, token.start, token.end, shift_literal(token.text, -1))


def arm_end(toks, start, depth, stop_at_colon):
    nest = 0
    for j in range(start, len(toks)):
        token = toks[j]
        if token.depth < depth:
            return j
        if token.depth == depth:
            if token.text == "?":
                nest += 1
            elif token.text == ":":
                if nest == 0:
                    return j
                nest -= 1
            elif token.text in (";", ","):
                return None if stop_at_colon else j
    return None


def ternary_sites(line):
    toks, found = tokens(line) or (), []
    for i, token in enumerate(toks):
        if token.text != "?":
            continue
        colon = arm_end(toks, i + 1, token.depth, True)
        if colon is None or toks[colon].text != ":" or colon == i + 1:
            continue
        end = arm_end(toks, colon + 1, token.depth, False)
        if end is None or end == colon + 1:
            continue
        first = (toks[i + 1].start, toks[colon - 1].end)
        second = (toks[colon + 1].start, toks[end - 1].end)
        if line[first[0]:first[1]] != line[second[0]:second[1]]:
            found.append((first, second))
    return found


def swap_ternary_sites(line, context):
    return [str(k) for k in range(len(ternary_sites(line)))]


def swap_ternary(line, argument):
    (first, second), _ = site(ternary_sites(line), argument, 1)

    def arm(span):
        text = line[span[0]:span[1]]
        return f"({text})" if "?" in text else text

    return line[:first[0]] + arm(second) + line[first[1]:second[0]] + arm(first) + line[second[1]:]


def assignment(line):
    toks = tokens(line) or ()
    start = 1 if toks and toks[0].text == "assign" else 0
    if len(toks) < start + 4 or toks[-1].text != ";":
        return None
    target, operator = toks[start], toks[start + 1]
    if target.kind != "name" or target.text in KEYWORDS or operator.text not in ("=", "<="):
        return None
    if any(t.text == ";" for t in toks[start + 2:-1]):
        return None
    return target.text, toks[start + 2].start, toks[-2].end


def stick_bit_sites(line, context):
    parts = assignment(line)
    if parts is None or context is None or parts[0] not in context.one_bit():
        return []
    _, start, end = parts
    return [value for value in ("1'b0", "1'b1") if line[start:end] != value]


def stick_bit(line, argument):
    parts = assignment(line)
    if parts is None or argument not in ("1'b0", "1'b1"):
        raise FaultError(f"no one-line assignment to stick at '{argument}'")
    _, start, end = parts
    if line[start:end] == argument:
        raise FaultError(f"the right-hand side is already {argument}")
    return replace(line, start, end, argument)


def term(toks, index, direction):
    operator = toks[index]
    stops = {"||", "?", ":", ",", ";", "=", "->", "<->"} | ({"&&"} if operator.text == "&&" else set())
    last, j = None, index + direction
    while 0 <= j < len(toks):
        token = toks[j]
        if token.depth < operator.depth:
            break
        if token.depth == operator.depth and (token.text in stops or token.text in KEYWORDS
                                              or (token.text == "<=" and token.depth == 0)):
            break
        last, j = j, j + direction
    else:
        return None
    return last


def logical_sites(line):
    toks = tokens(line) or ()
    found = []
    for i, token in enumerate(toks):
        if token.text in ("&&", "||"):
            found.append((i, term(toks, i, -1), term(toks, i, 1)))
    return toks, found


def drop_term_sites(line, context):
    toks, found = logical_sites(line)
    result = []
    for k, (i, left, right) in enumerate(found):
        if left is not None and right is not None:
            result += [f"{k} {toks[i].text} left", f"{k} {toks[i].text} right"]
    return result


def drop_term(line, argument):
    toks, found = logical_sites(line)
    (i, left, right), words = site(found, argument, 3)
    if toks[i].text != words[1] or words[2] not in ("left", "right") or left is None or right is None:
        raise FaultError(f"cannot drop a term with '{argument}'")
    if words[2] == "left":
        return line[:toks[left].start] + line[toks[i + 1].start:]
    start = toks[i - 1].end if i > 0 else toks[i].start
    return line[:start] + line[toks[right].end:]


# -----------------------------------------------------------------------------
# Constraint and flow operators
# -----------------------------------------------------------------------------
FREQUENCY_LINE = re.compile(r'^(\s*FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+)([0-9]+(?:\.[0-9]+)?)(\s*MHz\s*;.*)$')
LOCATE_LINE    = re.compile(r'^(\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([A-Z]+[0-9]+)(".*)$')
IOBUF_LINE     = re.compile(r'^(\s*IOBUF\s+PORT\s+"[^"]+".*\bIO_TYPE=)(\w+)(.*)$')
OPTION         = re.compile(r"^(--?[A-Za-z][\w-]*(=\S+)?|\+[A-Za-z]\w*=\S+)$")


def megahertz(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def change_frequency_sites(line, context):
    match = FREQUENCY_LINE.match(line)
    if not match:
        return []
    value = float(match.group(2))
    return [f"{match.group(2)} {megahertz(value * factor)}" for factor in (0.9, 1.1)]


def change_frequency(line, argument):
    match = FREQUENCY_LINE.match(line)
    words = argument.split()
    if not match or len(words) != 2 or words[0] != match.group(2):
        raise FaultError(f"no FREQUENCY of {words[0] if words else '?'} MHz on the line")
    return match.group(1) + words[1] + match.group(3)


def pin_row(line):
    """Port, pin and I/O type of a pin-table row, with the untouched rest."""
    stripped = line.strip()
    fields = next(csv.reader([stripped]))
    if len(fields) < 3 or not re.fullmatch(r"[A-Z]+[0-9]+", fields[1]) or fields[2] not in IO_TYPES:
        return None
    head = ",".join(fields[:3])
    if not stripped.startswith(head):
        return None
    return fields[:3], line[:line.index(stripped)], stripped[len(head):]


def pin_field(line, kind, field):
    if kind == "csv":
        row = pin_row(line)
        return row[0][field] if row else None
    match = (LOCATE_LINE if field == 1 else IOBUF_LINE).match(line)
    return match.group(2) if match else None


def set_pin_field(line, field, old, new):
    row = pin_row(line)
    if row is not None:
        fields, indent, rest = row
        if fields[field] != old:
            raise FaultError(f"the row holds {fields[field]}, not {old}")
        fields[field] = new
        return indent + ",".join(fields) + rest
    match = (LOCATE_LINE if field == 1 else IOBUF_LINE).match(line)
    if not match or match.group(2) != old:
        raise FaultError(f"no {'SITE' if field == 1 else 'IO_TYPE'} {old} on the line")
    return match.group(1) + new + match.group(3)


def change_io_type_sites(line, context):
    current = pin_field(line, context.kind, 2) if context else None
    return [f"{current} {other}" for other in IO_TYPES if current and other != current]


def change_io_type(line, argument):
    words = argument.split()
    if len(words) != 2 or words[1] not in IO_TYPES:
        raise FaultError(f"argument '{argument}' must name two I/O types")
    return set_pin_field(line, 2, words[0], words[1])


def move_pin_sites(line, context):
    current = pin_field(line, context.kind, 1) if context else None
    if current is None:
        return []
    pins = context.pins()
    if current not in pins:
        return []
    bank = pins[current]["bank"]
    used = context.used_pins()
    return [f"{current} {pin}" for pin in sorted(pins) if pins[pin]["bank"] == bank and pin not in used]


def move_pin(line, argument):
    words = argument.split()
    if len(words) != 2 or not re.fullmatch(r"[A-Z]+[0-9]+", words[1]):
        raise FaultError(f"argument '{argument}' must name two pins")
    return set_pin_field(line, 1, words[0], words[1])


def option_sites_of(line):
    if line.lstrip().startswith("#"):
        return []
    code = line.split(" #", 1)[0]
    words = list(re.finditer(r"\S+", code))
    found = []
    for k, word in enumerate(words):
        if not OPTION.match(word.group()):
            continue
        following = words[k + 1].group() if k + 1 < len(words) else None
        if "=" in word.group() or word.group().startswith("+") or following is None \
                or following.startswith(("-", "+", "&", "|", ";", ">")):
            found.append(word)
    return found


def remove_option_sites(line, context):
    return [f"{k} {word.group()}" for k, word in enumerate(option_sites_of(line))]


def remove_option(line, argument):
    word, words = site(option_sites_of(line), argument, 2)
    if word.group() != words[1]:
        raise FaultError(f"site {words[0]} is '{word.group()}', not '{words[1]}'")
    start = word.start()
    while start > 0 and line[start - 1] in " \t":
        start -= 1
    return line[:start] + line[word.end():]


# -----------------------------------------------------------------------------
# Operator list
# -----------------------------------------------------------------------------
Operator = collections.namedtuple("Operator", "kinds sites apply")

OPERATORS = {
    "invert_condition": Operator({"sv"},         invert_condition_sites, invert_condition),
    "swap_relational":  Operator({"sv"},         swap_relational_sites,  swap_relational),
    "off_by_one":       Operator({"sv"},         off_by_one_sites,       off_by_one),
    "plus_one_to_zero": Operator({"sv"},         plus_one_to_zero_sites, plus_one_to_zero),
    "swap_ternary":     Operator({"sv"},         swap_ternary_sites,     swap_ternary),
    "stick_bit":        Operator({"sv"},         stick_bit_sites,        stick_bit),
    "drop_term":        Operator({"sv"},         drop_term_sites,        drop_term),
    "change_frequency": Operator({"lpf"},        change_frequency_sites, change_frequency),
    "change_io_type":   Operator({"lpf", "csv"}, change_io_type_sites,   change_io_type),
    "move_pin":         Operator({"lpf", "csv"}, move_pin_sites,         move_pin),
    "remove_option":    Operator({"mk"},         remove_option_sites,    remove_option),
}


def apply_fault(line, operator, argument, kind):
    if operator not in OPERATORS:
        raise FaultError(f"unknown operator '{operator}'")
    if kind not in OPERATORS[operator].kinds:
        raise FaultError(f"operator {operator} does not apply to {kind} files")
    mutated = OPERATORS[operator].apply(line, argument)
    if mutated == line:
        raise FaultError(f"{operator} ({argument}) leaves the line unchanged")
    return mutated


class FileContext:
    """What some operators need to know about the rest of a file."""

    def __init__(self, path, lines, kind, database=DATABASE):
        self.path, self.lines, self.kind, self.database = path, lines, kind, database
        self._one_bit = self._pins = self._used = None

    def one_bit(self):
        if self._one_bit is None:
            self._one_bit, in_struct = set(), False
            for line in self.lines:
                code = line.split("//", 1)[0]
                if re.search(r"\bstruct\b", code):
                    in_struct = True
                if in_struct:
                    in_struct = "}" not in code
                    continue
                match = re.match(r"\s*(?:(?:input|output|inout)\s+)?(?:var\s+)?(?:logic|wire|reg|bit)\s+"
                                 r"(?![\s\[]|signed|unsigned)(.*)$", code)
                if match:
                    for name in match.group(1).split(","):
                        name = name.split("=", 1)[0].strip(" ;)\t")
                        if re.fullmatch(r"[A-Za-z_]\w*", name):
                            self._one_bit.add(name)
        return self._one_bit

    def pins(self):
        if self._pins is None:
            spec = importlib.util.spec_from_file_location("pinplan", os.path.join(ROOT, "flow", "pinplan.py"))
            pinplan = importlib.util.module_from_spec(spec)
            spec.loader.exec_module(pinplan)
            if not os.path.exists(self.database):
                raise FaultError(f"Trellis database {self.database} not found, cannot move a pin")
            self._pins = pinplan.load_pins(self.database)
        return self._pins

    def used_pins(self):
        if self._used is None:
            self._used = {pin_field(line, self.kind, 1) for line in self.lines} - {None}
        return self._used


def code_lines(lines, kind):
    """Indices of the lines that hold code an operator may change."""
    in_block = False
    for index, line in enumerate(lines):
        stripped = line.strip()
        if kind == "sv":
            if in_block:
                in_block = "*/" not in line
                continue
            if tokens(line) is None:
                in_block = True
                continue
            if not tokens(line):
                continue
        elif not stripped or stripped.startswith("#"):
            continue
        yield index


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
def parse_table(text, origin):
    body = [line for line in text.splitlines() if not line.startswith("#")]
    reader = csv.DictReader(io.StringIO("\n".join(body) + "\n"))
    if reader.fieldnames != COLUMNS:
        raise FaultError(f"{origin}: header must be {','.join(COLUMNS)}")
    rows, seen = [], set()
    for number, row in enumerate(reader, 2):
        if None in row or any(value is None for value in row.values()):
            raise FaultError(f"{origin}: row {number} does not have {len(COLUMNS)} fields")
        if not re.fullmatch(r"F\d{3,}", row["id"]) or row["id"] in seen:
            raise FaultError(f"{origin}: row {number} has a bad or repeated id '{row['id']}'")
        if row["status"] not in STATUSES:
            raise FaultError(f"{origin}: {row['id']} has status '{row['status']}', not one of {', '.join(STATUSES)}")
        if row["status"] != "active" and not row["reason"].strip():
            raise FaultError(f"{origin}: {row['id']} is {row['status']} without a reason")
        if row["operator"] not in OPERATORS or not row["occurrence"].isdigit() or not row["check"]:
            raise FaultError(f"{origin}: {row['id']} has a bad operator, occurrence or check")
        seen.add(row["id"])
        rows.append(row)
    return rows


def read_table(path):
    if not os.path.exists(path):
        raise FaultError(f"{os.path.relpath(path, ROOT)} does not exist")
    with open(path) as handle:
        return parse_table(handle.read(), os.path.relpath(path, ROOT))


def format_rows(rows):
    buffer = io.StringIO()
    writer = csv.DictWriter(buffer, fieldnames=COLUMNS, lineterminator="\n")
    for row in rows:
        writer.writerow(row)
    return buffer.getvalue()


def git(*arguments):
    result = subprocess.run(["git", "-C", ROOT, *arguments], capture_output=True)
    if result.returncode not in (0, 1):
        raise FaultError(f"git {' '.join(arguments)} failed: {result.stderr.decode().strip()}")
    return result


def tracked_files():
    result = git("ls-files", "-z")
    if result.returncode != 0:
        raise FaultError("git ls-files failed, the repository cannot be listed")
    return [path for path in result.stdout.decode().split("\0") if path]


# -----------------------------------------------------------------------------
# Draw
# -----------------------------------------------------------------------------
Candidate = collections.namedtuple("Candidate", "file line anchor occurrence choices")


def candidates_of(path, lines, kind, context, taken, spans=None):
    found, counts = [], collections.Counter()
    occurrences = []
    for line in lines:
        occurrences.append(counts[line.strip()])
        counts[line.strip()] += 1
    for index in code_lines(lines, kind):
        if spans and not any(first <= index + 1 <= last for first, last in spans):
            continue
        line, anchor = lines[index], lines[index].strip()
        if (path, anchor, occurrences[index]) in taken:
            continue
        choices = []
        for name, operator in OPERATORS.items():
            if kind in operator.kinds:
                arguments = operator.sites(line, context)
                if arguments:
                    choices.append((name, arguments))
        if choices:
            found.append(Candidate(path, index + 1, anchor, occurrences[index], choices))
    return found


def split_span(pattern):
    """A file pattern and its line span, from GLOB or GLOB:FIRST-LAST."""
    match = re.fullmatch(r"(.+):(\d+)-(\d+)", pattern)
    if not match:
        return pattern, None
    first, last = int(match.group(2)), int(match.group(3))
    if first < 1 or last < first:
        raise FaultError(f"line span {first}-{last} of {match.group(1)} is empty")
    return match.group(1), (first, last)


def pick(candidates, count, seed):
    """Lines first, then an operator of that line, then its argument."""
    generator = random.Random(seed)
    picks = []
    for index in generator.sample(range(len(candidates)), count):
        name, arguments = generator.choice(candidates[index].choices)
        picks.append((candidates[index], name, generator.choice(arguments)))
    return picks


def draw(arguments):
    rows = read_table(arguments.table) if os.path.exists(arguments.table) else []
    label = f"seed {arguments.seed}"
    if any(row["draw"] == label for row in rows):
        raise FaultError(f"{label} was already drawn, pick another seed")
    if arguments.count < 1:
        raise FaultError("--count must be at least 1")

    tracked = set(tracked_files())
    spans = collections.defaultdict(list)
    for pattern in arguments.files:
        name, span = split_span(pattern)
        matches = glob.glob(os.path.join(ROOT, name), recursive=True)
        if span and not matches:
            raise FaultError(f"no file matches {name}")
        for match in matches:
            spans[os.path.relpath(match, ROOT)].append(span)
    files = sorted(spans)
    if not files:
        raise FaultError(f"no file matches {' '.join(arguments.files)}")
    for path in files:
        if path not in tracked:
            raise FaultError(f"{path} is not tracked, so the fault copies would not hold it")
        if file_kind(path) is None:
            raise FaultError(f"{path}: no operator applies to this kind of file")

    probe = subprocess.run(["make", "-n", "--no-print-directory", "-C", ROOT, arguments.check],
                           capture_output=True, text=True, env=clean_environment())
    if probe.returncode != 0:
        raise FaultError(f"make has no usable target '{arguments.check}': {probe.stderr.strip()}")

    taken = {(row["file"], row["anchor"], int(row["occurrence"])) for row in rows}
    candidates = []
    for path in files:
        with open(os.path.join(ROOT, path)) as handle:
            lines = handle.read().splitlines()
        kind = file_kind(path)
        if any(span and span[1] > len(lines) for span in spans[path]):
            raise FaultError(f"{path} has {len(lines)} lines, fewer than a span asks for")
        whole = None in spans[path]
        candidates += candidates_of(path, lines, kind, FileContext(path, lines, kind), taken,
                                    None if whole else spans[path])
    if len(candidates) < arguments.count:
        raise FaultError(f"only {len(candidates)} lines can take a fault, {arguments.count} asked")

    number = max((int(row["id"][1:]) for row in rows), default=0)
    added = []
    for candidate, name, argument in pick(candidates, arguments.count, arguments.seed):
        number += 1
        added.append({"id": f"F{number:03d}", "file": candidate.file, "anchor": candidate.anchor,
                      "occurrence": str(candidate.occurrence), "operator": name, "argument": argument,
                      "check": arguments.check, "status": "active", "reason": "", "draw": label})

    os.makedirs(os.path.dirname(arguments.table), exist_ok=True)
    if os.path.exists(arguments.table):
        with open(arguments.table) as handle:
            text = handle.read()
        prefix = "" if text.endswith("\n") else "\n"
    else:
        prefix = "\n".join(BANNER) + "\n" + ",".join(COLUMNS) + "\n"
    with open(arguments.table, "a") as handle:
        handle.write(prefix + format_rows(added))
    for row in added:
        print(f"{row['id']} {row['file']}: {row['operator']} ({row['argument']}) on '{row['anchor']}'")
    print(f"draw: {len(added)} rows added to {os.path.relpath(arguments.table, ROOT)} with {label}")
    return 0


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
SUMMARY    = re.compile(r"(\d+) passed, (\d+) failed")
DIAGNOSTIC = re.compile(r"%Error|%Warning|\berror\b|\bwarning\b|\bfatal\b", re.IGNORECASE)
LOCATION   = re.compile(r"([\w./+-]+\.\w+):(\d+)")


def clean_environment():
    return {key: value for key, value in os.environ.items()
            if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}


def locate(row, paths, read):
    """File and line index of the row's anchor, following a moved file."""
    anchor, occurrence = row["anchor"], int(row["occurrence"])

    def hits(path):
        return [i for i, line in enumerate(read(path)) if line.strip() == anchor]

    if row["file"] in paths and hits(row["file"]):
        where, found = row["file"], hits(row["file"])
    else:
        holders = [path for path in paths if file_kind(path) == file_kind(row["file"]) and hits(path)]
        if not holders:
            raise FaultError(f"{row['id']}: anchor '{anchor}' is in no tracked file. If the line was "
                             f"rewritten, update the row to follow it, if its logic was deleted, mark it removed")
        if len(holders) > 1:
            raise FaultError(f"{row['id']}: anchor '{anchor}' left {row['file']} and is now in "
                             f"{', '.join(holders)}, so the row must be updated to name one")
        where, found = holders[0], hits(holders[0])
    if occurrence >= len(found):
        raise FaultError(f"{row['id']}: {where} holds {len(found)} copies of the anchor, "
                         f"the row wants copy {occurrence}")
    return where, found[occurrence]


def classify(returncode, timed_out, output, path, line_number):
    if timed_out:
        return "ERROR", "the check timed out, which does not show the fault was caught"
    if returncode == 0:
        return "ESCAPED", "the check passed with the fault planted"
    for line in output.splitlines():
        match = SUMMARY.search(line)
        if match and int(match.group(2)) > 0:
            return "CAUGHT", line.strip()
    for line in output.splitlines():
        if re.match(r"make(\[\d+\])?: ", line) or not DIAGNOSTIC.search(line):
            continue
        for match in LOCATION.finditer(line):
            cited = os.path.normpath(match.group(1))
            if int(match.group(2)) == line_number and (cited == path or cited.endswith("/" + path)
                                                        or cited == os.path.basename(path)):
                return "CAUGHT", f"build failure at the planted line: {line.strip()}"
    return "ERROR", "the check failed with no test failure and no build error at the planted line"


def make_copy(destination):
    if os.path.lexists(destination):
        shutil.rmtree(destination)
    paths = tracked_files()
    for path in paths:
        source = os.path.join(ROOT, path)
        if not os.path.lexists(source):
            print(f"     note: tracked file {path} is missing from the working tree")
            continue
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.islink(source):
            os.symlink(os.readlink(source), target)
        else:
            shutil.copy2(source, target)
    return [path for path in paths if os.path.lexists(os.path.join(destination, path))]


def run_check(copy, target, timeout, log_path):
    with open(log_path, "w") as log:
        process = subprocess.Popen(["make", "--no-print-directory", "-C", copy, target],
                                   stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                   env=clean_environment(), start_new_session=True)
        try:
            returncode, timed_out = process.wait(timeout=timeout), False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            returncode, timed_out = None, True
    with open(log_path, errors="replace") as log:
        return returncode, timed_out, log.read()


def tail(text, count=12):
    return "\n".join(f"     | {line}" for line in text.splitlines()[-count:])


def table_committed(path):
    relative = os.path.relpath(path, ROOT)
    if git("ls-files", "--error-unmatch", relative).returncode != 0:
        return f"{relative} is not committed, and the table must be committed before any run"
    if git("diff", "--quiet", "HEAD", "--", relative).returncode != 0:
        return f"{relative} differs from the committed table, commit it before the run"
    return None


def check(arguments):
    refusal = table_committed(arguments.table)
    if refusal:
        raise FaultError(refusal)
    rows = read_table(arguments.table)
    active = [row for row in rows if row["status"] == "active"]
    if arguments.row:
        unknown = set(arguments.row) - {row["id"] for row in rows}
        if unknown:
            raise FaultError(f"no row {', '.join(sorted(unknown))} in the table")
        active = [row for row in active if row["id"] in arguments.row]
        if len(active) != len(set(arguments.row)):
            raise FaultError("only active rows can be checked")
    os.makedirs(WORK, exist_ok=True)
    passed = failed = 0

    # Table rules
    if not arguments.row:
        settings = [row for row in active if row["file"].startswith(("constraints/", "flow/"))]
        if len(active) >= 3 and settings:
            passed += 1
            print(f"ok      table holds {len(active)} active rows, {len(settings)} in constraints or flow settings")
        else:
            failed += 1
            print(f"FAIL    table holds {len(active)} active rows, {len(settings)} in constraints or flow "
                  f"settings, at least 3 and 1 are needed")

    # Unchanged copies, one per check, so that checks can run side by side
    def run_baseline(target):
        baseline = os.path.join(WORK, f"baseline-{target}")
        make_copy(baseline)
        log_path = os.path.join(WORK, f"baseline-{target}.log")
        return run_check(baseline, target, arguments.timeout, log_path), log_path

    targets = sorted({row["check"] for row in active})
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        baselines = list(pool.map(run_baseline, targets))
    broken = set()
    for target, ((returncode, timed_out, output), log_path) in zip(targets, baselines):
        if returncode == 0:
            print(f"ok      make {target} passes without a fault")
        else:
            broken.add(target)
            print(f"ERROR   make {target} fails without a fault, see {os.path.relpath(log_path, ROOT)}")
            print(tail(output))

    # Planted rows, reported in table order
    def plant(row):
        label = f"{row['id']} {row['operator']} ({row['argument']})"
        if row["check"] in broken:
            return False, [f"ERROR   {label}: make {row['check']} fails without a fault"]
        copy = os.path.join(WORK, row["id"])
        try:
            paths = make_copy(copy)

            def read(path):
                with open(os.path.join(copy, path), errors="replace") as handle:
                    return handle.read().splitlines()

            where, index = locate(row, paths, read)
            lines = read(where)
            mutated = apply_fault(lines[index], row["operator"], row["argument"], file_kind(where))
        except (FaultError, OSError) as error:
            return False, [f"ERROR   {label}: {error}"]
        lines[index] = mutated
        with open(os.path.join(copy, where), "w") as handle:
            handle.write("\n".join(lines) + "\n")

        log_path = os.path.join(WORK, f"{row['id']}.log")
        returncode, timed_out, output = run_check(copy, row["check"], arguments.timeout, log_path)
        verdict, detail = classify(returncode, timed_out, output, where, index + 1)
        moved = "" if where == row["file"] else f" (moved from {row['file']})"
        report = [f"{verdict:<7} {label} at {where}:{index + 1}{moved} by make {row['check']}",
                  f"     - {row['anchor']}", f"     + {mutated.strip()}", f"     {detail}"]
        if verdict != "CAUGHT":
            report += [f"     log {os.path.relpath(log_path, ROOT)}", tail(output)]
        return verdict == "CAUGHT", report

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(plant, active))
    for caught, report in results:
        print("\n".join(report))
        if caught:
            passed += 1
        else:
            failed += 1

    print(f"faults: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
class Stub:
    """Stands in for a file context in the self-test."""

    def __init__(self, kind, one_bit=(), pins=None, used=()):
        self.kind, self._one_bit, self._pins, self._used = kind, set(one_bit), pins or {}, set(used)

    def one_bit(self):
        return self._one_bit

    def pins(self):
        return self._pins

    def used_pins(self):
        return self._used


APPLY_CASES = [
    ("invert_condition", "sv", "    if (take && x[3]) begin", "0", "    if (!(take && x[3])) begin"),
    ("invert_condition", "sv", "else if (a) b <= 1'b0; // note", "0", "else if (!(a)) b <= 1'b0; // note"),
    ("swap_relational", "sv", "  q <= a < b;", "0 < >=", "  q <= a >= b;"),
    ("swap_relational", "sv", "  if (word_index <= 9'd4)", "0 <= >", "  if (word_index > 9'd4)"),
    ("swap_relational", "sv", "x = (a == b) || (c != d);", "1 != ==", "x = (a == b) || (c == d);"),
    ("off_by_one", "sv", "  count <= 9'd10;", "0 9'd10 9'd11", "  count <= 9'd11;"),
    ("off_by_one", "sv", "  mask = 32'hFFFF_FFFF;", "0 32'hFFFF_FFFF 32'hFFFF_FFFE", "  mask = 32'hFFFF_FFFE;"),
    ("off_by_one", "sv", "  limit = 6;", "0 6 5", "  limit = 5;"),
    ("plus_one_to_zero", "sv", "  p <= p + 1'b1;", "0", "  p <= p + 1'b0;"),
    ("plus_one_to_zero", "sv", "  n <= n + 9'd1 + 9'd1;", "1", "  n <= n + 9'd1 + 9'd0;"),
    ("swap_ternary", "sv", "  y = s ? a[3:0] : b;", "0", "  y = s ? b : a[3:0];"),
    ("swap_ternary", "sv", "  y = {s ? a : b, c};", "0", "  y = {s ? b : a, c};"),
    ("swap_ternary", "sv", "  y = s ? a : t ? b : c;", "0", "  y = s ? (t ? b : c) : a;"),
    ("stick_bit", "sv", "    full <= valid && !rst;", "1'b0", "    full <= 1'b0;"),
    ("stick_bit", "sv", "  assign ready = !busy;", "1'b1", "  assign ready = 1'b1;"),
    ("drop_term", "sv", "  a = b && c && d;", "1 && right", "  a = b && c;"),
    ("drop_term", "sv", "  a = b && c && d;", "0 && left", "  a = c && d;"),
    ("drop_term", "sv", "  a = b || c && d;", "0 || right", "  a = b;"),
    ("drop_term", "sv", "  a = b || c && d;", "1 && left", "  a = b || d;"),
    ("drop_term", "sv", "  if (x && (y || z)) w <= 1'b1;", "1 || right", "  if (x && (y)) w <= 1'b1;"),
    ("change_frequency", "lpf", 'FREQUENCY NET  "core_clk"         90 MHz;', "90 99",
     'FREQUENCY NET  "core_clk"         99 MHz;'),
    ("change_io_type", "lpf", 'IOBUF PORT  "rgmii0_rxc"    IO_TYPE=LVCMOS25;', "LVCMOS25 LVCMOS33",
     'IOBUF PORT  "rgmii0_rxc"    IO_TYPE=LVCMOS33;'),
    ("change_io_type", "csv", "rgmii0_rxc,A12,LVCMOS25,receive clock, on PCLK", "LVCMOS25 LVCMOS18",
     "rgmii0_rxc,A12,LVCMOS18,receive clock, on PCLK"),
    ("move_pin", "lpf", 'LOCATE COMP "rgmii0_rxc"    SITE "A12";', "A12 B7",
     'LOCATE COMP "rgmii0_rxc"    SITE "B7";'),
    ("move_pin", "csv", "sram0_clk,K2,LVCMOS18,", "K2 L3", "sram0_clk,L3,LVCMOS18,"),
    ("remove_option", "mk", "\t  --textcfg $(CFG) --detailed-timing-report --write $(OUT) \\",
     "0 --detailed-timing-report", "\t  --textcfg $(CFG) --write $(OUT) \\"),
    ("remove_option", "mk", "\t$(BIN) +cases=tests/cases", "0 +cases=tests/cases", "\t$(BIN)"),
]

# Lines on which an operator must find no site
NO_SITE_CASES = [
    ("swap_relational", "sv", "    state <= STATE_IPV4;", None),
    ("off_by_one", "sv", "  ring[write_pointer[10:0]] <= word;", None),
    ("off_by_one", "sv", "  x = {32{bit_in}} & 16'(y);", None),
    ("stick_bit", "sv", "  malformed  = ends_early", Stub("sv", {"malformed"})),
    ("stick_bit", "sv", "  count <= 1'b0;", Stub("sv", {"other"})),
    ("drop_term", "sv", "  malformed = a ||", None),
    ("swap_ternary", "sv", "  y = s ? a", None),
    ("invert_condition", "sv", "  // if (x) y = 1;", None),
    ("remove_option", "mk", "\tmkdir -p $(DIR)", None),
    ("move_pin", "lpf", 'LOCATE COMP "x" SITE "A12";', Stub("lpf", pins={"A12": {"bank": 0}}, used={"A12"})),
]

CLASSIFY_CASES = [
    ((0, False, "6 passed, 0 failed\n", "rtl/a.sv", 5), "ESCAPED"),
    ((2, False, "2849 passed, 3 failed\nmake: *** [x] Error 1\n", "rtl/a.sv", 5), "CAUGHT"),
    ((2, False, "%Error: rtl/a.sv:5:3: syntax error\n", "rtl/a.sv", 5), "CAUGHT"),
    ((2, False, "%Warning-WIDTH: /tmp/c/rtl/a.sv:5:9: width\n", "rtl/a.sv", 5), "CAUGHT"),
    ((2, False, "%Error: rtl/a.sv:9:3: syntax error\n", "rtl/a.sv", 5), "ERROR"),
    ((2, False, "make: *** [flow/x.mk:5: t] Error 1\n", "flow/x.mk", 5), "ERROR"),
    ((2, False, "Segmentation fault\n", "rtl/a.sv", 5), "ERROR"),
    ((None, True, "", "rtl/a.sv", 5), "ERROR"),
]


def self_test():
    passed = failed = 0

    def expect(name, condition, detail=""):
        nonlocal passed, failed
        if condition:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {name} {detail}")

    # Operators on sample lines
    for operator, kind, line, argument, expected in APPLY_CASES:
        try:
            result = apply_fault(line, operator, argument, kind)
        except FaultError as error:
            result = f"error: {error}"
        expect(f"{operator} ({argument}) on '{line.strip()}'", result == expected, f"gave '{result}'")

    # Every applied case must also be offered by the draw
    for operator, kind, line, argument, expected in APPLY_CASES:
        context = Stub(kind, {"full", "ready"}, {"A12": {"bank": 0}, "B7": {"bank": 0},
                                                "K2": {"bank": 6}, "L3": {"bank": 6}}, {"A12", "K2"})
        offered = OPERATORS[operator].sites(line, context)
        expect(f"{operator} offers '{argument}' on '{line.strip()}'", argument in offered, f"offered {offered}")

    for operator, kind, line, context in NO_SITE_CASES:
        offered = OPERATORS[operator].sites(line, context)
        expect(f"{operator} finds no site on '{line.strip()}'", not offered, f"offered {offered}")

    # Arguments that no longer fit the line
    for operator, line, argument in (("swap_relational", "x = a < b;", "0 > <"),
                                     ("off_by_one", "x = 3;", "0 4 5"),
                                     ("stick_bit", "x = 1'b0;", "1'b0"),
                                     ("change_frequency", 'FREQUENCY NET "c" 90 MHz;', "95 99")):
        try:
            OPERATORS[operator].apply(line, argument)
            expect(f"{operator} refuses '{argument}' on '{line}'", False)
        except FaultError:
            expect(f"{operator} refuses '{argument}' on '{line}'", True)

    # One-bit signals and literals
    context = FileContext("x.sv", ["  logic a, b;", "  logic [3:0] c;", "  output logic d,",
                                   "  typedef struct packed {", "    logic e;", "  } f_t;"], "sv")
    expect("one-bit names", context.one_bit() == {"a", "b", "d"}, str(context.one_bit()))
    expect("literal 1'b1 has no +1", shift_literal("1'b1", 1) is None)
    expect("literal 4'b0111 + 1", shift_literal("4'b0111", 1) == "4'b1000")
    expect("literal 10'sd256 - 1", shift_literal("10'sd256", -1) == "10'sd255")

    # Result classification
    for case, expected in CLASSIFY_CASES:
        verdict, _ = classify(*case)
        expect(f"classify {case[2].strip()[:40]!r}", verdict == expected, f"gave {verdict}")

    # Anchors, including a moved file
    tree = {"rtl/a.sv": ["x = 1;", "y = 2;", "x = 1;"], "rtl/b/c.sv": ["z = 3;"]}
    row = {"id": "F001", "file": "rtl/a.sv", "anchor": "x = 1;", "occurrence": "1"}
    expect("anchor copy 1", locate(row, tree, tree.get) == ("rtl/a.sv", 2))
    moved = dict(row, file="rtl/old.sv", anchor="z = 3;", occurrence="0")
    expect("anchor after a move", locate(moved, tree, tree.get) == ("rtl/b/c.sv", 0))
    for name, broken in (("missing anchor", dict(row, anchor="w = 4;")),
                         ("missing copy", dict(row, occurrence="2"))):
        try:
            locate(broken, tree, tree.get)
            expect(name, False)
        except FaultError:
            expect(name, True)

    # Table round trip and draw order
    sample = {"id": "F001", "file": "a.sv", "anchor": 'x = "a, b";', "occurrence": "0",
              "operator": "stick_bit", "argument": "1'b0", "check": "t", "status": "active",
              "reason": "", "draw": "seed 1"}
    text = "\n".join(BANNER) + "\n" + ",".join(COLUMNS) + "\n" + format_rows([sample])
    expect("table round trip", parse_table(text, "sample") == [sample])
    try:
        parse_table(text.replace(",active,", ",equivalent,"), "sample")
        expect("status without a reason refused", False)
    except FaultError:
        expect("status without a reason refused", True)
    lines = ["  if (a < b) x <= 1'b1;", "  y = c ? d : e;", "  // note", "  z <= z + 1'b1;"]
    found = candidates_of("s.sv", lines, "sv", FileContext("s.sv", lines, "sv"), set())
    expect("candidate lines", [c.line for c in found] == [1, 2, 4], str([c.line for c in found]))
    expect("same seed, same draw", pick(found, 2, 7) == pick(found, 2, 7))
    spanned = candidates_of("s.sv", lines, "sv", FileContext("s.sv", lines, "sv"), set(), [(2, 3)])
    expect("candidate lines of a span", [c.line for c in spanned] == [2], str([c.line for c in spanned]))
    expect("span of a pattern", split_span("rtl/a.sv:10-20") == ("rtl/a.sv", (10, 20)))
    expect("pattern without a span", split_span("rtl/*.sv") == ("rtl/*.sv", None))
    try:
        split_span("rtl/a.sv:20-10")
        expect("empty span refused", False)
    except FaultError:
        expect("empty span refused", True)

    print(f"self-test: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Draw planted faults and check that their checks catch them.")
    parser.add_argument("--self-test", action="store_true", help="test the operators on sample lines")
    parser.add_argument("--table", default=TABLE)
    commands = parser.add_subparsers(dest="command")
    drawing = commands.add_parser("draw", help="append rows drawn at random to the table")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--check", required=True, help="make target that must fail on each row")
    drawing.add_argument("--files", nargs="+", required=True,
                         help="globs relative to the repository, each optionally with :FIRST-LAST lines")
    checking = commands.add_parser("check", help="plant each active row in a copy and run its check")
    checking.add_argument("--row", action="append", help="row id, repeatable")
    checking.add_argument("--timeout", type=float, default=600, help="seconds allowed for one check")
    checking.add_argument("--jobs", type=int, default=1, help="checks run side by side, each in its own copy")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test()
    if arguments.command is None:
        parser.error("give draw, check or --self-test")
    try:
        return draw(arguments) if arguments.command == "draw" else check(arguments)
    except FaultError as error:
        print(f"faults: {error}", file=sys.stderr)
        print("faults: 0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
