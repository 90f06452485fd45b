#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = {
    "T_UNIT": {"S": 1.0, "MS": 1e-3, "US": 1e-6, "NS": 1e-9, "PS": 1e-12, "FS": 1e-15},
    "C_UNIT": {"F": 1.0, "MF": 1e-3, "UF": 1e-6, "NF": 1e-9, "PF": 1e-12, "FF": 1e-15},
    "R_UNIT": {"OHM": 1.0, "KOHM": 1e3},
    "L_UNIT": {"HENRY": 1.0, "MH": 1e-3, "UH": 1e-6},
}
HEADER_KEYS = {"SPEF", "DESIGN", "DATE", "VENDOR", "PROGRAM", "VERSION", "DESIGN_FLOW",
               "DIVIDER", "DELIMITER", "BUS_DELIMITER"} | set(UNITS)


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conn = []
        self.cap = []
        self.res = []


class Spef:
    def __init__(self, path, keep_nets):
        self.path = path
        self.header = []
        self.settings = {}
        self.units = {}
        self.name_map = {}
        self.ports = []
        self.nets = []
        self.keep_nets = keep_nets
        self.read()

    def fail(self, number, line, reason):
        raise SpefError(f"{self.path}:{number}: {reason}: {line.strip()[:120]}")

    def read(self):
        section = "header"
        net = None
        ended = True
        with open(self.path) as stream:
            for number, line in enumerate(stream, 1):
                text = line.strip()
                if not text or text.startswith("//"):
                    continue
                if text.startswith("*"):
                    keyword = text.split(None, 1)[0][1:]
                    if section == "header" and keyword in HEADER_KEYS:
                        self.header.append(text)
                        value = text.split(None, 1)[1] if " " in text else ""
                        if keyword in UNITS:
                            parts = value.split()
                            scale = UNITS[keyword].get(parts[1].upper()) if len(parts) == 2 else None
                            if scale is None:
                                self.fail(number, line, "unknown unit")
                            self.units[keyword] = float(parts[0]) * scale
                        else:
                            self.settings[keyword] = value
                        continue
                    if keyword == "NAME_MAP" and section == "header":
                        section = "map"
                        continue
                    if keyword == "PORTS" and section in ("header", "map"):
                        section = "ports"
                        continue
                    if keyword == "D_NET":
                        if not ended:
                            self.fail(number, line, "net without *END")
                        fields = text.split()
                        if len(fields) != 3:
                            self.fail(number, line, "bad *D_NET line")
                        net = Net(fields[1], self.number(number, line, fields[2]))
                        section = "conn"
                        ended = False
                        continue
                    if net is not None and not ended:
                        if keyword == "CONN":
                            section = "conn"
                            continue
                        if keyword == "CAP":
                            section = "cap"
                            continue
                        if keyword == "RES":
                            section = "res"
                            continue
                        if keyword == "END":
                            ended = True
                            if self.keep_nets is None or self.keep_nets(net):
                                self.nets.append(net)
                            section = "nets"
                            continue
                        if section == "conn" and keyword in ("P", "I"):
                            net.conn.append(text.split())
                            continue
                        if section == "conn" and keyword in ("C", "L", "S", "D"):
                            self.fail(number, line, "conn attribute on its own line")
                    if section == "map" and re.match(r"^\*\d+\s", text):
                        index, name = text.split(None, 1)
                        self.name_map[index] = name.strip()
                        continue
                    self.fail(number, line, "unsupported statement")
                fields = text.split()
                if section == "ports":
                    self.ports.append(fields)
                elif section == "cap" and len(fields) in (3, 4):
                    net.cap.append(text)
                elif section == "res" and len(fields) == 4:
                    net.res.append(text)
                else:
                    self.fail(number, line, "unparsed line")
        if not ended:
            raise SpefError(f"{self.path}: file ends inside net {net.name}")
        if section not in ("nets",):
            raise SpefError(f"{self.path}: no nets found")
        for key in ("DESIGN", "DIVIDER", "DELIMITER", "BUS_DELIMITER"):
            if key not in self.settings:
                raise SpefError(f"{self.path}: missing *{key}")
        for key in ("T_UNIT", "C_UNIT", "R_UNIT"):
            if key not in self.units:
                raise SpefError(f"{self.path}: missing *{key}")
        self.design = self.settings["DESIGN"].strip('"')
        self.divider = self.settings["DIVIDER"]
        self.delimiter = self.settings["DELIMITER"]

    def number(self, number, line, text):
        try:
            return [float(part) for part in text.split(":")]
        except ValueError:
            self.fail(number, line, "bad number")

    def resolve(self, token):
        return self.name_map.get(token, token)


