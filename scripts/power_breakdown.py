#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Unparsed(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Unparsed(f"{path}: no such file")
    return path


def open_text(path):
    need(path)
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# INSTANCE POWER
def read_instances(path):
    rows = []
    with open_text(path) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Unparsed(f"{path}:1: unexpected header {header!r}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unparsed(f"{path}:{number}: {len(fields)} fields in {line.strip()!r}")
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                raise Unparsed(f"{path}:{number}: not a number in {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Unparsed(f"{path}:{number}: the parts do not add up to the total")
            rows.append({"name": fields[0], "cell": fields[1], "internal": internal,
                         "switching": switching, "leakage": leakage, "total": total})
    if not rows:
        raise Unparsed(f"{path}: no instances")
    return rows


# MACRO LIBERTY
# A small reader of Liberty groups, enough for the macro views.
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text, path):
    position = 0
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unparsed(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token)
    return tokens


def liberty_group(tokens, index, path):
    """Reads the body after '{' up to its '}'; returns (attributes, groups, next index)."""
    attributes, groups = {}, []
    while True:
        if index >= len(tokens):
            raise Unparsed(f"{path}: a group is not closed")
        name = tokens[index]
        if name == "}":
            return attributes, groups, index + 1
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            attributes[name] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        elif following == "(":
            end = index + 2
            arguments = []
            while end < len(tokens) and tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(tokens[end].strip('"'))
                end += 1
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                body_attributes, body_groups, end = liberty_group(tokens, end + 1, path)
                groups.append((name, arguments, body_attributes, body_groups))
            else:
                attributes.setdefault(name, []).append(arguments)
                if end < len(tokens) and tokens[end] == ";":
                    end += 1
            index = end
        else:
            raise Unparsed(f"{path}: unexpected {name!r} {following!r}")


def read_macro_liberty(path):
    with open_text(path) as handle:
        tokens = liberty_tokens(handle.read(), path)
    if len(tokens) < 5 or tokens[0] != "library" or tokens[4] != "{":
        raise Unparsed(f"{path}: not a Liberty library")
    attributes, groups, _ = liberty_group(tokens, 5, path)

    # Internal energy is in capacitance times voltage squared.
    capacitance = attributes.get("capacitive_load_unit", [[]])[0]
    voltage = attributes.get("voltage_unit", "")
    if capacitance != ["1", "pf"] or voltage != "1V":
        raise Unparsed(f"{path}: units {capacitance} and {voltage!r}, expected 1 pF and 1 V")

    cells = {}
    for kind, arguments, cell_attributes, cell_groups in groups:
        if kind != "cell":
            continue
        clock_pins = {}
        for pin_kind, pin_arguments, pin_attributes, pin_groups in cell_groups:
            if pin_kind != "pin" or pin_attributes.get("clock") != "true":
                continue
            energy = {}
            for group_kind, _, _, power_groups in pin_groups:
                if group_kind != "internal_power":
                    continue
                for edge, _, table_attributes, _ in power_groups:
                    values = [float(value) for row in table_attributes.get("values", [])
                              for item in row for value in item.split(",") if value.strip()]
                    if not values:
                        raise Unparsed(f"{path}: {arguments[0]}/{pin_arguments[0]} {edge} has no values")
                    if max(values) != min(values):
                        raise Unparsed(f"{path}: {arguments[0]}/{pin_arguments[0]} {edge} depends on the slew")
                    energy[edge] = values[0]
            if set(energy) != {"rise_power", "fall_power"}:
                raise Unparsed(f"{path}: clock pin {arguments[0]}/{pin_arguments[0]} lacks rise or fall energy")
            clock_pins[pin_arguments[0]] = energy
        cells[arguments[0]] = clock_pins
    return cells


# KIT LIBERTY
# Pin directions and the kind of each standard cell, read line by line.
def read_kit_cells(paths):
    cells = {}
    cell = pin = None
    for path in paths:
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "clock_pins": set(), "kind": "logic"})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    cell["pins"].setdefault(pin, None)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?\s*;', line)
                if match and pin is not None and cell["pins"][pin] is None:
                    cell["pins"][pin] = match.group(1)
                    continue
                if re.match(r'\s*clock\s*:\s*true\s*;', line) and pin is not None:
                    cell["clock_pins"].add(pin)
                elif re.match(r'\s*clock_gating_integrated_cell\s*:', line):
                    cell["kind"] = "clock_gate"
                elif re.match(r'\s*(ff|latch)\s*\(', line) and cell["kind"] == "logic":
                    cell["kind"] = "register"
    return cells


