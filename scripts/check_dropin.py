#!/usr/bin/env python3
# ==============================================================================
# check_dropin.py
# Die, pins and macros against the replaced layout
# ==============================================================================

"""Usage: check_dropin.py NAME REFERENCE.def LAYOUT.def [REFERENCE.lef LAYOUT.lef] [--macro MASTER ...]"""

import re
import sys


class ReadError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")


def def_units(text, path):
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise ReadError(f"{path}: no UNITS")
    return int(match.group(1))


def def_die(text, path):
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        raise ReadError(f"{path}: no DIEAREA")
    return tuple(int(value) for value in match.groups())


def def_section(text, name, path):
    match = re.search(r"\n%s (\d+) ;(.*?)\nEND %s" % (name, name), text, re.S)
    if not match:
        raise ReadError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def side_of(rect, die):
    x1, y1, x2, y2 = rect
    lx, ly, ux, uy = die
    sides = []
    if x1 <= lx:
        sides.append("west")
    if x2 >= ux:
        sides.append("east")
    if y1 <= ly:
        sides.append("south")
    if y2 >= uy:
        sides.append("north")
    return "+".join(sides) if sides else "inside"


def def_pins(text, path, die):
    count, section = def_section(text, "PINS", path)
    entries = re.split(r"\n\s*- ", "\n" + section)[1:]
    if len(entries) != count:
        raise ReadError(f"{path}: PINS gives {count} pins, {len(entries)} read")
    pins = {}
    for entry in entries:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not direction or len(shapes) != 1 or not place:
            raise ReadError(f"{path}: pin {name} is not one placed shape")
        if place.group(4) != "N":
            raise ReadError(f"{path}: pin {name} stands in orientation {place.group(4)}")
        layer, *corners = shapes[0]
        x, y = int(place.group(2)), int(place.group(3))
        x1, y1, x2, y2 = (int(value) for value in corners)
        rect = (x + x1, y + y1, x + x2, y + y2)
        pins[name] = (direction.group(1), layer, side_of(rect, die), rect)
    return pins


def def_macros(text, path, masters):
    count, section = def_section(text, "COMPONENTS", path)
    places = {}
    for entry in re.split(r"\n\s*- ", "\n" + section)[1:]:
        words = entry.split()
        if len(words) < 2 or words[1] not in masters:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            raise ReadError(f"{path}: macro {words[0]} is not placed")
        places[words[0]] = (words[1], int(place.group(2)), int(place.group(3)), place.group(4))
    return places


def lef_macro(text, path):
    size = re.search(r"\n\s*SIZE (\S+) BY (\S+) ;", text)
    if not size:
        raise ReadError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"\n\s*PIN (\S+)(.*?)\n\s*END \1\b", text, re.S):
        pins[match.group(1)] = re.findall(r"LAYER (\S+) ;|RECT ([^;]+);", match.group(2))
    if not pins:
        raise ReadError(f"{path}: no PIN")
    return (size.group(1), size.group(2)), pins


def compare(name, args):
    macros = []
    while "--macro" in args:
        index = args.index("--macro")
        macros.append(args[index + 1])
        del args[index:index + 2]
    if len(args) not in (2, 4):
        raise ReadError("usage: check_dropin.py NAME REFERENCE.def LAYOUT.def "
                        "[REFERENCE.lef LAYOUT.lef] [--macro MASTER ...]")
    differences = []
    reference_def, layout_def = args[0], args[1]
    texts = [read_text(reference_def), read_text(layout_def)]
    units = [def_units(text, path) for text, path in zip(texts, args[:2])]
    if units[0] != units[1]:
        differences.append(f"units {units[0]} against {units[1]}")
    dies = [def_die(text, path) for text, path in zip(texts, args[:2])]
    if dies[0] != dies[1]:
        differences.append(f"die {dies[1]} against {dies[0]}")
    pins = [def_pins(text, path, die) for text, path, die in zip(texts, args[:2], dies)]
    for pin in sorted(set(pins[0]) | set(pins[1])):
        if pin not in pins[1]:
            differences.append(f"pin {pin} missing")
        elif pin not in pins[0]:
            differences.append(f"pin {pin} added")
        elif pins[0][pin] != pins[1][pin]:
            differences.append(f"pin {pin} {pins[1][pin]} against {pins[0][pin]}")
    places = [def_macros(text, path, macros) for text, path in zip(texts, args[:2])]
    for inst in sorted(set(places[0]) | set(places[1])):
        if places[0].get(inst) != places[1].get(inst):
            differences.append(f"macro {inst} {places[1].get(inst)} against {places[0].get(inst)}")
    for master in macros:
        if not any(place[0] == master for place in places[0].values()):
            raise ReadError(f"{reference_def}: no instance of {master}")
    checked = f"{len(pins[0])} pins, {len(places[0])} macros"
    if len(args) == 4:
        lefs = [lef_macro(read_text(path), path) for path in args[2:]]
        if lefs[0][0] != lefs[1][0]:
            differences.append(f"abstract size {lefs[1][0]} against {lefs[0][0]}")
        for pin in sorted(set(lefs[0][1]) | set(lefs[1][1])):
            if lefs[0][1].get(pin) != lefs[1][1].get(pin):
                differences.append(f"abstract pin {pin} differs")
        checked += f", {len(lefs[0][1])} abstract pins"
    for line in differences[:40]:
        print(f"dropin {name}: {line}")
    if len(differences) > 40:
        print(f"dropin {name}: {len(differences) - 40} more differences")
    verdict = "FAIL" if differences else "PASS"
    print(f"dropin {name}: {verdict}, {len(differences)} differences in the die, "
          f"{checked} of {layout_def} against {reference_def}")
    return 1 if differences else 0


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 1
    try:
        return compare(sys.argv[1], sys.argv[2:])
    except ReadError as error:
        print(f"dropin {sys.argv[1]}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
