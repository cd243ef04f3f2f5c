#!/usr/bin/env python3
import re
import sys

# Cell instances with escaped flat names (u_fill/u_r_fifo/g_entry[0].u_entry_gate) become plain identifiers, because
# SAIF readers take a slash in an instance name for the hierarchy divider. Nets keep their names.
# Usage: plain_names.py NETLIST... (each rewritten, with its renames in NETLIST.names)
#        plain_names.py --spef NETLIST.names IN.spef OUT.spef
DECLARATION = re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_]*\s+)\\(\S+)(\s+\()")
PLAIN = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+([A-Za-z_][A-Za-z0-9_]*)\s+\(", re.MULTILINE)
SPEF_NAME = re.compile(r"((?:[^\s:*\\]|\\.)+)(:[A-Za-z0-9_]+\b|\s*$)")


def rename_netlist(path):
    with open(path) as text:
        source = text.read()
    taken = set(PLAIN.findall(source))
    renames = []
    lines = []
    for line in source.splitlines(keepends=True):
        match = DECLARATION.match(line)
        if match:
            plain = re.sub(r"\W", "_", match.group(2))
            candidate = plain
            count = 0
            while candidate in taken:
                count += 1
                candidate = f"{plain}_{count}"
            taken.add(candidate)
            renames.append(f"{match.group(2)} {candidate}\n")
            line = match.group(1) + candidate + match.group(3) + line[match.end():]
        lines.append(line)
    with open(path, "w") as out:
        out.writelines(lines)
    with open(path + ".names", "w") as out:
        out.writelines(renames)
    print(f"plain_names: {len(renames)} instances renamed in {path}")


# SPEF names instances in its name map or inline before a pin (u_fill\/u_ar_fifo\/g_entry\[0\]:GCLK), with the
# divider and brackets escaped.
def rename_spef(names, source, target):
    plain = {}
    with open(names) as text:
        for line in text:
            original, renamed = line.split()
            plain[original] = renamed
    count = 0

    def replace(match):
        nonlocal count
        original = match.group(1).replace("\\", "")
        if original not in plain:
            return match.group(0)
        count += 1
        return plain[original] + match.group(2)

    with open(source) as text, open(target, "w") as out:
        for line in text:
            if "\\" in line:
                line = SPEF_NAME.sub(replace, line)
            out.write(line)
    if count == 0:
        sys.exit(f"plain_names: no instance of {names} found in {source}")
    print(f"plain_names: {count} instance names replaced in {target}")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--spef":
        rename_spef(*sys.argv[2:])
    elif len(sys.argv) > 1 and not sys.argv[1].startswith("-"):
        for path in sys.argv[1:]:
            rename_netlist(path)
    else:
        sys.exit("usage: plain_names.py NETLIST... | plain_names.py --spef NAMES IN.spef OUT.spef")


if __name__ == "__main__":
    main()