# NETLIST
NETLIST_TOKEN = re.compile(r"(\s+|//[^\n]*|/\*.*?\*/)|(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;=:])|(.)", re.S)


def netlist_statements(path):
    with open_text(path) as handle:
        text = handle.read()
    line = 1
    statement = []
    for match in NETLIST_TOKEN.finditer(text):
        blank, token, other = match.groups()
        if blank is not None:
            line += blank.count("\n")
            continue
        if other is not None:
            raise Unparsed(f"{path}:{line}: cannot read {text[match.start():match.start() + 30]!r}")
        if token.startswith("\\"):
            token = token[1:]
        statement.append(token)
        if token == ";" or token == "endmodule":
            yield statement, line
            statement = []
    if statement:
        raise Unparsed(f"{path}: text after the last statement")


def net_list(tokens, path, line):
    """Nets of one connection: a name, a bit of a bus, a constant or a concatenation."""
    nets, index = [], 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
        elif re.match(r"\d+'", token):
            nets.append(None)
            index += 1
        elif tokens[index + 1:index + 2] == ["["]:
            if tokens[index + 3:index + 4] != ["]"] or not tokens[index + 2].isdigit():
                raise Unparsed(f"{path}:{line}: part-select in {' '.join(tokens)}")
            nets.append(f"{token}[{tokens[index + 2]}]")
            index += 4
        elif re.match(r"[^\W\d]|\w", token):
            nets.append(token)
            index += 1
        else:
            raise Unparsed(f"{path}:{line}: cannot read connection {' '.join(tokens)}")
    return nets


def read_netlist(path):
    instances = {}
    aliases = []
    ports = set()
    ended = False
    for statement, line in netlist_statements(path):
        head = statement[0]
        if ended:
            raise Unparsed(f"{path}:{line}: text after endmodule")
        if head == "endmodule":
            ended = True
        elif head == "module":
            continue
        elif head in ("input", "output", "inout", "wire"):
            if head != "wire":
                names = [token for token in statement[1:-1] if token not in (",",)]
                if names and names[0] == "[":
                    names = names[names.index("]") + 1:]
                ports.update(names)
        elif head == "assign":
            if len(statement) < 5 or "=" not in statement:
                raise Unparsed(f"{path}:{line}: cannot read {' '.join(statement)}")
            split = statement.index("=")
            left = net_list(statement[1:split], path, line)
            right = net_list(statement[split + 1:-1], path, line)
            if len(left) != len(right):
                raise Unparsed(f"{path}:{line}: widths differ in {' '.join(statement)}")
            aliases.extend(zip(left, right))
        elif len(statement) >= 4 and statement[2] == "(":
            cell, name = statement[0], statement[1]
            pins = {}
            index = 3
            while statement[index] != ")":
                if statement[index] == ",":
                    index += 1
                    continue
                if statement[index] != "." or statement[index + 2] != "(":
                    raise Unparsed(f"{path}:{line}: cannot read the pins of {name}")
                pin = statement[index + 1]
                depth, end = 1, index + 3
                while depth:
                    depth += {"(": 1, ")": -1}.get(statement[end], 0)
                    end += 1
                pins[pin] = net_list(statement[index + 3:end - 1], path, line)
                index = end
            if statement[index + 1] != ";":
                raise Unparsed(f"{path}:{line}: text after the pins of {name}")
            instances[name] = {"cell": cell, "pins": pins}
        else:
            raise Unparsed(f"{path}:{line}: cannot read {' '.join(statement[:6])}")
    if not ended:
        raise Unparsed(f"{path}: no endmodule")
    return instances, aliases, ports


# CLOCK NETS
# From each clock port, through every cell that is not a register, up to
# clock pins. A clock gate passes its clock on and counts as a tree cell.
def trace_clock_tree(instances, aliases, kit, macro_cells, clock_ports, path):
    joined = {}
    for left, right in aliases:
        if left is not None and right is not None:
            joined.setdefault(left, set()).add(right)
            joined.setdefault(right, set()).add(left)
    loads = {}
    for name, instance in instances.items():
        cell = instance["cell"]
        if cell in macro_cells:
            directions = None
        elif cell in kit:
            directions = kit[cell]["pins"]
        else:
            raise Unparsed(f"{path}: cell {cell} of {name} is in no Liberty file")
        for pin, nets in instance["pins"].items():
            if directions is not None and directions.get(pin) not in ("input", "output", "inout"):
                raise Unparsed(f"{path}: {cell} has no signal pin {pin} in Liberty ({name})")
            if directions is None or directions[pin] == "input":
                for net in nets:
                    if net is not None:
                        loads.setdefault(net, []).append((name, pin))

    tree = {}
    sinks = {"register": set(), "macro": set()}
    for port in clock_ports:
        seen = set()
        pending = [port]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            pending.extend(joined.get(net, ()))
            for name, pin in loads.get(net, ()):
                instance = instances[name]
                cell = instance["cell"]
                if cell in macro_cells:
                    sinks["macro"].add((name, pin))
                    continue
                kind = kit[cell]["kind"]
                if kind == "register":
                    sinks["register"].add((name, pin))
                    continue
                if kind == "clock_gate" and pin not in kit[cell]["clock_pins"]:
                    continue
                tree.setdefault(name, set()).add(port)
                for out_pin, nets in instance["pins"].items():
                    if kit[cell]["pins"][out_pin] == "output":
                        pending.extend(net for net in nets if net is not None)
    return tree, sinks


