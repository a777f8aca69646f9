#!/usr/bin/env python3
# =============================================================================
# netlist_probes.py : bench probes and binds for the flattened netlist
# =============================================================================

import argparse
import json
import os
import re
import sys

DUT = "tb_top.dut."
TOP = "beadwork_top"
KEYWORDS = {"bit", "logic", "signed", "unsigned"}


def design_section(text):
    """Lines of the header that apply to the design, not to the stand-in."""
    match = re.search(r"^`ifdef TB_STANDIN\n.*?^`else\n(.*?)^`endif", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ValueError("no `ifdef TB_STANDIN ... `else ... `endif block")
    return match.group(1)


def logical_lines(section):
    """Lines with their continuations joined."""
    joined = []
    pending = ""
    for line in section.splitlines():
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        joined.append(pending + line)
        pending = ""
    if pending:
        joined.append(pending)
    return joined


# -----------------------------------------------------------------------------
# Netlist names
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, verilog, netlist_json, file_list):
        with open(verilog) as handle:
            text = handle.read()
        declared = set(match.lstrip("\\") for match in re.findall(
            r"^\s*(?:wire|reg|input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)", text, re.MULTILINE))

        with open(netlist_json) as handle:
            design = json.load(handle)
        tops = [module for module in design["modules"].values()
                if module.get("attributes", {}).get("top") not in (None, 0, "0")]
        if len(tops) != 1:
            raise ValueError(f"{netlist_json}: {len(tops)} top modules")
        module = tops[0]
        self.widths = {name: len(net["bits"]) for name, net in module["netnames"].items() if name in declared}

        # Source file of the cell that drives each bit
        self.driver_file = {}
        for cell in module["cells"].values():
            source = cell.get("attributes", {}).get("src", "").split("|", 1)[0].split(":", 1)[0]
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        if not isinstance(bit, str):
                            self.driver_file[bit] = os.path.normpath(source) if source else ""
        self.bits = {name: [b for b in net["bits"] if not isinstance(b, str)]
                     for name, net in module["netnames"].items()}

        self.module_files = {}
        with open(file_list) as handle:
            for line in handle:
                path = line.split("//", 1)[0].strip()
                if path and os.path.exists(path):
                    with open(path) as source:
                        for name in re.findall(r"^\s*module\s+(\w+)", source.read(), re.MULTILINE):
                            self.module_files[name] = os.path.normpath(path)

    def instances(self, module, signal):
        """Paths of the instances of a module, found by the flops behind one of its signals."""
        if module not in self.module_files:
            raise ValueError(f"module {module} is in no file of the design")
        found = set()
        for name, bits in self.bits.items():
            if not name.endswith("." + signal) or name not in self.widths:
                continue
            if any(self.driver_file.get(bit) == self.module_files[module] for bit in bits):
                found.add(name[:-len(signal) - 1])
        return sorted(found)

    def reference(self, name):
        """Expression naming a netlist signal from the scope of the netlist top."""
        base, select = re.match(r"^(.*?)((?:\[\d+(?::\d+)?\])?)$", name).groups()
        if base not in self.widths:
            if name in self.widths:
                base, select = name, ""
            else:
                raise ValueError(f"'{base}' is not a wire of the netlist, so synthesis removed or renamed it")
        if re.match(r"^\w+$", base):
            return base + select
        return f"\\{base} {select}"


def convert_probe(value, parameter, netlist):
    if DUT not in value:
        return value
    paths = re.findall(re.escape(DUT) + r"([A-Za-z0-9_.\[\]]+)", value)
    if len(paths) != 1 or value.strip() != DUT + paths[0]:
        raise ValueError(f"cannot map '{value.strip()}'")
    path = paths[0]
    if parameter and f"[{parameter}]" in path:
        # A lane index inside an escaped name is not substituted, so each
        # lane gets a name of its own
        names = [DUT + netlist.reference(path.replace(f"[{parameter}]", f"[{lane}]")) for lane in (1, 0)]
        return f"(({parameter}) ? {names[0]} : {names[1]})"
    return DUT + netlist.reference(path)


