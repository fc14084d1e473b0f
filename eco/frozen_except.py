#!/usr/bin/env python3

import re
import sys
from pathlib import Path

WIDTH = 118


def sections(path):
    lists = {}
    current = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"^(ADDED|REMOVED|MOVED|RESIZED) (\d+)$", line)
        if header:
            current = header.group(1)
            lists[current] = []
            continue
        entry = re.match(r"^  (\S+)\s+(\S+)", line)
        if not entry or current is None:
            raise SystemExit(f"frozen_except: unparsed line in {path}: {line!r}")
        lists[current].append((entry.group(1), entry.group(2)))
    for title in ("ADDED", "REMOVED", "MOVED", "RESIZED"):
        if title not in lists:
            raise SystemExit(f"frozen_except: no {title} section in {path}")
    return lists


def block(comment, names):
    lines = [f"  # {comment}"]
    line = " "
    for name in names:
        # The database escapes brackets in names; sign-off takes them plain.
        item = '"' + name.replace("\\", "") + '",'
        if len(line) + len(item) + 1 > WIDTH:
            lines.append(line)
            line = " "
        line += " " + item
    lines.append(line)
    return lines


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: frozen_except.py CELLS_TXT TOML NOTE")
    cells, toml, note = sys.argv[1:]
    lists = sections(cells)
    # Sign-off's frozen check leaves antenna diodes out, and fails on a listed name that matches no change
    for title in ("REMOVED", "MOVED"):
        lists[title] = [(name, rest) for name, rest in lists[title] if not re.match(r"ANTENNA_|eco_\w+_antenna_", name)]
    flops = [name for name, master in lists["ADDED"] if master.startswith("sg13g2_sdf")]
    # A base cell resized in place keeps its place, and placement counts moved and removed cells only
    lines = ["except = ["]
    lines += block("new flops, each on an existing clock leaf", flops)
    if lists["REMOVED"]:
        lines += block(f"gates that the patch left without loads, removed ({note})", [n for n, _ in lists["REMOVED"]])
    if lists["MOVED"]:
        lines += block("base cells moved along their rows to make room for new flops, buffers, resized cells or antenna diodes", [n for n, _ in lists["MOVED"]])
    lines[-1] = lines[-1].rstrip(",")
    lines.append("]")

    text = Path(toml).read_text()
    start = text.index("[frozen]")
    begin = text.index("except = [", start)
    end = text.index("\n]", begin) + 2
    Path(toml).write_text(text[:begin] + "\n".join(lines) + text[end:])
    print(f"{toml}: {len(flops)} flops, {len(lists['REMOVED'])} removed, {len(lists['MOVED'])} moved")


if __name__ == "__main__":
    main()
