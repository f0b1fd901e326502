#!/usr/bin/env python3
"""rtl_fault.py FAULT OUT_DIR RTL_FILE..: plant one fault in a copy of the RTL.

FAULT names one RTL file and one of its lines as it stands ('file:', 'old:')
and the line that replaces it ('new:'); '#' starts a comment line. The copy
of that file goes to OUT_DIR under its own name, with the old line's
indentation kept, and OUT_DIR/files.txt lists the RTL files on one line,
with the copy in place of the original. The run fails when the fault file lacks a field, when
the file is not among the RTL files, and when the old line does not stand
exactly once in it, so a fault never passes unplanted.
"""
import os
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    fault_path, out_dir, rtl_files = sys.argv[1], sys.argv[2], sys.argv[3:]
    fields = {}
    with open(fault_path) as fault:
        for number, line in enumerate(fault, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            key, sep, value = line.partition(":")
            if not sep or key not in ("file", "old", "new") or key in fields:
                sys.exit(f"rtl_fault: {fault_path}:{number}: unread line: {line}")
            fields[key] = value.strip()
    for key in ("file", "old", "new"):
        if not fields.get(key):
            sys.exit(f"rtl_fault: {fault_path} has no '{key}:' line")
    if fields["old"] == fields["new"]:
        sys.exit(f"rtl_fault: {fault_path}: the new line equals the old one")
    target = fields["file"]
    if target not in rtl_files:
        sys.exit(f"rtl_fault: {target} is not among the RTL files")

    with open(target) as source:
        lines = source.read().split("\n")
    hits = [i for i, line in enumerate(lines) if line.strip() == fields["old"]]
    if len(hits) != 1:
        sys.exit(f"rtl_fault: the old line stands {len(hits)} times in {target}, not once")
    line = lines[hits[0]]
    lines[hits[0]] = line[: len(line) - len(line.lstrip())] + fields["new"]

    os.makedirs(out_dir, exist_ok=True)
    copy = os.path.join(out_dir, os.path.basename(target))
    with open(copy, "w") as out:
        out.write("\n".join(lines))
    with open(os.path.join(out_dir, "files.txt"), "w") as out:
        out.write(" ".join(copy if f == target else f for f in rtl_files) + "\n")
    print(f"rtl_fault: {target} line {hits[0] + 1} changed in {copy}")


if __name__ == "__main__":
    main()