def scaled(values, scale):
    return ":".join(f"{value * scale:.6g}" for value in values)


def convert_name(name, source, target_divider, target_delimiter):
    # unescaped source divider and delimiter become the target ones
    output = []
    index = 0
    while index < len(name):
        char = name[index]
        if char == "\\" and index + 1 < len(name):
            output.append(name[index:index + 2])
            index += 2
            continue
        if char == source.divider:
            output.append(target_divider)
        elif char == source.delimiter:
            output.append(target_delimiter)
        elif char in (target_divider, target_delimiter):
            output.append("\\" + char)
        else:
            output.append(char)
        index += 1
    return "".join(output)


def split_node(token, delimiter):
    # the delimiter that separates a pin or subnode is the last unescaped one
    position = -1
    index = 0
    while index < len(token):
        if token[index] == "\\":
            index += 2
            continue
        if token[index] == delimiter:
            position = index
        index += 1
    if position < 0:
        return token, None
    return token[:position], token[position + 1:]


def main():
    parser = argparse.ArgumentParser(description="join a top SPEF and its block SPEF into one flat SPEF")
    parser.add_argument("top")
    parser.add_argument("block")
    parser.add_argument("output")
    args = parser.parse_args()

    block = Spef(args.block, None)
    block_ports = {}
    for fields in block.ports:
        block_ports[block.resolve(fields[0])] = fields[1]
    port_nets = {}
    for net in block.nets:
        ports = [block.resolve(fields[1]) for fields in net.conn if fields[0] == "*P"]
        if len(ports) > 1:
            raise SpefError(f"{args.block}: net {block.resolve(net.name)} joins ports {ports}, feedthroughs are not handled")
        if ports:
            if ports[0] not in block_ports:
                raise SpefError(f"{args.block}: port {ports[0]} is missing from *PORTS")
            port_nets[ports[0]] = net

    top = Spef(args.top, None)
    if top.settings["BUS_DELIMITER"] != block.settings["BUS_DELIMITER"]:
        raise SpefError("bus delimiters differ, which is not handled")
    divider = top.divider
    delimiter = top.delimiter
    cap_scale = block.units["C_UNIT"] / top.units["C_UNIT"]
    res_scale = block.units["R_UNIT"] / top.units["R_UNIT"]

    # block instances are the pins whose cell is the block design
    instances = {}
    top_pin_refs = {}
    for net in top.nets:
        for fields in net.conn:
            if fields[0] == "*I" and "*D" in fields and fields[fields.index("*D") + 1] == block.design:
                reference, port = split_node(fields[1], delimiter)
                if port is None:
                    raise SpefError(f"{args.top}: block pin {fields[1]} has no delimiter")
                instances.setdefault(reference, top.resolve(reference))
                top_pin_refs.setdefault(reference, {})[port] = net
    if not instances:
        raise SpefError(f"{args.top}: no instance of {block.design} found")

    top_indices = [int(key[1:]) for key in top.name_map]
    block_indices = [int(key[1:]) for key in block.name_map]
    offset = max(top_indices, default=0) + 1
    span = max(block_indices, default=0) + 1
    offsets = {}
    for reference in sorted(instances, key=lambda item: instances[item]):
        offsets[reference] = offset
        offset += span

    def instance_name(reference, name):
        return convert_name(instances[reference], top, divider, delimiter) + divider + \
            convert_name(name, block, divider, delimiter)

    def rename(reference, token):
        base, suffix = split_node(token, block.delimiter)
        if suffix is None:
            name = block.resolve(token)
            if name not in block_ports:
                raise SpefError(f"{args.block}: node {token} is neither a port nor a pin or subnode")
            return f"{reference}{delimiter}{name}"
        if base in block.name_map:
            return f"*{int(base[1:]) + offsets[reference]}{delimiter}{suffix}"
        return instance_name(reference, base) + delimiter + suffix

    def block_lines(reference, net, counters, with_ports):
        conn = []
        for fields in net.conn:
            if fields[0] == "*P":
                if with_ports:
                    port = block.resolve(fields[1])
                    conn.append(" ".join(["*I", f"{reference}{delimiter}{port}", fields[2]] + fields[3:]))
                continue
            conn.append(" ".join(["*I", rename(reference, fields[1])] + fields[2:]))
        cap = []
        for line in net.cap:
            fields = line.split()
            nodes = [rename(reference, token) for token in fields[1:-1]]
            counters[0] += 1
            cap.append(f"{counters[0]} {' '.join(nodes)} {scaled(block.number(0, '', fields[-1]), cap_scale)}")
        res = []
        for line in net.res:
            fields = line.split()
            counters[1] += 1
            res.append(f"{counters[1]} {rename(reference, fields[1])} {rename(reference, fields[2])} "
                       f"{scaled(block.number(0, '', fields[3]), res_scale)}")
        return conn, cap, res

    def write_net(stream, name, total, conn, cap, res):
        stream.write(f"*D_NET {name} {':'.join(f'{value:.6g}' for value in total)}\n*CONN\n")
        stream.write("".join(line + "\n" for line in conn))
        if cap:
            stream.write("*CAP\n" + "".join(line + "\n" for line in cap))
        if res:
            stream.write("*RES\n" + "".join(line + "\n" for line in res))
        stream.write("*END\n\n")

    joined = {}
    for reference, pins in top_pin_refs.items():
        for port in pins:
            if port not in port_nets:
                raise SpefError(f"{args.block}: no net for port {port}, which {instances[reference]} connects in the top")
            joined[(reference, port)] = True

    with open(args.output, "w") as stream:
        for line in top.header:
            stream.write(line + "\n")
        stream.write("\n*NAME_MAP\n")
        for index, name in top.name_map.items():
            stream.write(f"{index} {name}\n")
        for reference in offsets:
            for index, name in block.name_map.items():
                stream.write(f"*{int(index[1:]) + offsets[reference]} {instance_name(reference, name)}\n")
        stream.write("\n*PORTS\n")
        for fields in top.ports:
            stream.write(" ".join(fields) + "\n")
        stream.write("\n")

        for net in top.nets:
            total = list(net.total)
            conn = [" ".join(fields) for fields in net.conn]
            cap = list(net.cap)
            res = list(net.res)
            counters = [len(cap), len(res)]
            for fields in net.conn:
                if fields[0] != "*I":
                    continue
                reference, port = split_node(fields[1], delimiter)
                if (reference, port) not in joined:
                    continue
                part = port_nets[port]
                if len(part.total) != len(total):
                    raise SpefError(f"net {top.resolve(net.name)}: triplet and single values are mixed")
                total = [value + extra * cap_scale for value, extra in zip(total, part.total)]
                more_conn, more_cap, more_res = block_lines(reference, part, counters, False)
                conn += more_conn
                cap += more_cap
                res += more_res
            write_net(stream, net.name, total, conn, cap, res)

        for reference in offsets:
            for net in block.nets:
                ports = [block.resolve(fields[1]) for fields in net.conn if fields[0] == "*P"]
                if ports and (reference, ports[0]) in joined:
                    continue
                counters = [0, 0]
                conn, cap, res = block_lines(reference, net, counters, True)
                total = [value * cap_scale for value in net.total]
                if net.name in block.name_map:
                    name = f"*{int(net.name[1:]) + offsets[reference]}"
                else:
                    name = instance_name(reference, net.name)
                write_net(stream, name, total, conn, cap, res)

    unjoined = sum(1 for reference in offsets for port in port_nets if (reference, port) not in joined)
    print(f"join_spef: {len(top.nets)} top nets, {len(instances)} instances of {block.design}, "
          f"{len(joined)} nets joined at block pins, {unjoined} block port nets without a top net")


if __name__ == "__main__":
    try:
        main()
    except (SpefError, OSError) as error:
        print(f"join_spef: error: {error}", file=sys.stderr)
        sys.exit(1)
