#!/usr/bin/env python3
# ============================================================================
# spef_subset.py   Extracted networks of the nets whose pins are unchanged
# ============================================================================
#
# Usage: spef_subset.py SPEF NETS OUT OTHERS
#
# NETS lists one net per line as OpenDB names it, then a tab and its pins
# (instance/pin or port). A net whose *CONN list in SPEF names exactly
# those pins has its D_NET section copied to OUT, after the header, name
# map and ports. The other nets (split, joined or new) are named in
# OTHERS. Names are compared without escapes, because OpenDB keeps the
# backslashes of names such as data\[15\].
#
# OpenSTA's read_spef drops every network that it holds before it reads a
# file, so the nets in OTHERS must be estimated again after OUT is read.
# The network of a resized cell keeps the old master's pin positions.

import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class SpefError(Exception):
    pass


def read_nets(path):
    nets = {}
    with open(path) as nets_file:
        for number, line in enumerate(nets_file, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if "\t" not in line:
                raise SpefError(f"{path}:{number}: no tab after the net name")
            name, pins = line.split("\t", 1)
            net = unescape(name)
            if not net or net in nets:
                raise SpefError(f"{path}:{number}: empty or repeated net name {name!r}")
            nets[net] = (name, frozenset(unescape(pin) for pin in pins.split()))
    return nets


def read_spef(path, wanted):
    """Header lines, and for each wanted net its D_NET lines and pin set."""
    header = []
    names = {}
    sections = {}
    state = "header"
    current = None

    def resolve(token):
        if token.startswith("*"):
            if token[1:] not in names:
                raise SpefError(f"{path}: name {token} not in the name map")
            return names[token[1:]]
        return unescape(token)

    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    raise SpefError(f"{path}:{number}: unparsed line {line.strip()!r}")
                net = resolve(fields[1])
                if net in sections:
                    raise SpefError(f"{path}:{number}: net {net} has two D_NET sections")
                current = None
                if net in wanted:
                    current = {"lines": [line], "pins": set(), "section": None}
                    sections[net] = current
                state = "net"
                continue
            if state == "header":
                header.append(line)
                if line.startswith("*NAME_MAP"):
                    state = "map"
                continue
            if state in ("map", "ports"):
                header.append(line)
                if line.startswith(("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE")):
                    state = "ports"
                elif state == "map" and line.strip():
                    fields = line.split(None, 1)
                    if len(fields) != 2 or not fields[0].startswith("*"):
                        raise SpefError(f"{path}:{number}: unparsed name map line {line.strip()!r}")
                    names[fields[0][1:]] = unescape(fields[1].strip())
                continue
            if current is None:
                continue
            current["lines"].append(line)
            stripped = line.strip()
            if stripped.startswith("*END"):
                current["section"] = "end"
                current = None
            elif stripped in ("*CONN", "*CAP", "*RES", "*INDUC"):
                current["section"] = stripped
            elif current["section"] == "*CONN" and stripped:
                fields = stripped.split()
                if fields[0] not in ("*I", "*P") or len(fields) < 3:
                    raise SpefError(f"{path}:{number}: unparsed connection {stripped!r}")
                target = fields[1]
                if fields[0] == "*I":
                    if ":" not in target:
                        raise SpefError(f"{path}:{number}: instance pin without ':' {stripped!r}")
                    instance, pin = target.rsplit(":", 1)
                    current["pins"].add(f"{resolve(instance)}/{pin}")
                else:
                    current["pins"].add(resolve(target))
    for net, section in sections.items():
        if section["section"] != "end":
            raise SpefError(f"{path}: section of net {net} has no *END")
    return header, sections


def main(argv):
    if len(argv) != 5:
        sys.stderr.write("usage: spef_subset.py SPEF NETS OUT OTHERS\n")
        return 2
    spef_path, nets_path, out_path, others_path = argv[1:]
    try:
        nets = read_nets(nets_path)
        header, sections = read_spef(spef_path, nets)
    except (OSError, SpefError) as error:
        sys.stderr.write(f"spef_subset: {error}\n")
        return 1
    kept = [net for net in nets if net in sections and sections[net]["pins"] == nets[net][1]]
    changed = [net for net in nets if net in sections and sections[net]["pins"] != nets[net][1]]
    new = [net for net in nets if net not in sections]
    with open(out_path, "w") as out:
        out.writelines(header)
        out.write("\n")
        for net in kept:
            out.writelines(sections[net]["lines"])
            out.write("\n")
    with open(others_path, "w") as others:
        for net in changed + new:
            others.write(f"{nets[net][0]}\n")
    print(f"spef_subset: {len(kept)} nets kept, {len(changed)} changed, {len(new)} not in {spef_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
