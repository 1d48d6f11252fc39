#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

UNITS = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


class Spef:
    def __init__(self, path):
        self.path = Path(path)
        text = self.path.read_text(errors="replace")
        start = text.find("\n*D_NET ")
        if start < 0:
            raise ValueError(f"{path}: no *D_NET")
        header, body = text[:start], text[start + 1:]
        self.divider, self.delimiter, self.bus = "/", ":", "[]"
        self.units, self.names, self.ports, self.header, self.design = {}, {}, [], [], None
        section = None
        for line in header.splitlines():
            words = line.split()
            if not words or line.startswith("//"):
                continue
            keyword = words[0]
            if keyword in ("*NAME_MAP", "*PORTS"):
                section = keyword
            elif keyword == "*DIVIDER":
                self.divider = words[1]
            elif keyword == "*DELIMITER":
                self.delimiter = words[1]
            elif keyword == "*BUS_DELIMITER":
                self.bus = " ".join(words[1:])
            elif keyword in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                self.units[keyword] = (float(words[1]), words[2])
            elif keyword == "*DESIGN":
                self.design = words[1].strip('"')
                self.header.append(line)
            elif keyword in ("*SPEF", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW"):
                self.header.append(line)
            elif section == "*NAME_MAP" and re.fullmatch(r"\*\d+", keyword):
                self.names[keyword] = words[1]
            elif section == "*PORTS":
                self.ports.append(words)
            elif keyword in ("*POWER_NETS", "*GROUND_NETS"):
                pass
            else:
                raise ValueError(f"{path}: cannot read header line '{line}'")
        if self.divider not in "./:|":
            raise ValueError(f"{path}: divider {self.divider}")

        # D_NET sections as (name, total, connections, ground and coupling caps, resistors)
        self.nets = []
        for block in body.split("*END"):
            lines = block.strip().splitlines()
            if not lines:
                continue
            words = lines[0].split()
            if words[0] != "*D_NET" or len(words) != 3:
                raise ValueError(f"{path}: expected *D_NET, found '{lines[0]}'")
            net = [words[1], words[2], [], [], []]
            part = None
            for line in lines[1:]:
                if line.startswith("*CONN"):
                    part = net[2]
                elif line.startswith("*CAP"):
                    part = net[3]
                elif line.startswith("*RES"):
                    part = net[4]
                elif line.startswith("*N ") and part is net[2]:
                    pass
                elif line.startswith("*") and part is not net[2]:
                    raise ValueError(f"{path}: cannot merge '{line}' in {words[1]}")
                elif line.strip() and part is not None:
                    part.append(line.split())
            self.nets.append(net)

    def name(self, token):
        return self.names.get(token, token)

    def scale(self, unit, other):
        value, name = self.units.get(unit, (1.0, "PF" if unit == "*C_UNIT" else "OHM"))
        other_value, other_name = other.units.get(unit, (1.0, "PF" if unit == "*C_UNIT" else "OHM"))
        return value * UNITS[name] / (other_value * UNITS[other_name])


# Each level's netlist is flat, so a divider inside one of its names is part
# of the name. It is escaped, because the partitions' names gain a prefix.
def canonical(name, divider):
    if "/" not in name and divider not in name:
        return name
    return re.sub(r"\\.|/|" + re.escape(divider), lambda match: match[0] if len(match[0]) == 2 else "\\" + match[0], name)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def spef_name(net):
    """A Verilog net's name as SPEF writes it."""
    if net.startswith("\\"):
        return re.sub(r"[^A-Za-z0-9_]", lambda match: "\\" + match[0], net[1:])
    base, bracket, index = net.partition("[")
    return re.sub(r"[^A-Za-z0-9_]", lambda match: "\\" + match[0], base) + bracket + index


def pin_nets(netlist_path, top, instances):
    """{(instance, port bit): net} of the partition instances in the top's netlist."""
    modules = netlist.read([netlist_path])
    if top not in modules:
        raise ValueError(f"{netlist_path}: no module {top}")
    pins = {}
    for instance in instances:
        if instance not in modules[top].instances:
            raise ValueError(f"{netlist_path}: no instance {instance} in {top}")
        for pin, nets in modules[top].instances[instance][1].items():
            for bit, net in netlist.pin_bits(None, pin, nets).items():
                if not net.startswith("1'b"):
                    pins[(instance, bit)] = spef_name(net)
    return pins


def node_id(token, delimiter):
    return int(token.rpartition(delimiter)[2])


def value(text, factor):
    if factor == 1.0:
        return text
    return ":".join(f"{float(part) * factor:.6g}" for part in text.split(":"))


class Merger:
    def __init__(self, top, partitions, wiring):
        self.top = top
        self.delimiter = top.delimiter
        if top.units.get("*C_UNIT") is None or top.units.get("*R_UNIT") is None:
            raise ValueError(f"{top.path}: no capacitance or resistance unit")
        self.names = {token: canonical(name, top.divider) for token, name in top.names.items()}
        self.next_index = max((int(token[1:]) for token in top.names), default=0) + 1

        # Partition pins on the top's nets
        self.instances = {instance: spef for spef, instances in partitions for instance in instances}
        self.instance_tokens, self.junctions = {}, {}
        routed = set()
        for net in top.nets:
            name = plain(self.names.get(net[0], canonical(net[0], top.divider)))
            routed.add(name)
            for words in net[2]:
                owner, _, port = words[1].rpartition(self.delimiter)
                instance = self.names.get(owner, canonical(owner, top.divider))
                if words[0] == "*I" and instance in self.instances:
                    self.instance_tokens[owner] = instance
                    if (instance, port) in self.junctions:
                        raise ValueError(f"{top.path}: {instance}:{port} is on two nets")
                    self.junctions[(instance, port)] = net[0]
                    if (instance, port) in wiring and plain(wiring[(instance, port)]) != name:
                        raise ValueError(f"{top.path}: {instance}:{port} is on {name}, the netlist puts it on {wiring[(instance, port)]}")
        missing = set(self.instances) - set(self.instance_tokens.values())
        if missing:
            raise ValueError(f"{top.path}: no net reaches {', '.join(sorted(missing))}")

        # Partition pins on nets without a wire at the top
        self.unrouted = {}
        for (instance, port), net in wiring.items():
            if (instance, port) in self.junctions or instance not in self.instances:
                continue
            if plain(net) in routed:
                raise ValueError(f"{top.path}: net {net} does not reach {instance}:{port}, the netlist's does")
            if net in self.unrouted.values():
                raise ValueError(f"{top.path}: net {net} joins partition pins without a wire")
            self.unrouted[(instance, port)] = net

    def write(self, path, partitions):
        top, delimiter = self.top, self.delimiter
        layouts = []
        for spef, instances in partitions:
            if spef.bus != top.bus:
                raise ValueError(f"{spef.path}: bus delimiter {spef.bus}, the top's is {top.bus}")
            ports = {}
            for words in spef.ports:
                ports[spef.name(words[0])] = words[1] if len(words) > 1 else "B"
            port_nets = {}
            for net in spef.nets:
                named = [spef.name(words[1]) for words in net[2] if words[0] == "*P"]
                if len(named) > 1:
                    raise ValueError(f"{spef.path}: net {spef.name(net[0])} reaches ports {', '.join(named)}")
                if named:
                    ids = [node_id(word, spef.delimiter) for part in (net[3], net[4]) for words in part
                           for word in words[1:-1] if word.startswith(net[0] + spef.delimiter)]
                    port_nets[named[0]] = (net, max(ids, default=0))
            unknown = [port for instance, port in list(self.junctions) + list(self.unrouted)
                       if self.instances[instance] is spef and port not in ports]
            if unknown:
                raise ValueError(f"{top.path}: {unknown[0]} is no port of {spef.path}")
            layouts.append((spef, instances, ports, port_nets))

        # Node ids of the top's nets, so that the partition's nodes on a joined net follow them
        top_ids = {}
        for net in top.nets:
            prefix = net[0] + delimiter
            top_ids[net[0]] = max((node_id(word, delimiter) for part in (net[3], net[4]) for words in part
                                   for word in words[1:-1] if word.startswith(prefix)), default=0)

        # Index offsets, joined nets and partition port nodes
        self.offsets, self.port_nodes, self.port_net_tokens, self.joined = {}, {}, {}, {}
        for spef, instances, ports, port_nets in layouts:
            width = max((int(token[1:]) for token in spef.names), default=0) + 1
            for instance in instances:
                offset = self.next_index
                self.next_index += width
                self.offsets[instance] = offset
                for token, name in spef.names.items():
                    self.names[f"*{int(token[1:]) + offset}"] = f"{instance}/{canonical(name, spef.divider)}"
                for port in ports:
                    top_net = self.junctions.get((instance, port))
                    inner = port_nets.get(port)
                    if top_net is None and inner and (instance, port) in self.unrouted:
                        merged = self.unrouted[(instance, port)]
                        junction = inner[1] + 1
                    elif top_net is not None:
                        junction = top_ids[top_net] + 1
                        top_ids[top_net] += 2 + (inner[1] if inner else 0)
                        merged = top_net
                        if inner:
                            self.joined.setdefault(top_net, []).append((instance, spef, inner[0]))
                    elif inner is not None:
                        merged = self.partition_token(inner[0][0], instance, spef)
                        junction = inner[1] + 1
                    else:
                        continue
                    self.port_nodes[(instance, port)] = f"{merged}{delimiter}{junction}"
                    if inner is not None:
                        joined = top_net is not None
                        self.port_net_tokens[(instance, inner[0][0])] = (merged, junction + 1 if joined else 0, joined)

        capacitance = {id(spef): spef.scale("*C_UNIT", top) for spef, *_ in layouts}
        resistance = {id(spef): spef.scale("*R_UNIT", top) for spef, *_ in layouts}
        counts = {"top": 0, "joined": 0, "partition": 0, "unrouted": 0}
        with open(path, "w") as out:
            write = out.write
            header = {line.split()[0]: line for line in top.header}
            header["*DATE"] = f'*DATE "{time.strftime("%H:%M:%S %A %B %d, %Y")}"'
            header["*PROGRAM"] = '*PROGRAM "merge_spef.py"'
            header["*VERSION"] = '*VERSION "1"'
            for keyword in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW"):
                if keyword in header:
                    write(header[keyword] + "\n")
            write(f"*DIVIDER /\n*DELIMITER {delimiter}\n*BUS_DELIMITER {top.bus}\n")
            for unit, (number, name) in top.units.items():
                write(f"{unit} {number:g} {name}\n")
            write("\n*NAME_MAP\n")
            write("".join(f"{token} {name}\n" for token, name in self.names.items()))
            write("\n*PORTS\n")
            write("".join(" ".join([canonical(words[0], top.divider)] + words[1:]) + "\n" for words in top.ports))

            # TOP NETS
            for net in top.nets:
                parts = self.joined.get(net[0], [])
                total = float(net[1])
                connections = [[words[0], self.top_node(words[1])] + words[2:] for words in net[2] if not self.is_junction(words)]
                caps = [[self.top_node(word) for word in words[1:-1]] + [words[-1]] for words in net[3]]
                resistors = [[self.top_node(word) for word in words[1:-1]] + [words[-1]] for words in net[4]]
                for instance, spef, inner in parts:
                    factor, ohms = capacitance[id(spef)], resistance[id(spef)]
                    total += float(inner[1]) * factor
                    connections += [[words[0], self.partition_node(words[1], instance, spef)] + words[2:]
                                    for words in inner[2] if words[0] != "*P"]
                    caps += [[self.partition_node(word, instance, spef) for word in words[1:-1]] + [value(words[-1], factor)]
                             for words in inner[3]]
                    resistors += [[self.partition_node(word, instance, spef) for word in words[1:-1]] + [value(words[-1], ohms)]
                                  for words in inner[4]]
                self.write_net(write, canonical(net[0], top.divider), total, connections, caps, resistors)
                counts["joined" if parts else "top"] += 1

            # PARTITION NETS
            for spef, instances, ports, port_nets in layouts:
                factor, ohms = capacitance[id(spef)], resistance[id(spef)]
                for instance in instances:
                    for net in spef.nets:
                        port_net = self.port_net_tokens.get((instance, net[0]))
                        if port_net and port_net[2]:
                            continue
                        token = port_net[0] if port_net else self.partition_token(net[0], instance, spef)
                        connections = [[words[0], self.partition_node(words[1], instance, spef)] + words[2:]
                                       for words in net[2] if words[0] != "*P"]
                        caps = [[self.partition_node(word, instance, spef) for word in words[1:-1]] + [value(words[-1], factor)]
                                for words in net[3]]
                        resistors = [[self.partition_node(word, instance, spef) for word in words[1:-1]] + [value(words[-1], ohms)]
                                     for words in net[4]]
                        self.write_net(write, token, float(net[1]) * factor, connections, caps, resistors)
                        counts["partition"] += 1
                        counts["unrouted"] += port_net is not None
        return counts

    def is_junction(self, words):
        owner, _, port = words[1].rpartition(self.delimiter)
        return words[0] == "*I" and owner in self.instance_tokens

    def top_node(self, token):
        owner, _, port = token.rpartition(self.delimiter)
        instance = self.instance_tokens.get(owner)
        if instance is None:
            return canonical(token, self.top.divider)
        node = self.port_nodes.get((instance, port))
        if node is None:
            raise ValueError(f"{self.top.path}: {instance}{self.delimiter}{port} is on no net of the partition")
        return node

    def partition_token(self, token, instance, spef):
        if token.startswith("*"):
            return f"*{int(token[1:]) + self.offsets[instance]}"
        return f"{instance}/{canonical(token, spef.divider)}"

    def partition_node(self, token, instance, spef):
        owner, _, suffix = token.rpartition(spef.delimiter)
        if not owner:
            node = self.port_nodes.get((instance, spef.name(token)))
            if node is None:
                raise ValueError(f"{spef.path}: node {token} is no port")
            return node
        merged = self.port_net_tokens.get((instance, owner))
        if merged is not None:
            return f"{merged[0]}{self.delimiter}{int(suffix) + merged[1]}"
        return f"{self.partition_token(owner, instance, spef)}{self.delimiter}{suffix}"

    @staticmethod
    def write_net(write, token, total, connections, caps, resistors):
        lines = [f"\n*D_NET {token} {total:.6g}\n*CONN\n"]
        lines += [" ".join(words) + "\n" for words in connections]
        lines.append("*CAP\n")
        lines += [f"{number} {' '.join(words)}\n" for number, words in enumerate(caps, 1)]
        lines.append("*RES\n")
        lines += [f"{number} {' '.join(words)}\n" for number, words in enumerate(resistors, 1)]
        lines.append("*END\n")
        write("".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Join a top's SPEF and its partitions' at the partition pins.")
    parser.add_argument("--top", type=Path, required=True)
    parser.add_argument("--partition", nargs="+", action="append", required=True, metavar=("SPEF", "INSTANCE"),
                        help="a partition's SPEF and the top's instances of it")
    parser.add_argument("--top-netlist", type=Path, help="names the nets of partition pins that have no wire at the top")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    started = time.time()
    try:
        top = Spef(args.top)
        partitions = []
        for entry in args.partition:
            if len(entry) < 2:
                raise ValueError(f"--partition {entry[0]}: no instance")
            partitions.append((Spef(entry[0]), entry[1:]))
        instances = [instance for _, names in partitions for instance in names]
        if args.top_netlist and top.design is None:
            raise ValueError(f"{args.top}: no *DESIGN")
        connections = pin_nets(args.top_netlist, top.design, instances) if args.top_netlist else {}
        merger = Merger(top, partitions, connections)
        partial = args.out.with_name(args.out.name + ".part")
        counts = merger.write(partial, partitions)
        partial.replace(args.out)
    except (OSError, ValueError, KeyError, netlist.NetlistError) as error:
        print(f"merge_spef: {error}")
        return 1
    print(f"merge_spef: {args.out}: {counts['top']} top nets, {counts['joined']} joined at partition pins, "
          f"{counts['partition']} partition nets ({counts['unrouted']} at pins without a wire at the top), "
          f"{time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
