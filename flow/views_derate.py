#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from decimal import Decimal, InvalidOperation, ROUND_HALF_UP

PLACES = Decimal("0.001")
EARLY_NOTE = "/* Early times stand in the groups with an sdf_cond. */"
PATH_FIELDS = ["port", "clocks", "sources", "roots", "launch", "worst_starts", "other_starts", "data_macros",
               "clock_macros", "data_lib_cells", "clock_lib_cells"]
CHECK_TYPES = {"setup_rising", "hold_rising", "min_pulse_width", "minimum_period",
               "min_clock_tree_path", "max_clock_tree_path"}
ARC_ATTRIBUTES = {"related_pin", "timing_type", "sdf_cond"}
ARC_TABLES = ["cell_rise", "rise_transition", "cell_fall", "fall_transition"]


class StepError(Exception):
    pass


def number(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise StepError(f"cannot parse {where}: '{text}' is not a number")
    if not value.is_finite():
        raise StepError(f"cannot parse {where}: '{text}' is not a number")
    return value


# derates of the constraints
def tcl_words(text, where):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "[":
            end = text.find("]", position)
            if end < 0:
                raise StepError(f"cannot parse {where}: unclosed bracket")
            words.append(text[position:end + 1])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


def lib_cell_patterns(word, where):
    match = re.fullmatch(r"\[get_lib_cells\s+(?:\{([^{}]*)\}|([^\s{}\[\]]+))\s*\]", word)
    if not match:
        raise StepError(f"cannot parse {where}: objects {word} are not get_lib_cells")
    patterns = (match.group(1) if match.group(1) is not None else match.group(2)).split()
    if not patterns:
        raise StepError(f"cannot parse {where}: no library cells named")
    return patterns


def read_derates(path):
    commands = []
    pending = None
    for number_of_line, line in enumerate(open(path).read().splitlines(), 1):
        if pending is None:
            pending = [number_of_line, ""]
        if line.endswith("\\"):
            pending[1] += line[:-1] + " "
            continue
        pending[1] += line
        commands.append(tuple(pending))
        pending = None
    if pending is not None:
        commands.append(tuple(pending))
    derates = []
    for number_of_line, line in commands:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if "timing_derate" in words[0]:
            if words[0] != "set_timing_derate":
                raise StepError(f"cannot parse {path} line {number_of_line}: {line.strip()}")
        elif "set_timing_derate" in line:
            raise StepError(f"cannot parse {path} line {number_of_line}: {line.strip()}")
        else:
            continue
        where = f"{path} line {number_of_line} ({line.strip()})"
        flags = set()
        factor = None
        patterns = None
        for word in tcl_words(line.strip(), where)[1:]:
            if word in ("-early", "-late", "-rise", "-fall", "-clock", "-data",
                        "-cell_delay", "-net_delay", "-cell_check"):
                flags.add(word[1:])
            elif word.startswith("["):
                if patterns is not None:
                    raise StepError(f"cannot parse {where}: two object lists")
                patterns = lib_cell_patterns(word, where)
            elif factor is None and re.fullmatch(r"[0-9]*\.?[0-9]+", word):
                factor = number(word, where)
            else:
                raise StepError(f"cannot parse {where}: '{word}'")
        sides = flags & {"early", "late"}
        if len(sides) != 1:
            raise StepError(f"cannot parse {where}: it needs exactly one of -early and -late")
        if factor is None or factor <= 0:
            raise StepError(f"cannot parse {where}: no positive factor")
        kinds = flags & {"cell_delay", "net_delay", "cell_check"}
        if not kinds:
            kinds = {"cell_delay", "net_delay"} if patterns is None else {"cell_delay"}
        if patterns is not None:
            kinds.discard("net_delay")
        derates.append({
            "side": sides.pop(),
            "kinds": kinds,
            "paths": (flags & {"clock", "data"}) or {"clock", "data"},
            "edges": (flags & {"rise", "fall"}) or {"rise", "fall"},
            "patterns": patterns,
            "factor": factor,
        })
    if not derates:
        raise StepError(f"{path} has no set_timing_derate line")
    return derates


def matches(pattern, lib_cell):
    if "/" in pattern:
        return fnmatch.fnmatchcase(lib_cell, pattern)
    return fnmatch.fnmatchcase(lib_cell.split("/")[-1], pattern)


def delay_factor(derates, side, kind, path, edge, lib_cell=None):
    # a library cell's own derate wins over the design's, whichever line comes last
    design = Decimal(1)
    own = None
    for derate in derates:
        if derate["side"] != side or kind not in derate["kinds"] or path not in derate["paths"] \
                or edge not in derate["edges"]:
            continue
        if derate["patterns"] is None:
            design = derate["factor"]
        elif lib_cell is not None and any(matches(pattern, lib_cell) for pattern in derate["patterns"]):
            own = derate["factor"]
    return design if own is None else own


def own_derate_cells(derates, lib_cells):
    return sorted(cell for cell in lib_cells
                  if any(derate["patterns"] and any(matches(pattern, cell) for pattern in derate["patterns"])
                         for derate in derates))


# path table of the routed block
def read_paths(path):
    entries = {}
    lines = open(path).read().splitlines()
    header = [line for line in lines if not line.startswith("#")][:1]
    if header != ["\t".join(PATH_FIELDS)]:
        raise StepError(f"cannot parse {path}: the header is not {' '.join(PATH_FIELDS)}")
    seen_header = False
    for number_of_line, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        if not seen_header:
            seen_header = True
            continue
        fields = line.split("\t")
        if len(fields) != len(PATH_FIELDS) or not all(fields):
            raise StepError(f"cannot parse {path} line {number_of_line}: {len(fields)} fields")
        entry = {name: ([] if value == "-" else value.split()) for name, value in zip(PATH_FIELDS[1:], fields[1:])}
        if fields[0] in entries:
            raise StepError(f"cannot parse {path} line {number_of_line}: {fields[0]} listed twice")
        entries[fields[0]] = entry
    return entries


# liberty model
GROUP_OPEN = re.compile(r"\s*([A-Za-z_]\w*)\s*\((.*)\)\s*\{\s*$")
GROUP_CLOSE = re.compile(r"\s*\}\s*$")
SIMPLE = re.compile(r"\s*([A-Za-z_]\w*)\s*:\s*(.*?)\s*;\s*$")
COMPLEX = re.compile(r"\s*([A-Za-z_]\w*)\s*\(.*\)\s*;\s*$")
COMMENT = re.compile(r"\s*/\*.*\*/\s*$")
VALUES_LINE = re.compile(r'(\s*(?:values\s*\(\s*)?)"([^"]*)"(\s*(?:,\s*\\|\)\s*;))\s*$')


def read_model(path):
    lines = open(path).read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    model = {"lines": lines, "groups": [], "library": None, "comment": None}
    stack = []
    index = 0
    while index < len(lines):
        line = lines[index]
        where = f"{path} line {index + 1}"
        opened = GROUP_OPEN.match(line)
        if not line.strip() or COMMENT.match(line):
            pass
        elif opened:
            group = {"kind": opened.group(1), "name": opened.group(2).strip().strip('"'), "line": index,
                     "attributes": {}, "complex": [], "children": [], "values": None,
                     "parent": stack[-1] if stack else None}
            if stack:
                stack[-1]["children"].append(group)
            elif group["kind"] == "library" and model["library"] is None:
                model["library"] = group
            else:
                raise StepError(f"cannot parse {where}: a group outside the library")
            stack.append(group)
            model["groups"].append(group)
        elif GROUP_CLOSE.match(line):
            if not stack:
                raise StepError(f"cannot parse {where}: a brace closes no group")
            stack.pop()
        elif re.match(r"\s*values\s*\(", line):
            first = index
            while not lines[index].rstrip().endswith(");"):
                index += 1
                if index >= len(lines) or not lines[index].rstrip().endswith((",\\", ");")):
                    raise StepError(f"cannot parse {path} line {first + 1}: a values table does not close")
            if not stack or stack[-1]["values"] is not None:
                raise StepError(f"cannot parse {where}: values outside a table, or twice in one")
            stack[-1]["values"] = (first, index)
        elif SIMPLE.match(line):
            name, value = SIMPLE.match(line).groups()
            if not stack:
                raise StepError(f"cannot parse {where}: an attribute outside the library")
            if name in stack[-1]["attributes"]:
                raise StepError(f"cannot parse {where}: {name} given twice in one group")
            stack[-1]["attributes"][name] = (value, index)
            if name == "comment" and len(stack) == 1:
                model["comment"] = index
        elif COMPLEX.match(line):
            if not stack:
                raise StepError(f"cannot parse {where}: an attribute outside the library")
            stack[-1]["complex"].append(COMPLEX.match(line).group(1))
        else:
            raise StepError(f"cannot parse {where}: {line.strip()}")
        index += 1
    if stack:
        raise StepError(f"cannot parse {path}: the {stack[-1]['kind']} group of line {stack[-1]['line'] + 1} "
                        "does not close")
    if model["library"] is None:
        raise StepError(f"cannot parse {path}: no library group")
    return model


def table_values(model, table, where):
    if table["values"] is None:
        raise StepError(f"cannot parse {where}: {table['kind']} has no values")
    first, last = table["values"]
    rows = []
    for index in range(first, last + 1):
        line = model["lines"][index]
        match = VALUES_LINE.fullmatch(line)
        if not match or (index == first) != ("values" in match.group(1)) or \
                (index == last) != match.group(3).strip().endswith(";"):
            raise StepError(f"cannot parse {where}: line {index + 1} of {table['kind']}: {line.strip()}")
        rows.append([number(text.strip(), f"{where}, line {index + 1} of {table['kind']}")
                     for text in match.group(2).split(",")])
    if len({len(row) for row in rows}) != 1:
        raise StepError(f"cannot parse {where}: the rows of {table['kind']} differ in length")
    return rows


def quoted(text):
    return text.strip().strip('"')


def timing_arcs(model, path):
    # clock-to-output groups of every output pin, in pairs by related pin
    arcs = {}
    for group in model["groups"]:
        if group["kind"] != "timing":
            continue
        owner = group["parent"]
        pin = owner["name"] if owner["kind"] == "pin" else None
        where = f"{path} line {group['line'] + 1} (timing of pin {pin})"
        if pin is None:
            raise StepError(f"cannot parse {where}: a timing group outside a pin")
        attributes = group["attributes"]
        timing_type = attributes.get("timing_type", ("combinational", None))[0]
        if timing_type in CHECK_TYPES:
            continue
        if timing_type != "rising_edge":
            raise StepError(f"cannot parse {where}: delay arc of type {timing_type}, which the step does not derate")
        unknown = set(attributes) - ARC_ATTRIBUTES
        tables = [child["kind"] for child in group["children"]]
        if unknown or group["complex"] or sorted(tables) != sorted(ARC_TABLES) or "related_pin" not in attributes:
            raise StepError(f"cannot parse {where}: attributes {sorted(attributes) + group['complex']} and tables "
                            f"{tables} are not those of a clock-to-output arc")
        sdf_cond = attributes.get("sdf_cond")
        if sdf_cond is not None and quoted(sdf_cond[0]) != "1'b1":
            raise StepError(f"cannot parse {where}: sdf_cond {sdf_cond[0]}")
        for child in group["children"]:
            if child["children"] or child["attributes"] or child["complex"]:
                raise StepError(f"cannot parse {where}: {child['kind']} holds more than values")
            child["rows"] = table_values(model, child, where)
        key = (pin, quoted(attributes["related_pin"][0]))
        pair = arcs.setdefault(key, {})
        role = "early" if sdf_cond is not None else "late"
        if role in pair:
            raise StepError(f"cannot parse {where}: a second {role} group of {pin} from {key[1]}")
        pair[role] = group
    for (pin, related), pair in arcs.items():
        if len(pair) != 2:
            raise StepError(f"cannot parse {path}: {pin} from {related} has no "
                            f"{'early' if 'early' not in pair else 'late'} group")
    return arcs


def scaled(value, factor):
    return (value * factor).quantize(PLACES, rounding=ROUND_HALF_UP)


def factor_text(factors):
    return " ".join(format(factor.normalize(), "f") for factor in sorted(factors))


def text_of(value):
    text = format(value, "f")
    return "0.000" if value == 0 else text


# factor of one arc
def arc_factor(port, related, entry, derates, side):
    if entry is None:
        raise StepError(f"{port}: no entry in the path table, so its paths are not known")
    if not entry["launch"]:
        raise StepError(f"{port}: no launch point in the path table")
    launch_cells = {pin.rsplit("/", 1)[0] for pin in entry["launch"]}
    outside = [pin for pin in entry["worst_starts"] if pin.rsplit("/", 1)[0] not in launch_cells]
    if not entry["worst_starts"] or outside:
        raise StepError(f"{port}: the worst timed paths start at {' '.join(outside) or 'no pin'}, "
                        "not at a launch point of the path table")
    if entry["data_macros"] or entry["clock_macros"]:
        macros = " ".join(entry["data_macros"] + entry["clock_macros"])
        raise StepError(f"{port}: the path crosses a macro ({macros}), whose derate differs from the cells'")
    if not entry["clocks"] or entry["sources"] != [related] or entry["roots"] != [related]:
        names = {field: " ".join(entry[field]) or "-" for field in ("clocks", "sources", "roots")}
        raise StepError(f"{port}: launched by clocks {names['clocks']} from {names['sources']} with the tree "
                        f"rooted at {names['roots']}, not the model's related pin {related}")
    factors = {}
    for path, cells in (("data", entry["data_lib_cells"]), ("clock", entry["clock_lib_cells"])):
        for edge in ("rise", "fall"):
            factors[f"{path} nets {edge}"] = delay_factor(derates, side, "net_delay", path, edge)
            for cell in cells:
                factors[f"{path} {cell} {edge}"] = delay_factor(derates, side, "cell_delay", path, edge, cell)
    counts = {}
    for factor in factors.values():
        counts[factor] = counts.get(factor, 0) + 1
    if len(counts) != 1:
        common = max(counts, key=counts.get)
        others = ", ".join(f"{name} {factor_text([factor])}" for name, factor in sorted(factors.items())
                           if factor != common)
        raise StepError(f"{port}: the derates along the path differ ({others}, against {factor_text([common])} "
                        "on the other cells and nets)")
    return next(iter(counts))


def derate_model(args):
    derates = read_derates(args.sdc)
    entries = read_paths(args.paths)
    model = read_model(args.raw)
    lines = model["lines"]
    library = model["library"]["name"]
    if not library.endswith("_" + args.side):
        raise StepError(f"{args.raw}: library {library} is not a {args.side} model")
    if EARLY_NOTE not in (line.strip() for line in lines):
        raise StepError(f"{args.raw}: the model does not say that early times stand in the sdf_cond groups")
    if not COMMENT.fullmatch(lines[0]):
        raise StepError(f"{args.raw}: line 1 is not a comment")
    arcs = timing_arcs(model, args.raw)
    if not arcs:
        raise StepError(f"{args.raw}: no clock-to-output arc, so nothing carries a derate")

    misses = []
    factors = set()
    groups = 0
    tables = 0
    largest = None
    for (port, related), pair in sorted(arcs.items()):
        try:
            factor = arc_factor(port, related, entries.get(port), derates, args.side)
        except StepError as error:
            misses.append(str(error))
            continue
        factors.add(factor)
        group = pair[args.side]
        groups += 1
        for table in group["children"]:
            if table["kind"] not in ("cell_rise", "cell_fall"):
                continue
            new_rows = [[scaled(value, factor) for value in row] for row in table["rows"]]
            if new_rows == table["rows"]:
                misses.append(f"{port}: {table['kind']} of line {table['line'] + 1} left unchanged "
                              f"by the factor {factor_text([factor])}")
                continue
            first, last = table["values"]
            for index, row in zip(range(first, last + 1), new_rows):
                match = VALUES_LINE.fullmatch(lines[index])
                lines[index] = match.group(1) + '"' + ",".join(text_of(value) for value in row) + '"' + match.group(3)
            tables += 1
            for old_row, new_row in zip(table["rows"], new_rows):
                for old, new in zip(old_row, new_row):
                    if largest is None or abs(new - old) > largest[0]:
                        largest = (abs(new - old), port, table["kind"], old, new)
    if misses:
        for miss in misses[:20]:
            print(f"views derate: FAIL: {miss}", file=sys.stderr)
        raise StepError(f"{len(misses)} misses in the {len(arcs)} clock-to-output arcs of {args.raw}, "
                        f"the first {min(len(misses), 20)} of them listed")

    lines[0] = f"/* {args.note} */"
    if model["comment"] is not None:
        lines[model["comment"]] = re.sub(
            r":\s*.*;", f': "clock-to-output arcs carry the {args.side} derate {factor_text(factors)}'
            f' of the block constraints, in ps to three decimals";', lines[model["comment"]])
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    role = "without" if args.side == "late" else "with"
    change, port, kind, old, new = largest
    print(f"views derate: {library}: {groups} groups ({role} sdf_cond) and {tables} tables (cell_rise, cell_fall) "
          f"scaled by {factor_text(factors)}, largest change {change:.3f} ps "
          f"({port} {kind} {old} to {text_of(new)} ps)")
    several = sorted(port for port, entry in entries.items() if len(entry["launch"]) > 1)
    print(f"views derate: {len(several)} outputs launched by more than one register: {' '.join(several)}")
    own = own_derate_cells(derates, {cell for entry in entries.values()
                                     for cell in entry["data_lib_cells"] + entry["clock_lib_cells"]})
    print(f"views derate: library cells with a derate of their own on an output's path: {' '.join(own) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description="derates the clock-to-output arcs of a timing model")
    parser.add_argument("raw", help="model as the model writer wrote it")
    parser.add_argument("out", help="derated model")
    parser.add_argument("--side", required=True, choices=["late", "early"])
    parser.add_argument("--sdc", required=True, help="constraints the model was written from")
    parser.add_argument("--paths", required=True, help="path table of views_paths.tcl")
    parser.add_argument("--note", required=True, help="first line of the derated model")
    args = parser.parse_args()
    try:
        # a failed run leaves no derated model behind
        if os.path.abspath(args.raw) == os.path.abspath(args.out):
            raise StepError(f"{args.out} would overwrite the model writer's file")
        if os.path.exists(args.out):
            os.remove(args.out)
        derate_model(args)
    except (StepError, OSError) as error:
        print(f"views derate: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
