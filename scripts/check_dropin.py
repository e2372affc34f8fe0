#!/usr/bin/env python3
"""A grade's LEF abstract and DEF held to the reference layout's outline, pins and macro places."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from fractions import Fraction

STD_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
SHOWN_PER_KIND = 20


def number(text, dbu=None):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise ValueError(f"'{text}' is not a number") from None
    if dbu:
        return Fraction(round(value * dbu), dbu)
    return Fraction(value)


def um(value):
    if value.denominator == 1:
        return str(value.numerator)
    return f"{float(value):.4f}".rstrip("0").rstrip(".")


def lef_tokens(path):
    with open(path, errors="replace") as lef:
        for line in lef:
            yield from re.sub(r"(^|\s)#.*", "", line).split()


def statement(tokens):
    words = []
    for word in tokens:
        if word == ";":
            return words
        words.append(word)
    raise ValueError("the file ends inside a statement")


def skip_to_end(tokens, name=None):
    # skips a block up to END (OBS, DENSITY) or to END name (SITE, LAYER, PROPERTYDEFINITIONS)
    for word in tokens:
        if word == "END" and name is None:
            return
        if word == "END" and next(tokens, None) == name:
            return
    raise ValueError(f"the file ends inside a block{' ' + name if name else ''}")


def lef_shape(layer, keyword, words, dbu):
    mask = []
    if words and words[0] == "MASK":
        mask, words = words[:2], words[2:]
    if keyword in ("RECT", "POLYGON") and not layer:
        raise ValueError(f"{keyword} before any LAYER in a PORT")
    if keyword == "RECT":
        if len(words) != 4:
            raise ValueError(f"RECT with {len(words)} coordinates")
        x1, y1, x2, y2 = (number(word, dbu) for word in words)
        return (layer, "RECT", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), *mask)
    if keyword == "POLYGON":
        return (layer, "POLYGON", *(number(word, dbu) for word in words), *mask)
    if keyword == "VIA":
        return ("", "VIA", number(words[0], dbu), number(words[1], dbu), *words[2:], *mask)
    return (layer, keyword, *words, *mask)


def read_port(tokens, dbu):
    layer = ""
    shapes = []
    for word in tokens:
        if word == "END":
            return tuple(sorted(shapes, key=repr))
        words = statement(tokens)
        if word == "LAYER":
            layer = words[0]
        else:
            shapes.append(lef_shape(layer, word, words, dbu))
    raise ValueError("the file ends inside a PORT")


def read_pin(tokens, name, dbu):
    pin = {"direction": None, "use": None, "ports": []}
    for word in tokens:
        if word == "END":
            end = next(tokens, None)
            if end != name:
                raise ValueError(f"PIN {name} ends with END {end}")
            return pin
        if word == "PORT":
            pin["ports"].append(read_port(tokens, dbu))
        elif word in ("DIRECTION", "USE"):
            pin[word.lower()] = " ".join(statement(tokens))
        else:
            statement(tokens)
    raise ValueError(f"the file ends inside PIN {name}")


def read_macro(tokens, name, dbu):
    macro = {"name": name, "class": None, "size": None, "origin": (Fraction(0), Fraction(0)), "foreign": None,
             "order": [], "pins": {}}
    for word in tokens:
        if word == "END":
            end = next(tokens, None)
            if end != name:
                raise ValueError(f"MACRO {name} ends with END {end}")
            return macro
        if word == "PIN":
            pin = next(tokens, None)
            if pin in macro["pins"]:
                raise ValueError(f"MACRO {name} has PIN {pin} twice")
            macro["order"].append(pin)
            macro["pins"][pin] = read_pin(tokens, pin, dbu)
        elif word in ("OBS", "DENSITY"):
            skip_to_end(tokens)
        else:
            words = statement(tokens)
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise ValueError(f"MACRO {name}: SIZE {' '.join(words)}")
                macro["size"] = (number(words[0], dbu), number(words[2], dbu))
            elif word == "ORIGIN":
                macro["origin"] = (number(words[0], dbu), number(words[1], dbu))
            elif word == "FOREIGN":
                point = tuple(number(w, dbu) for w in words[1:3]) or (Fraction(0), Fraction(0))
                macro["foreign"] = (words[0], point, words[3] if len(words) > 3 else "N")
            elif word == "CLASS":
                macro["class"] = " ".join(words)
    raise ValueError(f"the file ends inside MACRO {name}")


def read_lef(path, level):
    tokens = lef_tokens(path)
    dbu = None
    macros = {}
    for word in tokens:
        if word == "MACRO":
            name = next(tokens, None)
            macros[name] = read_macro(tokens, name, dbu)
        elif word == "UNITS":
            for unit in tokens:
                if unit == "END":
                    next(tokens, None)
                    break
                words = statement(tokens)
                if unit == "DATABASE" and words[:1] == ["MICRONS"]:
                    dbu = int(words[1])
        elif word == "PROPERTYDEFINITIONS":
            skip_to_end(tokens, word)
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            skip_to_end(tokens, next(tokens, None))
        elif word == "END":
            break
        else:
            statement(tokens)
    if not macros:
        raise ValueError("no MACRO")
    if level not in macros:
        raise ValueError(f"no MACRO {level}, only {', '.join(sorted(macros))}")
    macro = macros[level]
    if macro["size"] is None:
        raise ValueError(f"MACRO {level} has no SIZE")
    if not macro["order"]:
        raise ValueError(f"MACRO {level} has no pins")
    return macro


def def_points(words, units):
    points = []
    for i, word in enumerate(words):
        if word == "(":
            x = points[-1][0] if words[i + 1] == "*" else Fraction(int(words[i + 1]), units)
            y = points[-1][1] if words[i + 2] == "*" else Fraction(int(words[i + 2]), units)
            points.append((x, y))
    return points


def def_component(words, units):
    # - name master [+ SOURCE ...] + FIXED ( x y ) orient ;
    for i, word in enumerate(words):
        if word == "+" and words[i + 1] in PLACEMENTS:
            (point,) = def_points(words[i + 2:i + 6], units)
            return (words[2], words[i + 1], point, words[i + 6])
        if word == "+" and words[i + 1] == "UNPLACED":
            return (words[2], "UNPLACED", None, None)
    return (words[2], "UNPLACED", None, None)


def def_pin(words, units):
    # - name + NET net ... [+ PORT] + LAYER l ( x y ) ( x y ) + FIXED ( x y ) orient ... ;
    options = [[]]
    for word in words[2:-1]:
        if word == "+":
            options.append([])
        else:
            options[-1].append(word)
    ports = []
    port = None
    for parts in options:
        if not parts:
            continue
        if parts[0] == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
            continue
        if parts[0] not in ("LAYER", "POLYGON", "VIA") + PLACEMENTS:
            continue
        if port is None:
            port = {"shapes": [], "place": None}
            ports.append(port)
        points = def_points(parts, units)
        if parts[0] in PLACEMENTS:
            port["place"] = (parts[0], points[0], parts[-1])
        elif parts[0] == "LAYER":
            (x1, y1), (x2, y2) = points
            extra = tuple(parts[2:parts.index("(")])
            port["shapes"].append((parts[1], "RECT", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), *extra))
        elif parts[0] == "POLYGON":
            port["shapes"].append((parts[1], "POLYGON", *[c for point in points for c in point]))
        else:
            port["shapes"].append(("", "VIA", parts[1], *points[0]))
    return {"ports": [(tuple(sorted(p["shapes"], key=repr)), p["place"]) for p in ports]}


def read_def(path, level):
    design = {"design": None, "units": None, "die": None, "macros": {}, "pins": {}}
    section = None
    header = None
    entry = None
    skip = False
    done = set()
    with open(path, errors="replace") as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section == "PROPERTYDEFINITIONS":
                section = None if words[:2] == ["END", "PROPERTYDEFINITIONS"] else section
                continue
            if section is None:
                if header is not None or words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                    header = (header or []) + words
                    if header[-1] != ";":
                        continue
                    if header[0] == "DESIGN":
                        design["design"] = design["design"] or header[1]
                    elif header[0] == "UNITS":
                        design["units"] = int(header[3])
                    elif design["units"] is None:
                        raise ValueError("DIEAREA before UNITS")
                    else:
                        design["die"] = def_points(header, design["units"])
                    header = None
                elif words[0] in ("COMPONENTS", "PINS", "PROPERTYDEFINITIONS"):
                    if design["units"] is None:
                        raise ValueError(f"{words[0]} before UNITS")
                    section = words[0]
                elif words[:2] == ["END", "DESIGN"]:
                    break
                continue
            if ";" in words[:-1]:
                raise ValueError(f"two statements on one line: {line.strip()[:80]}")
            if entry is None:
                if words[:2] == ["END", section]:
                    done.add(section)
                    section = None
                    if done == {"COMPONENTS", "PINS"}:
                        break
                    continue
                if words[0] != "-" or len(words) < 2:
                    raise ValueError(f"unexpected line in {section}: {line.strip()[:80]}")
                entry = words
                # standard cells are most of COMPONENTS: their entries are passed over unparsed
                skip = section == "COMPONENTS" and len(words) > 2 and words[2].endswith(STD_SUFFIXES)
            elif not skip:
                entry.extend(words)
            if words[-1] != ";":
                continue
            if section == "PINS":
                design["pins"][entry[1]] = def_pin(entry, design["units"])
            elif not skip and not entry[2].endswith(STD_SUFFIXES):
                design["macros"][entry[1]] = def_component(entry, design["units"])
            entry = None
    if section is not None or entry is not None or header is not None:
        raise ValueError(f"the file ends inside {section or 'a statement'}")
    for part, keyword in (("design", "DESIGN"), ("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA")):
        if design[part] is None:
            raise ValueError(f"no {keyword}")
    missing = {"COMPONENTS", "PINS"} - done
    if missing:
        raise ValueError(f"no complete {' or '.join(sorted(missing))} section")
    if design["design"] != level:
        raise ValueError(f"DESIGN {design['design']}, not {level}")
    if not design["pins"]:
        raise ValueError("no pins")
    if not design["macros"]:
        raise ValueError("no macro instance (no master that is not a standard cell)")
    return design


def show_shape(shape):
    return " ".join(um(part) if isinstance(part, Fraction) else part for part in shape if part != "")


def show_shapes(shapes):
    shown = "; ".join(show_shape(shape) for shape in shapes[:2])
    return shown + (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "") if shapes else "nothing"


def show_point(point):
    return f"({um(point[0])} {um(point[1])})" if point else "none"


def show_place(place):
    return f"{place[0]} {show_point(place[1])} {place[2]}" if place and place[1] else (place[0] if place else "none")


def compare_shapes(kind, pin, reference, grade, failures):
    """Compares two pins' ports: layers, then shapes, then how the shapes group in ports."""
    ref_shapes = sorted((s for port in reference for s in port), key=repr)
    grade_shapes = sorted((s for port in grade for s in port), key=repr)
    ref_layers = sorted({s[0] for s in ref_shapes if s[0]})
    grade_layers = sorted({s[0] for s in grade_shapes if s[0]})
    if ref_layers != grade_layers:
        failures.append((f"{kind} layer", f"{pin}: {' '.join(ref_layers) or 'none'} in the reference, "
                                          f"{' '.join(grade_layers) or 'none'} in the grade"))
    if ref_shapes != grade_shapes:
        unlayered = [sorted((s[1:] for s in shapes), key=repr) for shapes in (ref_shapes, grade_shapes)]
        if ref_layers == grade_layers or unlayered[0] != unlayered[1]:
            only_ref = [s for s in ref_shapes if s not in grade_shapes]
            only_grade = [s for s in grade_shapes if s not in ref_shapes]
            if not only_ref and not only_grade:
                only_ref, only_grade = ref_shapes, grade_shapes
            failures.append((f"{kind} shape", f"{pin}: {show_shapes(only_ref)} in the reference, "
                                              f"{show_shapes(only_grade)} in the grade"))
    elif sorted(reference, key=repr) != sorted(grade, key=repr):
        failures.append((f"{kind} ports", f"{pin}: {len(reference)} ports in the reference, {len(grade)} in the grade, "
                                          "with the same shapes grouped otherwise"))