def read_activity(path, wanted):
    density = {}
    trailer = {
        "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
        "foreach object $objects {",
        "set name [string map {\\\\ {} / .} [get_full_name $object]]",
        "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
        "}",
    }
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open_text(path) as handle:
        for number, line in enumerate(handle, start=1):
            match = pattern.match(line.strip())
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    try:
                        density[name] = float(match.group(2))
                    except ValueError:
                        raise Unparsed(f"{path}:{number}: not a number in {line.strip()!r}")
            elif line.strip() not in trailer:
                raise Unparsed(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
    missing = sorted(wanted - set(density))
    if missing:
        raise Unparsed(f"{path}: no activity for {', '.join(missing)}")
    return density


def group_of(name):
    for pattern, label in ((r"u_data_bank\.u_bank(\d)$", "data bank {}"),
                           (r"u_tag_ram\.u_way(\d)$", "tag array {}"),
                           (r"u_(fill|wb)_fifo\.", "{} FIFO")):
        match = re.search(pattern, name)
        if match:
            return label.format(match.group(1))
    return name


def main():
    parser = argparse.ArgumentParser(description="Splits a sign-off power run into macro clock pins, "
                                     "clock tree, registers and logic.")
    parser.add_argument("power", help="sign-off power folder (instances.tsv, macro*.lib)")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff/hsb.limits.toml"))
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--activity", help="default: activity/activity.tcl beside the power folder")
    parser.add_argument("--netlist", help="default: layout/final.v beside the power folder")
    parser.add_argument("--report", help="default: report.json above the power folder")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    arguments = parser.parse_args()

    power = os.path.abspath(arguments.power)
    run = os.path.dirname(power)
    activity_path = arguments.activity or os.path.join(run, "activity/activity.tcl")
    netlist_path = arguments.netlist or os.path.join(run, "layout/final.v")
    report_path = arguments.report or os.path.join(run, "report.json")

    # INPUTS
    rows = read_instances(os.path.join(power, "instances.tsv"))
    with open(need(arguments.limits), "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not macro_mw:
        raise Unparsed(f"{arguments.limits}: no [power] macro_mw")
    with open(need(arguments.design)) as handle:
        clock_ports = [clock["port"] for clock in json.load(handle)["clocks"]]
    with open(need(report_path)) as handle:
        figures = json.load(handle)["figures"]
    if "power_mw" not in figures:
        raise Unparsed(f"{report_path}: no power_mw figure")

    macro_libs = sorted(glob.glob(os.path.join(power, "macro*.lib")))
    if not macro_libs:
        raise Unparsed(f"{power}: no macro*.lib")
    macro_cells = {}
    for path in macro_libs:
        macro_cells.update(read_macro_liberty(path))
    for cell in macro_mw:
        if cell not in macro_cells:
            raise Unparsed(f"no Liberty view of macro {cell} in {power}")

    kit_libs = sorted(glob.glob(os.path.join(arguments.platform, "lib/NLDM/asap7sc7p5t_*_TT_*.lib*")))
    if not kit_libs:
        raise Unparsed(f"no kit Liberty under {arguments.platform}/lib/NLDM")
    kit = read_kit_cells(kit_libs)

    instances, aliases, _ = read_netlist(need(netlist_path))
    tree, sinks = trace_clock_tree(instances, aliases, kit, macro_cells, clock_ports, netlist_path)

    # MACRO CLOCK PINS
    # Each clock edge costs the Liberty energy of its direction, whatever the
    # chip enable. The pin's transitions come from the activity of the run,
    # taken half rising and half falling.
    macros = [row for row in rows if row["cell"] in macro_cells]
    wanted = {f"{row['name']}.{pin}" for row in macros for pin in macro_cells[row["cell"]]}
    density = read_activity(need(activity_path), wanted)
    for row in macros:
        row["clock"] = 0.0
        row["rates"] = []
        row["fixed"] = macro_mw.get(row["cell"], 0.0)
        for pin, energy in sorted(macro_cells[row["cell"]].items()):
            edges = density[f"{row['name']}.{pin}"]
            row["clock"] += edges / 2 * (energy["rise_power"] + energy["fall_power"]) * 1e-12 * 1e3
            row["rates"].append(f"{edges / 2e9:.4f}")
        row["data"] = row["internal"] + row["switching"] - row["clock"]
        if row["data"] < -1e-6:
            raise Unparsed(f"{row['name']}: clock pin part {row['clock']:.4f} mW exceeds its dynamic power")

    # CATEGORIES
    kit_names = set(kit)
    groups = {}
    unplaced = []
    for row in rows:
        cell = row["cell"]
        if cell in macro_cells:
            continue
        # Tap, filler and decap cells have no Liberty view, no signal pin and no power.
        if cell not in kit_names:
            if row["name"] in instances or row["total"] != 0.0:
                raise Unparsed(f"instances.tsv: cell {cell} of {row['name']} is in no Liberty file")
            label = "tap, filler and decap cells"
        elif row["name"] not in instances:
            unplaced.append(row["name"])
            continue
        elif row["name"] in tree:
            label = "clock tree cells"
        elif kit[cell]["kind"] in ("register", "clock_gate"):
            label = "registers"
        else:
            label = "logic"
        row["label"] = label
        groups.setdefault(label, []).append(row)
    if unplaced:
        raise Unparsed(f"{len(unplaced)} instances of instances.tsv are not in {netlist_path}, such as {unplaced[0]}")

    def total(selected, part):
        return sum(row[part] for row in selected)

    fixed = total(macros, "fixed")
    cells = [row for row in rows if row["cell"] not in macro_cells]
    leakage = total(rows, "leakage")
    summary = [
        ("macro clock pins", total(macros, "clock"), len(macros)),
        ("macro data pins", total(macros, "data"), len(macros)),
        ("macro fixed figures", fixed, len(macros)),
        ("clock tree cells", total(groups.get("clock tree cells", []), "internal")
         + total(groups.get("clock tree cells", []), "switching"), len(groups.get("clock tree cells", []))),
        ("registers", total(groups.get("registers", []), "internal")
         + total(groups.get("registers", []), "switching"), len(groups.get("registers", []))),
        ("logic", total(groups.get("logic", []), "internal")
         + total(groups.get("logic", []), "switching"), len(groups.get("logic", []))),
        ("leakage, every instance", leakage, len(rows)),
    ]
    whole = total(rows, "total") + fixed

    # REPORT
    print(f"power folder {power}")
    print(f"sign-off power_mw {figures['power_mw']:.3f}, workload_ns {figures.get('workload_ns', float('nan')):.3f}")
    print()
    print("Macro clock pins: the Liberty energy of each clock edge times the pin's edge rate in the")
    print("activity of the run (half of the transitions rising, half falling). Macro data pins are")
    print("the macro's internal and switching power less that part. Fixed figures are the limits'")
    print("[power] macro_mw, which sign-off adds to each macro instance. Clock GHz is the edge rate")
    print("of each clock pin (rclk before wclk).")
    for cell, pins in sorted(macro_cells.items()):
        for pin, energy in sorted(pins.items()):
            print(f"  {cell}/{pin}: {energy['rise_power']:.3f} pJ rising, {energy['fall_power']:.3f} pJ falling")
    print()
    print(f"{'part':<28}{'mW':>10}{'share':>8}{'instances':>11}")
    for label, value, count in summary:
        print(f"{label:<28}{value:>10.3f}{100 * value / whole:>7.1f}%{count:>11}")
    print(f"{'total':<28}{whole:>10.3f}{100.0:>7.1f}%{len(rows):>11}")
    print()
    print("Leakage by part (mW): macros {:.3f}, clock tree cells {:.3f}, registers {:.3f}, logic {:.3f}, "
          "tap, filler and decap cells {:.3f}".format(
              total(macros, "leakage"), *(total(groups.get(label, []), "leakage") for label in
                                          ("clock tree cells", "registers", "logic", "tap, filler and decap cells"))))
    print(f"Clock tree: traced from {', '.join(clock_ports)} to {len(sinks['register'])} register and "
          f"{len(sinks['macro'])} macro clock pins")

    # CLOCK TREE BY DOMAIN AND KIND
    print()
    print(f"{'clock tree cells, by source':<44}{'dynamic mW':>12}{'leakage mW':>12}{'cells':>7}")
    macro_clock_nets = {net for instance in instances.values() if instance["cell"] in macro_cells
                        for pin in macro_cells[instance["cell"]] for net in instance["pins"].get(pin, [])}
    split = {}
    for row in groups.get("clock tree cells", []):
        cell = row["cell"]
        kind = ("clock gates" if kit[cell]["kind"] == "clock_gate" else
                "buffers and inverters" if re.match(r"(BUF|INV|HB)", cell) else "muxes and other gates")
        driven = {net for pin, nets in instances[row["name"]]["pins"].items()
                  if kit[cell]["pins"][pin] == "output" for net in nets}
        key = ("+".join(sorted(tree[row["name"]])), kind)
        split.setdefault(key, []).append(row)
        if driven & macro_clock_nets:
            split.setdefault(("  of which drive a macro clock pin", ""), []).append(row)
    for (source, kind), selected in sorted(split.items(), key=lambda item: (item[0][0].startswith(" "), item[0])):
        label = f"{source} {kind}".rstrip()
        print(f"{label:<44}{total(selected, 'internal') + total(selected, 'switching'):>12.3f}"
              f"{total(selected, 'leakage'):>12.3f}{len(selected):>7}")

    # MACROS ONE BY ONE
    print()
    print(f"{'macro':<16}{'instance':<34}{'clock pins':>11}{'data pins':>10}{'leakage':>9}{'fixed':>7}{'total':>8}"
          f"  clock GHz")
    for row in sorted(macros, key=lambda row: (group_of(row["name"]).split()[0] != "data", group_of(row["name"]))):
        print(f"{group_of(row['name']):<16}{row['name']:<34}{row['clock']:>11.3f}{row['data']:>10.3f}"
              f"{row['leakage']:>9.3f}{row['fixed']:>7.3f}{row['total'] + row['fixed']:>8.3f}  {' '.join(row['rates'])}")
    for kind, cell in (("8 data banks", "fakeram_256x128"), ("4 tag arrays", "fakeram7_64x28"),
                       ("2 FIFOs", "fakeregfile_128x64")):
        selected = [row for row in macros if row["cell"] == cell]
        print(f"{kind:<50}{total(selected, 'clock'):>11.3f}{total(selected, 'data'):>10.3f}"
              f"{total(selected, 'leakage'):>9.3f}{total(selected, 'fixed'):>7.3f}"
              f"{total(selected, 'total') + total(selected, 'fixed'):>8.3f}")

    # LARGEST INSTANCES
    print()
    print("Ten largest instances (mW; a macro's total includes its fixed figure)")
    ranked = sorted(rows, key=lambda row: row["total"] + row.get("fixed", 0.0), reverse=True)
    for row in ranked[:10]:
        label = "macro" if row["cell"] in macro_cells else row["label"]
        print(f"  {row['total'] + row.get('fixed', 0.0):8.3f}  {row['cell']:<22} {row['name']}  ({label})")
    print()
    print("Ten largest standard cells (mW)")
    for row in [row for row in ranked if row["cell"] not in macro_cells][:10]:
        print(f"  {row['total']:8.3f}  {row['cell']:<22} {row['name']}  ({row['label']})")

    # AGREEMENT WITH SIGN-OFF
    # Sign-off's own groups, with leakage and fixed figures inside them.
    def group(label):
        selected = groups.get(label, [])
        return total(selected, "total")

    pairs = [
        ("power_mw", whole),
        ("macro_power_mw", total(macros, "total") + fixed),
        ("clock_power_mw", group("clock tree cells")),
        ("sequential_power_mw", group("registers")),
        ("combinational_power_mw", group("logic") + group("tap, filler and decap cells")),
    ]
    print()
    print(f"{'sign-off figure':<24}{'sign-off':>10}{'parts':>10}")
    status = 0
    for figure, value in pairs:
        if figure not in figures:
            print(f"FAIL power_breakdown: {report_path} has no {figure}")
            return 1
        print(f"{figure:<24}{figures[figure]:>10.3f}{value:>10.3f}")
        if abs(figures[figure] - value) > 0.01:
            print(f"FAIL power_breakdown: the parts give {value:.3f} mW for {figure}, sign-off {figures[figure]:.3f} mW")
            status = 1
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unparsed as error:
        print(f"FAIL power_breakdown: {error}")
        sys.exit(1)