def convert_binds(value, netlist, skipped):
    """Each bind to an RTL module becomes one bind per instance to the netlist top."""
    binds = []
    pattern = re.compile(r"bind\s+(\w+)\s+(\w+)\s*#\(\s*\.(\w+)\((.*?)\)\s*\)\s*(\w+)\s*\((.*?)\)\s*;")
    consumed = pattern.sub("", value).strip()
    if consumed:
        raise ValueError(f"cannot parse bind text '{consumed[:60]}'")
    for module, checker, parameter, _, name, connections in pattern.findall(value):
        ports = re.findall(r"\.(\w+)\(([^()]*)\)", connections)
        value_port = dict(ports).get("value", "").strip()
        if not re.match(r"^\w+$", value_port):
            raise ValueError(f"bind of {module} has no plain value signal")
        if f"{module}.{value_port}" in skipped:
            skipped[f"{module}.{value_port}"] = True
            continue
        instances = netlist.instances(module, value_port)
        if not instances:
            raise ValueError(f"no instance of {module} found in the netlist")
        for instance in instances:
            def local(match):
                word = match.group(0)
                if word in KEYWORDS:
                    return word
                return netlist.reference(f"{instance}.{word}")
            mapped = [(port, re.sub(r"\b[A-Za-z_]\w*\b", local, expression)) for port, expression in ports]
            width = netlist.widths[f"{instance}.{value_port}"]
            connected = ", ".join(f".{port}({expression})" for port, expression in mapped)
            binds.append(f"bind {TOP} {checker} #(.{parameter}({width})) \\{instance}.{name} ({connected});")
    return binds


def main():
    parser = argparse.ArgumentParser(description="Write the bench probe header for the netlist.")
    parser.add_argument("--probes", required=True, help="probe header of the RTL bench")
    parser.add_argument("--netlist", required=True, help="Verilog netlist from write_verilog")
    parser.add_argument("--json", required=True, help="JSON netlist with the RTL names")
    parser.add_argument("--files", required=True, help="file list of the design")
    parser.add_argument("--output", required=True)
    parser.add_argument("--skip-bind", action="append", default=[],
                        help="module.signal of a bind whose register synthesis removes")
    parser.add_argument("--absent", action="append", default=[],
                        help="probe that synthesis removes, tied low and marked unbound by its _BOUND define")
    arguments = parser.parse_args()

    try:
        with open(arguments.probes) as handle:
            section = design_section(handle.read())
        netlist = Netlist(arguments.netlist, arguments.json, arguments.files)
        skipped = {name: False for name in arguments.skip_bind}
        lines = []
        for line in logical_lines(section):
            match = re.match(r"^`define\s+(\w+)(\((\w+)\))?\s*(.*)$", line)
            if not match:
                lines.append(line)
                continue
            name, parameter, value = match.group(1), match.group(3), match.group(4).strip()
            if name == "TB_GRAY_BINDS":
                binds = convert_binds(value, netlist, skipped) if value else []
                lines.append("`define TB_GRAY_BINDS" + "".join(f" \\\n  {bind}" for bind in binds))
                continue
            if name in arguments.absent:
                lines.append(f"`define {name}{match.group(2) or ''} 1'b0")
                continue
            if name.endswith("_BOUND") and name[:-len("_BOUND")] in arguments.absent:
                lines.append(f"`define {name} 1'b0")
                continue
            converted = convert_probe(value, parameter, netlist)
            lines.append(f"`define {name}{match.group(2) or ''} {converted}".rstrip())
    except (OSError, ValueError, KeyError) as error:
        print(f"netlist probes: {error}", file=sys.stderr)
        return 1
    # An absent probe needs its _BOUND define, so that the checker knows
    defined = {re.match(r"^`define\s+(\w+)", line).group(1) for line in lines if line.startswith("`define")}
    unknown = [name for name in arguments.absent if name not in defined or name + "_BOUND" not in defined]
    if unknown:
        print(f"netlist probes: --absent names no probe with a _BOUND define: {', '.join(sorted(unknown))}",
              file=sys.stderr)
        return 1
    unused = sorted(name for name, found in skipped.items() if not found)
    if unused:
        print(f"netlist probes: --skip-bind names no bind: {', '.join(unused)}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        handle.write("// probes.svh : bench probes of the flattened netlist, written by\n")
        handle.write("// tb/netlist/netlist_probes.py from tb/top/probes.svh\n\n")
        handle.write("\n".join(lines).strip() + "\n")
    print(f"netlist probes: {sum(line.count('bind ') for line in lines)} binds, header {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
