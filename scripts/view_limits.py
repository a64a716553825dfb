#!/usr/bin/env python3
"""Give a block's timing view the kit's slew limit on its input pins.

OpenROAD's write_timing_model gives the input pins of the view no
max_transition, so a level that reads the view times the slew into the
block's pins against no limit (run T7: 1,662 partition input pins over
320 ps, up to 2,495.9 ps, unseen by the top's flow and by sign-off). The
cells behind every input inside the block carry the kit's limit, so this
script writes the kit's default_max_transition into each input pin and
bus of the view:

    view_limits.py KIT_LIB VIEW_LIB

KIT_LIB is a Liberty file of the kit at the view's corner (gzip or plain);
VIEW_LIB is rewritten in place. The script stops with an error, and leaves
VIEW_LIB as it was, when either file lacks what it reads: the kit's limit,
time unit or slew thresholds, a view cell, an input pin, a time unit or
slew thresholds that match the kit's, or a view that already has a
max_transition.
"""
import gzip
import os
import re
import sys

THRESHOLDS = ("slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall",
              "slew_upper_threshold_pct_rise", "slew_upper_threshold_pct_fall")


def fail(message):
    sys.stderr.write("view_limits: %s\n" % message)
    sys.exit(1)


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))


def attribute(text, name, path):
    match = re.search(r"^\s*%s\s*:\s*\"?([^\";]+)\"?\s*;" % name, text, re.M)
    if not match:
        fail("%s has no %s" % (path, name))
    return match.group(1).strip()


def main(argv):
    if len(argv) != 3:
        fail("usage: view_limits.py KIT_LIB VIEW_LIB")
    kit_path, view_path = argv[1], argv[2]
    kit = read(kit_path)
    view = read(view_path)

    limit = float(attribute(kit, "default_max_transition", kit_path))
    if limit <= 0:
        fail("%s gives a default_max_transition of %g" % (kit_path, limit))
    for name in ("time_unit",) + THRESHOLDS:
        if attribute(kit, name, kit_path) != attribute(view, name, view_path):
            fail("%s differs between %s and %s" % (name, kit_path, view_path))
    if re.search(r"^\s*max_transition\s*:", view, re.M):
        fail("%s already has a max_transition" % view_path)
    if not re.search(r"^\s*cell\s*\(", view, re.M):
        fail("%s has no cell" % view_path)

    lines = view.split("\n")
    out = []
    inputs = 0
    for line in lines:
        out.append(line)
        match = re.match(r"^(\s*)direction\s*:\s*input\s*;\s*$", line)
        if match:
            out.append("%smax_transition : %s;" % (match.group(1), ("%g" % limit)))
            inputs += 1
        elif re.match(r"^\s*direction\s*:\s*input\b", line):
            fail("unparsed line in %s: %s" % (view_path, line.strip()))
    if inputs == 0:
        fail("%s has no input pin" % view_path)

    temporary = view_path + ".limits"
    with open(temporary, "w") as handle:
        handle.write("\n".join(out))
    os.replace(temporary, view_path)
    print("view_limits: max_transition %g on %d input pins and buses of %s"
          % (limit, inputs, view_path))


if __name__ == "__main__":
    main(sys.argv)
