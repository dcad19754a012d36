#!/usr/bin/env python3
"""Patch list of a functional ECO: the new registers and the fan-in cones of the changed points.

The cones are taken from the new synthesis and end at registers, macros, clock gates and input
ports. Registers and macros are matched with the routed database by instance name (without the
suffix that synthesis adds to a register's name), so a cone's inputs become the nets that those
instances drive there.
"""
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF)")


def fail(message):
    print(f"FAIL: patch: {message}")
    sys.exit(1)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def base_name(name):
    return name.split("$", 1)[0]


def read_output_pins(lefs):
    outputs = {}
    master = None
    pin = None
    for path in lefs:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                outputs.setdefault(master, set())
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                outputs[master].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return outputs


def read_netlist(path):
    """Flat structural Verilog: ports, and instances with their pin connections."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            width = None
            names = words[1:]
            if names and names[0].startswith("["):
                width = names[0]
                names = names[1:]
            for name in " ".join(names).split(","):
                name = unescape(name.strip())
                if not name:
                    continue
                if width:
                    high, low = (int(value) for value in width.strip("[]").split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = words[0]
                else:
                    ports[name] = words[0]
            continue
        if words[0] in ("module", "endmodule", "wire", "assign"):
            if words[0] == "assign":
                fail(f"{path} holds an assign statement, which this script does not read")
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            if "endmodule" in statement:
                continue
            fail(f"{path}: unparsed statement {statement.strip()[:80]}")
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            net = unescape(net.strip())
            if net:
                pins[pin] = net
        instances[name] = {"master": master, "pins": pins}
    return ports, instances


def clock_source(name, new_instances, old_instances, old_by_base):
    """The new register's clock as a net of the old netlist: a port, or a clock gate's output."""
    clock = new_instances[name]["pins"].get("CLK")
    for gate, instance in new_instances.items():
        if CLOCK_GATE.match(instance["master"]) and instance["pins"].get("GCLK") == clock:
            old = old_by_base.get(base_name(gate))
            if old is None:
                fail(f"{name} is clocked by {gate}, which is not in the old netlist")
            return "@pin", old, old_instances[old]["pins"]["GCLK"]
    return "@port", clock, clock


def write_stand_ins(arguments, new_instances, old_instances, old_by_base):
    text = open(arguments.old).read()
    end = text.rindex("endmodule")
    lines = ["  TIELOx1_ASAP7_75t_R stand_in_tie (.L(stand_in_low));"]
    count = 0
    for name, instance in sorted(new_instances.items()):
        if not REGISTER.match(instance["master"]) or base_name(name) in old_by_base:
            continue
        kind, _, net = clock_source(name, new_instances, old_instances, old_by_base)
        escaped = "\\" + name + " "
        lines.append(f"  {instance['master']} {escaped}(.CLK({net}), .D(stand_in_low), .QN(stand_in_{count}));")
        count += 1
    wires = "".join(f"  wire stand_in_{index};\n" for index in range(count))
    with open(arguments.stand_ins, "w") as out:
        out.write(text[:end] + "  wire stand_in_low;\n" + wires + "\n".join(lines) + "\n" + text[end:])
    print(f"patch: {count} stand-ins of new registers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", help="changed points of the equivalence run")
    parser.add_argument("--stand-ins", help="write the old netlist with a stand-in for each new register")
    parser.add_argument("--new", required=True, help="the new synthesis")
    parser.add_argument("--old", required=True, help="the netlist of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    outputs = read_output_pins(arguments.lef)
    new_ports, new_instances = read_netlist(arguments.new)
    old_ports, old_instances = read_netlist(arguments.old)
    for name, instance in list(new_instances.items()) + list(old_instances.items()):
        if instance["master"] not in outputs:
            fail(f"no LEF master {instance['master']} for {name}")

    old_by_base = {}
    for name, instance in old_instances.items():
        if SEQUENTIAL.match(instance["master"]):
            old_by_base[base_name(name)] = name

    # A new register has no partner in the old netlist, and an equivalence run that pairs
    # registers by name then lists no points. A stand-in of the same name and clock, with its
    # data tied low, gives it one, and its own data input then shows up as a changed point.
    if arguments.stand_ins:
        write_stand_ins(arguments, new_instances, old_instances, old_by_base)
        return
    if not arguments.points:
        fail("--points is needed")

    drivers = {}
    for name, instance in new_instances.items():
        for pin, net in instance["pins"].items():
            if pin in outputs[instance["master"]]:
                drivers[net] = (name, pin)

    # changed points
    roots = []
    for line in open(arguments.points):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind, name = words[0], words[1]
        if kind == "output":
            if new_ports.get(name) != "output" or old_ports.get(name) != "output":
                fail(f"{name} is no output port of both netlists")
            roots.append(("output", name, None))
        elif kind == "data" and base_name(name) not in old_by_base:
            continue
        elif kind == "data":
            instance = new_instances.get(name)
            if instance is None:
                fail(f"point {name} is not in the new synthesis")
            master = instance["master"]
            pin = "ENA" if CLOCK_GATE.match(master) else "D" if REGISTER.match(master) else words[2]
            roots.append(("data", name, pin))
        else:
            fail(f"unknown point kind {kind}")

    # new registers, and the clock each one takes
    new_registers = []
    for name, instance in sorted(new_instances.items()):
        if REGISTER.match(instance["master"]) and base_name(name) not in old_by_base:
            new_registers.append(name)
        elif SEQUENTIAL.match(instance["master"]) and not REGISTER.match(instance["master"]) \
                and base_name(name) not in old_by_base:
            fail(f"{name} ({instance['master']}) is a new macro or clock gate, which a patch cannot place")

    for name in new_registers:
        roots.append(("data", name, "D"))

    # cones back to registers, macros, clock gates and ports
    cone = []
    in_cone = set()
    boundary = {}

    def source(net):
        if net in drivers:
            return drivers[net]
        if new_ports.get(net) == "input":
            return ("@port", net)
        fail(f"net {net} of the new synthesis has no driver")

    def walk(net):
        pending = [net]
        while pending:
            net = pending.pop()
            driver, pin = source(net)
            if driver == "@port":
                boundary[net] = f"@port {net}"
                continue
            instance = new_instances[driver]
            if SEQUENTIAL.match(instance["master"]):
                if driver in new_registers:
                    continue
                old = old_by_base.get(base_name(driver))
                if old is None:
                    fail(f"{driver} drives a cone and is not in the routed database")
                boundary[net] = f"@pin {old} {pin}"
                continue
            if driver in in_cone:
                continue
            in_cone.add(driver)
            cone.append(driver)
            for input_pin, input_net in instance["pins"].items():
                if input_pin not in outputs[instance["master"]]:
                    pending.append(input_net)

    root_nets = []
    for kind, name, pin in roots:
        if kind == "output":
            net = name
        else:
            net = new_instances[name]["pins"].get(pin)
            if net is None:
                fail(f"{name}/{pin} is unconnected in the new synthesis")
        root_nets.append(net)
        walk(net)

    def net_name(net):
        if net in boundary:
            return boundary[net]
        return arguments.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")

    def cell_name(name):
        return arguments.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")

    with open(arguments.out, "w") as out:
        out.write(f"# generated by flow/patch_cones.py from {arguments.points} and {arguments.new}\n")
        out.write(f"# {len(roots) - len(new_registers)} changed points, {len(new_registers)} new registers, "
                  f"{len(cone)} cone cells\n")
        for name in new_registers:
            instance = new_instances[name]
            out.write(f"register {name} {instance['master']}\n")
            clock = instance["pins"].get("CLK")
            driver = drivers.get(clock)
            if clock in new_ports and new_ports[clock] == "input":
                out.write(f"clock {name} @port {clock}\n")
            elif driver and CLOCK_GATE.match(new_instances[driver[0]]["master"]):
                gate = old_by_base.get(base_name(driver[0]))
                if gate is None:
                    fail(f"{name} is clocked by {driver[0]}, which is not in the routed database")
                out.write(f"clock {name} @pin {gate} {driver[1]}\n")
            else:
                fail(f"{name} takes its clock from {clock}, neither a clock port nor a clock gate")
        for name in cone:
            out.write(f"cell {cell_name(name)} {new_instances[name]['master']}\n")
        for name in new_registers:
            instance = new_instances[name]
            for pin, net in sorted(instance["pins"].items()):
                if pin != "CLK":
                    out.write(f"connect {name} {pin} {net_name(net)}\n")
        for name in cone:
            instance = new_instances[name]
            for pin, net in sorted(instance["pins"].items()):
                out.write(f"connect {cell_name(name)} {pin} {net_name(net)}\n")
        for (kind, name, pin), net in zip(roots, root_nets):
            if name in new_registers:
                continue
            if kind == "output":
                out.write(f"drive_port {name} {net_name(net)}\n")
            else:
                old = old_by_base.get(base_name(name))
                if old is None:
                    fail(f"changed point {name} is not in the routed database")
                out.write(f"rewire {old} {pin} {net_name(net)}\n")
    print(f"patch: {len(roots) - len(new_registers)} changed points, {len(new_registers)} new registers, "
          f"{len(cone)} cone cells, {len(boundary)} boundary nets")


if __name__ == "__main__":
    main()
