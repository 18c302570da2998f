#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# match_register_names.py -- patched synthesis with release 3.0 register names
# ------------------------------------------------------------------------------
"""Writes a copy of the patched synthesis netlist in which every register that
release 3.0 also has takes the release's full name.

Synthesis appends the kind of flip-flop it inferred to a register's RTL name
(``$_DFF_P_``, ``$_DFFE_PP_`` and so on), and a fresh synthesis of the patched
RTL can infer another kind for an unchanged register. The sign-off equivalence
check pairs registers by full name, so only that suffix is changed. Registers
that release 3.0 does not have keep their names.
"""

import re
import sys

INSTANCE = re.compile(r"^(\s+\S+\s+)\\(\S+?)\$(\S+)(\s+\()")


def register_names(path):
    names = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                base, suffix = match.group(2), match.group(3)
                if base in names:
                    sys.exit(f"{path}: register {base} appears twice")
                names[base] = suffix
    return names


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: match_register_names.py RELEASE_NETLIST PATCHED_NETLIST OUT")
    release_path, patched_path, out_path = sys.argv[1:]
    release = register_names(release_path)
    if not release:
        sys.exit(f"{release_path}: no register found")

    renamed = kept = added = 0
    with open(patched_path) as source, open(out_path, "w") as out:
        for line in source:
            match = INSTANCE.match(line)
            if match:
                base, suffix = match.group(2), match.group(3)
                if base not in release:
                    added += 1
                elif release[base] != suffix:
                    line = f"{match.group(1)}\\{base}${release[base]}{match.group(4)}" + line[match.end():]
                    renamed += 1
                else:
                    kept += 1
            out.write(line)

    missing = len(release) - renamed - kept
    print(f"registers: {kept} named as in release 3.0, {renamed} renamed to it, "
          f"{added} new, {missing} of release 3.0 missing")
    if missing:
        sys.exit("registers of release 3.0 are missing from the patched synthesis")


if __name__ == "__main__":
    main()
