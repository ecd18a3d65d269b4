#!/usr/bin/env python3
import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
SECTIONS = ("*NAME_MAP", "*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE", "*R_NET")
MAPPED = re.compile(r"^\*(\d+)(.*)$")


def unescape(name):
    return name.replace("\\", "")


def read_spef(path, keep):
    """Header lines, port section and the nets that keep() accepts, names resolved."""
    header = {}
    lines = []
    ports = []
    names = {}
    nets = []
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if section is None and key not in SECTIONS:
                lines.append(line)
            if key in UNITS:
                header[key] = " ".join(words[1:])
                continue
            if key == "*NAME_MAP":
                section = "map"
                continue
            if key == "*PORTS":
                section = "ports"
                continue
            if key in SECTIONS[3:]:
                section = "other"
                continue
            if key == "*D_NET":
                section = "net"
                net = {"name": resolve(words[1], names), "cap": words[2], "conn": [], "cap_lines": [], "res": []}
                continue
            if key == "*END":
                if net is not None and keep(net):
                    nets.append(net)
                net = None
                section = "done"
                continue
            if section == "map":
                names[key[1:]] = words[1]
            elif section == "ports":
                ports.append([resolve(words[0], names)] + words[1:])
            elif section == "net":
                if key in ("*CONN", "*CAP", "*RES"):
                    net["part"] = key
                elif key.startswith("*") and net["part"] == "*CONN":
                    net["conn"].append([key, resolve(words[1], names)] + words[2:])
                elif net["part"] == "*CAP":
                    net["cap_lines"].append([resolve(word, names) for word in words[1:]])
                elif net["part"] == "*RES":
                    net["res"].append([resolve(word, names) for word in words[1:]])
    header["lines"] = lines
    return header, ports, nets


def resolve(word, names):
    match = MAPPED.match(word)
    if match and match.group(1) in names:
        return names[match.group(1)] + match.group(2)
    return word


def capacitance(value):
    return float(value.split(":")[0])


# The timer takes the parasitics of a net that spans both levels from its
# top-level net only, so the partition's piece of every net across a partition
# pin would be lost. Each such net is written whole here, with the partition's
# piece renamed into each instance, to be read after both levels' files.
def main():
    if len(sys.argv) < 5:
        sys.exit("usage: stitch_spef.py TOP_SPEF PARTITION_SPEF OUTPUT INSTANCE...")
    top_path, partition_path, output_path = sys.argv[1:4]
    instances = set(sys.argv[4:])

    def crosses(net):
        return any(entry[0] == "*I" and entry[1].split(":")[0] in instances for entry in net["conn"])

    def has_port(net):
        return any(entry[0] == "*P" for entry in net["conn"])

    top_header, top_ports, top_nets = read_spef(top_path, crosses)
    partition_header, partition_ports, partition_nets = read_spef(partition_path, has_port)
    port_names = {unescape(port[0]) for port in partition_ports}
    for key in UNITS:
        if top_header.get(key) != partition_header.get(key):
            sys.exit(f"{key} differs: {top_header.get(key)} at the top, {partition_header.get(key)} in the partition")
    delimiter = top_header.get("*DELIMITER", ":")
    divider = top_header.get("*DIVIDER", "/")

    pieces = {}
    for net in partition_nets:
        ports = [entry[1] for entry in net["conn"] if entry[0] == "*P"]
        if len(ports) != 1:
            sys.exit(f"partition net {net['name']} joins {len(ports)} ports")
        pieces[unescape(ports[0])] = net

    with open(output_path, "w") as output:
        output.writelines(top_header["lines"])
        output.write("\n*PORTS\n")
        for port in top_ports:
            output.write(" ".join(port) + "\n")

        for net in top_nets:
            conn = list(net["conn"])
            caps = list(net["cap_lines"])
            res = list(net["res"])
            total = capacitance(net["cap"])
            for entry in net["conn"]:
                instance, _, pin = entry[1].partition(delimiter)
                if entry[0] != "*I" or instance not in instances:
                    continue
                piece = pieces.get(unescape(pin))
                if piece is None:
                    sys.exit(f"partition SPEF has no net on port {pin} of {instance}")
                port_node = next(item[1] for item in piece["conn"] if item[0] == "*P")

                # A partition port becomes the instance's pin, and a name inside the
                # partition keeps its own dividers escaped, since the partition is flat.
                def rename(node):
                    if node == port_node:
                        return entry[1]
                    if unescape(node) in port_names:
                        return f"{instance}{delimiter}{node}"
                    return instance + divider + re.sub(r"(?<!\\)" + re.escape(divider), "\\" + divider, node)

                conn += [[item[0], rename(item[1])] + item[2:] for item in piece["conn"] if item[0] == "*I"]
                caps += [[rename(node) for node in line[:-1]] + line[-1:] for line in piece["cap_lines"]]
                res += [[rename(line[0]), rename(line[1])] + line[2:] for line in piece["res"]]
                total += capacitance(piece["cap"])

            output.write(f"\n*D_NET {net['name']} {total:g}\n*CONN\n")
            for entry in conn:
                output.write(" ".join(entry) + "\n")
            output.write("*CAP\n")
            for index, line in enumerate(caps, 1):
                output.write(f"{index} {' '.join(line)}\n")
            output.write("*RES\n")
            for index, line in enumerate(res, 1):
                output.write(f"{index} {' '.join(line)}\n")
            output.write("*END\n")
    print(f"{len(top_nets)} nets across {len(instances)} partition instances written to {output_path}")


if __name__ == "__main__":
    main()
