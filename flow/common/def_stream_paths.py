"""Rewrite a routed DEF so that KLayout's DEF reader draws every wire as OpenDB holds it.

OpenDB gives each segment of a routing path its own end extensions: half the
wire's width at a point without an extension value, the value where one is
written. KLayout's reader draws a run of points on one layer as one path, with
extensions at its two ends only. The two differ where a point with an explicit
extension follows a collinear segment that is shorter than the extension of the
point before it, as in ``( 33237 10755 ) ( 33060 * ) ( 33057 * 0 )``: OpenDB's
segment to 33060 reaches 33051, KLayout's path stops at 33057. Signoff's LVS
check found eight such M2 wire ends missing from the top's GDS (flow of
3f0b67f).

Each point with an explicit extension that follows another point of the same
run therefore starts a run of its own, ``NEW <layer> ( previous point ) ( point
extension )``, which both readers draw as OpenDB does. Nothing else changes.

Usage: def_stream_paths.py IN.def OUT.def
"""

import re
import sys

def via_layers(lines):
    """Bottom and top metal of each via that the DEF defines, and of the kit's VIAmn."""
    layers = {}
    current = None
    in_vias = False
    for line in lines:
        if line.startswith("VIAS "):
            in_vias = True
            continue
        if line.startswith("END VIAS"):
            break
        if not in_vias:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            current = match.group(1)
            layers[current] = []
        if current is not None:
            for layer in re.findall(r"\+ RECT (M\d+)", line):
                if layer not in layers[current]:
                    layers[current].append(layer)
    return layers


def other_layer(via, layer, defined):
    if via in defined and len(defined[via]) == 2:
        pair = defined[via]
    else:
        match = re.match(r"VIA(\d)(\d)", via)
        if not match:
            raise ValueError(f"via {via} has no known layers")
        pair = [f"M{match.group(1)}", f"M{match.group(2)}"]
    if layer not in pair:
        raise ValueError(f"via {via} does not touch {layer}")
    return pair[1] if layer == pair[0] else pair[0]


def tokens_of(text):
    """Parenthesised groups as ('grp', [values]), and words."""
    out = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "(":
            end = text.find(")", position)
            if end < 0:
                raise ValueError(f"unclosed group in: {text[position:position + 60]}")
            out.append(("grp", text[position + 1:end].split()))
            position = end + 1
            continue
        end = position
        while end < len(text) and not text[end].isspace() and text[end] != "(":
            end += 1
        out.append(("word", text[position:end]))
        position = end
    return out


def rewrite_statement(statement, defined):
    """One net statement (up to its ';'), with its routed runs split where needed."""
    tokens = tokens_of(statement)
    out = []
    splits = 0
    layer = None
    taper = False
    previous = None  # the last point of the run, with * resolved
    after_point = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token[0] == "word" and token[1] in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            out.append(token[1])
            layer = tokens[index + 1][1]
            out.append(layer)
            index += 2
            taper = False
            if index < len(tokens) and tokens[index] == ("word", "TAPER"):
                taper = True
                out.append("TAPER")
                index += 1
            previous = None
            after_point = False
            continue
        if token[0] == "grp":
            values = token[1]
            if not 2 <= len(values) <= 3 or layer is None:
                # a connection ( instance pin ) ahead of the routing, kept as it is
                if layer is not None:
                    raise ValueError(f"cannot read the point ( {' '.join(values)} )")
                out.append("( " + " ".join(values) + " )")
                index += 1
                continue
            x, y = values[0], values[1]
            ext = values[2] if len(values) == 3 else None
            x = previous[0] if x == "*" and previous else x
            y = previous[1] if y == "*" and previous else y
            if ext is not None and after_point and previous is not None:
                out.append("NEW")
                out.append(layer)
                if taper:
                    out.append("TAPER")
                out.append(f"( {previous[0]} {previous[1]} )")
                out.append(f"( {x} {y} {ext} )")
                splits += 1
            else:
                out.append("( " + " ".join(values) + " )")
            previous = (x, y)
            after_point = True
            index += 1
            continue
        if token == ("word", "RECT"):
            # a patch relative to the last point; the run goes on from that point
            if index + 1 >= len(tokens) or tokens[index + 1][0] != "grp" or len(tokens[index + 1][1]) != 4:
                raise ValueError("RECT without its four values")
            out.append("RECT")
            out.append("( " + " ".join(tokens[index + 1][1]) + " )")
            index += 2
            continue
        word = token[1]
        if layer is not None and previous is not None and re.match(r"VIA", word) and not word.startswith("VIRTUAL"):
            layer = other_layer(word, layer, defined)
            after_point = False
        elif word in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
            raise ValueError(f"{word} in a routed net is not handled")
        out.append(word)
        index += 1
    return " ".join(out), splits


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        lines = handle.readlines()
    defined = via_layers(lines)
    splits = 0
    with open(target, "w") as out:
        in_nets = False
        statement = []
        for line in lines:
            if line.startswith("NETS "):
                in_nets = True
                out.write(line)
                continue
            if in_nets and line.startswith("END NETS"):
                if statement:
                    raise ValueError("a net statement does not end before END NETS")
                in_nets = False
                out.write(line)
                continue
            if not in_nets:
                out.write(line)
                continue
            statement.append(line.rstrip("\n"))
            if line.rstrip().endswith(";"):
                text, count = rewrite_statement(" ".join(statement), defined)
                splits += count
                out.write("    " + text.strip() + "\n")
                statement = []
    print(f"def_stream_paths: {splits} runs split at a point with its own extension")


if __name__ == "__main__":
    main()
