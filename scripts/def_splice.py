#!/usr/bin/env python3
"""Put the wiring of an ECO route into the held layout.

Usage: def_splice.py HELD_DEF ROUTED_DEF ROUTED_NETS OUT_DEF

HELD_DEF is the layout as the ECO session wrote it, with the nets to route
open. ROUTED_DEF is the scratch session's DEF (flow/lib/eco_route_scratch.tcl),
whose NETS section holds exactly the nets it routed (every other routed net
is special there). Each of those net statements replaces the statement of the
same name in HELD_DEF's NETS section; everything else is copied unchanged.
ROUTED_NETS lists the routed nets, one a line, and their count must match.
The script fails on a net it cannot find, a count that differs, or a NETS
section it cannot parse.
"""
import sys


def nets_section(lines, path):
    """Start and end line of the NETS section (the lines between them)."""
    start = end = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if start is None and stripped.startswith("NETS ") and stripped.endswith(";"):
            start = index
        elif start is not None and stripped == "END NETS":
            end = index
            break
    if start is None or end is None:
        sys.exit(f"def_splice: no NETS section in {path}")
    return start, end


def statements(lines, start, end, path):
    """Net statements of a NETS section as (name, text), in order."""
    found = []
    current = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if current is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                sys.exit(f"def_splice: unexpected line in the NETS section of {path}: {stripped[:80]}")
            current = [line]
        else:
            current.append(line)
        if stripped.endswith(";"):
            name = current[0].split()[1]
            found.append((name, "".join(current)))
            current = None
    if current is not None:
        sys.exit(f"def_splice: unterminated net statement in {path}")
    return found


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    held_path, routed_path, nets_path, out_path = sys.argv[1:]
    with open(held_path) as handle:
        held = handle.readlines()
    with open(routed_path) as handle:
        routed = handle.readlines()
    with open(nets_path) as handle:
        listed = [line.strip() for line in handle if line.strip()]

    r_start, r_end = nets_section(routed, routed_path)
    routed_nets = dict(statements(routed, r_start, r_end, routed_path))
    # Nets with fewer than two pins are in the section without wiring and are
    # not listed; every listed net must be there.
    unescaped = {name.replace("\\", ""): name for name in routed_nets}
    missing = [name for name in listed if name not in unescaped and name not in routed_nets]
    if missing:
        sys.exit(f"def_splice: {len(missing)} listed nets not in {routed_path}, first {missing[0]}")

    h_start, h_end = nets_section(held, held_path)
    held_nets = statements(held, h_start, h_end, held_path)
    replaced = 0
    body = []
    for name, text in held_nets:
        if name in routed_nets:
            body.append(routed_nets[name])
            replaced += 1
        else:
            body.append(text)
    if replaced != len(routed_nets):
        sys.exit(f"def_splice: {replaced} of {len(routed_nets)} routed nets found in {held_path}")
    header = held[h_start].split()
    if int(header[1]) != len(held_nets):
        sys.exit(f"def_splice: {held_path} declares {header[1]} nets and holds {len(held_nets)}")
    with open(out_path, "w") as handle:
        handle.writelines(held[:h_start + 1])
        handle.writelines(body)
        handle.writelines(held[h_end:])
    print(f"def_splice: {replaced} net statements replaced ({len(listed)} routed nets listed), {len(held_nets)} nets in all")


if __name__ == "__main__":
    main()