def compare_lef(reference, grade, failures):
    ref_size, grade_size = (" x ".join(um(v) for v in m["size"]) + " um" for m in (reference, grade))
    if ref_size != grade_size:
        failures.append(("outline", f"SIZE {ref_size} in the reference, {grade_size} in the grade"))
    if reference["origin"] != grade["origin"]:
        failures.append(("outline", f"ORIGIN {show_point(reference['origin'])} in the reference, "
                                    f"{show_point(grade['origin'])} in the grade"))
    ref_foreign, grade_foreign = (
        f"{m['foreign'][0]} {show_point(m['foreign'][1])} {m['foreign'][2]}" if m["foreign"] else "none"
        for m in (reference, grade)
    )
    if ref_foreign != grade_foreign:
        failures.append(("outline", f"FOREIGN {ref_foreign} in the reference, {grade_foreign} in the grade"))
    if reference["class"] != grade["class"]:
        failures.append(("outline", f"CLASS {reference['class']} in the reference, {grade['class']} in the grade"))

    for pin in reference["order"]:
        if pin not in grade["pins"]:
            failures.append(("pin", f"{pin} is in the reference LEF, not in the grade's"))
    for pin in grade["order"]:
        if pin not in reference["pins"]:
            failures.append(("pin", f"{pin} is in the grade's LEF, not in the reference"))
    ref_order = [pin for pin in reference["order"] if pin in grade["pins"]]
    grade_order = [pin for pin in grade["order"] if pin in reference["pins"]]
    for position, (ref_pin, grade_pin) in enumerate(zip(ref_order, grade_order), 1):
        if ref_pin != grade_pin:
            failures.append(("pin order", f"position {position} holds {ref_pin} in the reference, {grade_pin} in the grade"))

    for pin in ref_order:
        ref_pin, grade_pin = reference["pins"][pin], grade["pins"][pin]
        for field in ("direction", "use"):
            if ref_pin[field] != grade_pin[field]:
                failures.append((f"pin {field}", f"{pin}: {ref_pin[field]} in the reference, {grade_pin[field]} in the grade"))
        compare_shapes("pin", pin, ref_pin["ports"], grade_pin["ports"], failures)


