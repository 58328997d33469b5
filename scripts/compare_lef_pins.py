#!/usr/bin/env python3
# The pins of two abstracts of one level: each pin's name, direction, use
# and shapes (layer and rectangle) must be equal, and the macro's size and
# class too. Obstructions and the order of shapes do not count.

import argparse
import re
import sys

SHOWN = 5


class CannotRead(Exception):
    pass


def read_lef(path, macro_name):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRead(f"cannot read {path}: {error}")
    macro = re.search(rf"^\s*MACRO\s+{re.escape(macro_name)}\s*$(.*?)^\s*END\s+{re.escape(macro_name)}\s*$",
                      text, re.M | re.S)
    if not macro:
        raise CannotRead(f"{path} has no MACRO {macro_name}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, text = pin.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", text)
        use = re.search(r"USE\s+(\w+)", text)
        shapes = []
        layer = None
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        if not shapes:
            raise CannotRead(f"{path}: pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None,
                      tuple(sorted(shapes)))
    if not pins:
        raise CannotRead(f"{path}: MACRO {macro_name} has no pins")
    return (size.groups() if size else None, kind.group(1).strip() if kind else None, pins)


def listed(items):
    items = sorted(items)
    shown = ", ".join(items[:SHOWN])
    return shown + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two abstracts of one level.")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    arguments = parser.parse_args()
    try:
        old_size, old_kind, old = read_lef(arguments.old, arguments.macro)
        new_size, new_kind, new = read_lef(arguments.new, arguments.macro)
    except CannotRead as error:
        print(f"FAIL  {error}")
        print(f"FAIL  pins of {arguments.macro}: the comparison did not run")
        return 1

    failures = 0

    def verdict(passed, text):
        nonlocal failures
        failures += not passed
        print(("pass  " if passed else "FAIL  ") + text)

    verdict(old_size == new_size, f"size {' x '.join(new_size or ('?', '?'))} um, before {' x '.join(old_size or ('?', '?'))}")
    verdict(old_kind == new_kind, f"class {new_kind}, before {old_kind}")
    gone = set(old) - set(new)
    added = set(new) - set(old)
    verdict(not gone, f"pins gone: {len(gone)}" + (f" ({listed(gone)})" if gone else ""))
    verdict(not added, f"pins added: {len(added)}" + (f" ({listed(added)})" if added else ""))
    changed = {name for name in set(old) & set(new) if old[name] != new[name]}
    verdict(not changed, f"pins of {len(set(old) & set(new))} with another direction, use or shape: {len(changed)}"
            + (f" ({listed(changed)})" if changed else ""))
    print(f"{'FAIL' if failures else 'pass'}  pins of {arguments.macro}: {arguments.old} against {arguments.new}, "
          f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