def compare_def(reference, grade, failures):
    if reference["die"] != grade["die"]:
        failures.append(("die area", f"{' '.join(map(show_point, reference['die']))} in the reference, "
                                     f"{' '.join(map(show_point, grade['die']))} in the grade"))

    for name, (master, *_) in reference["macros"].items():
        if name not in grade["macros"]:
            failures.append(("macro", f"{name} ({master}) is in the reference DEF, not in the grade's"))
    for name, (master, *_) in grade["macros"].items():
        if name not in reference["macros"]:
            failures.append(("macro", f"{name} ({master}) is in the grade's DEF, not in the reference"))
    for name, (master, status, point, orient) in reference["macros"].items():
        if name not in grade["macros"]:
            continue
        grade_master, grade_status, grade_point, grade_orient = grade["macros"][name]
        if master != grade_master:
            failures.append(("macro master", f"{name}: {master} in the reference, {grade_master} in the grade"))
        if (status, point, orient) != (grade_status, grade_point, grade_orient):
            failures.append(("macro place", f"{name} ({master}): {show_place((status, point, orient))} in the reference, "
                                            f"{show_place((grade_status, grade_point, grade_orient))} in the grade"))

    for pin in reference["pins"]:
        if pin not in grade["pins"]:
            failures.append(("def pin", f"{pin} is in the reference DEF, not in the grade's"))
    for pin in grade["pins"]:
        if pin not in reference["pins"]:
            failures.append(("def pin", f"{pin} is in the grade's DEF, not in the reference"))
        else:
            ref_ports, grade_ports = reference["pins"][pin]["ports"], grade["pins"][pin]["ports"]
            ref_places = sorted((show_place(p[1]) for p in ref_ports))
            grade_places = sorted((show_place(p[1]) for p in grade_ports))
            if ref_places != grade_places:
                failures.append(("def pin place", f"{pin}: {', '.join(ref_places)} in the reference, "
                                                  f"{', '.join(grade_places)} in the grade"))
            compare_shapes("def pin", pin, [p[0] for p in ref_ports], [p[0] for p in grade_ports], failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", help="the macro and design name, such as rb_slice or monza_rb")
    parser.add_argument("--reference-lef", required=True)
    parser.add_argument("--lef", required=True, help="the grade's LEF abstract")
    parser.add_argument("--reference-def", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the grade's DEF")
    options = parser.parse_args()

    failures = []
    unread = 0
    views = {}
    for key, reader, path, what in (
        ("ref_lef", read_lef, options.reference_lef, "reference LEF"),
        ("lef", read_lef, options.lef, "grade's LEF"),
        ("ref_def", read_def, options.reference_def, "reference DEF"),
        ("def", read_def, options.def_file, "grade's DEF"),
    ):
        try:
            views[key] = reader(path, options.level)
        except (OSError, ValueError, IndexError, ArithmeticError) as error:
            failures.append(("input", f"{what} {path}: {error.strerror if isinstance(error, OSError) else error}"))
            unread += 1
    if "ref_lef" in views and "lef" in views:
        compare_lef(views["ref_lef"], views["lef"], failures)
    if "ref_def" in views and "def" in views:
        compare_def(views["ref_def"], views["def"], failures)

    shown = {}
    for kind, text in failures:
        shown[kind] = shown.get(kind, 0) + 1
        if shown[kind] <= SHOWN_PER_KIND:
            print(f"FAIL {kind}: {text}")
    for kind, count in shown.items():
        if count > SHOWN_PER_KIND:
            print(f"FAIL {kind}: {count - SHOWN_PER_KIND} more differences of this kind")

    if failures:
        count = len(failures) - unread
        text = f"{count} difference{'s' if count != 1 else ''}"
        if unread:
            text = f"{unread} of the 4 inputs unread" + (f", {text}" if count else "")
        print(f"check_dropin: {options.level} fails: {text}")
        return 1
    lef = views["ref_lef"]
    print(f"check_dropin: {options.level} passes: {len(lef['order'])} pins, {len(views['ref_def']['macros'])} macros, "
          f"outline {um(lef['size'][0])} x {um(lef['size'][1])} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
