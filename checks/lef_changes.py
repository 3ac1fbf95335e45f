#!/usr/bin/env python3

import argparse
import collections
import re
import sys

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
NAMED_BLOCKS = ("SITE", "VIA", "VIARULE", "NONDEFAULTRULE", "LAYER")
EXAMPLES = 3
PIN_LINES = 20


class Failed(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        self.words = []
        try:
            with open(path) as handle:
                for number, line in enumerate(handle, 1):
                    if '"' not in line:
                        line = line.split("#")[0]
                    self.words += [(word, number) for word in TOKEN.findall(line)]
        except (OSError, UnicodeDecodeError) as error:
            raise Failed(f"{path} cannot be read: {error}")
        self.position = 0

    def at_end(self):
        return self.position >= len(self.words)

    def peek(self):
        return self.words[self.position][0] if not self.at_end() else None

    def next(self):
        if self.at_end():
            raise Failed(f"{self.path}: the file ends inside a statement or block")
        word = self.words[self.position][0]
        self.position += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def fail(self, message):
        line = self.words[min(self.position, len(self.words) - 1)][1] if self.words else 0
        raise Failed(f"{self.path}:{line}: {message}")

    def skip_block(self, name):
        while True:
            word = self.next()
            if word == "END" and self.peek() == name:
                self.next()
                return


def number(tokens, text, scale):
    try:
        return round(float(text) * scale)
    except ValueError:
        tokens.fail(f"{text} is not a number")


def read_geometry(tokens, scale, shapes):
    layer = None
    while True:
        word = tokens.peek()
        if word == "END":
            tokens.next()
            return
        words = tokens.statement()
        if not words:
            continue
        keyword, values = words[0], words[1:]
        if values[:1] == ["MASK"]:
            values = values[2:]
        if keyword == "LAYER":
            if not values:
                tokens.fail("LAYER without a name")
            layer = values[0]
        elif keyword == "RECT":
            if layer is None or len(values) != 4:
                tokens.fail(f"RECT {' '.join(values)} cannot be read")
            x0, y0, x1, y1 = (number(tokens, value, scale) for value in values)
            shapes[layer][("RECT", min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))] += 1
        elif keyword == "POLYGON":
            if layer is None or len(values) < 6 or len(values) % 2:
                tokens.fail(f"POLYGON {' '.join(values[:6])} cannot be read")
            points = tuple(number(tokens, value, scale) for value in values)
            shapes[layer][("POLYGON",) + points] += 1
        elif keyword in ("PATH", "VIA"):
            shapes[layer if keyword == "PATH" else "VIA"][(keyword,) + tuple(values)] += 1


def read_pin(tokens, name, scale):
    pin = {"properties": collections.Counter(), "shapes": collections.defaultdict(collections.Counter)}
    while True:
        word = tokens.peek()
        if word == "END":
            tokens.next()
            if tokens.next() != name:
                tokens.fail(f"PIN {name} is not closed by its own END")
            return pin
        if word == "PORT":
            tokens.next()
            read_geometry(tokens, scale, pin["shapes"])
        else:
            words = tokens.statement()
            if words:
                pin["properties"][tuple(words)] += 1


def read_macro(tokens, name, scale):
    macro = {"statements": {}, "pins": {}, "obs": collections.defaultdict(collections.Counter)}
    while True:
        word = tokens.peek()
        if word == "END":
            tokens.next()
            if tokens.next() != name:
                tokens.fail(f"MACRO {name} is not closed by its own END")
            return macro
        if word == "PIN":
            tokens.next()
            pin = tokens.next()
            if pin in macro["pins"]:
                tokens.fail(f"PIN {pin} is given twice")
            macro["pins"][pin] = read_pin(tokens, pin, scale)
        elif word in ("OBS", "DENSITY"):
            tokens.next()
            read_geometry(tokens, scale, macro["obs"] if word == "OBS" else collections.defaultdict(collections.Counter))
        else:
            words = tokens.statement()
            if words:
                macro["statements"].setdefault(words[0], []).append(" ".join(words[1:]))


def read_lef(path):
    tokens = Tokens(path)
    scale = 1000
    macros = {}
    while not tokens.at_end():
        word = tokens.next()
        if word == "MACRO":
            name = tokens.next()
            macros[name] = read_macro(tokens, name, scale)
        elif word == "UNITS":
            while tokens.peek() != "END":
                words = tokens.statement()
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                    scale = number(tokens, words[2], 1)
            tokens.next()
            if tokens.next() != "UNITS":
                tokens.fail("UNITS is not closed")
        elif word == "PROPERTYDEFINITIONS":
            tokens.skip_block("PROPERTYDEFINITIONS")
        elif word in NAMED_BLOCKS:
            tokens.skip_block(tokens.next())
        elif word == "SPACING":
            tokens.skip_block("SPACING")
        elif word == "BEGINEXT":
            while tokens.next() != "ENDEXT":
                pass
        elif word == "END":
            if tokens.next() != "LIBRARY":
                tokens.fail("END outside a block")
        else:
            tokens.position -= 1
            tokens.statement()
    if not macros:
        raise Failed(f"{path} has no MACRO")
    return macros, scale


def area(shape):
    if shape[0] == "RECT":
        return (shape[3] - shape[1]) * (shape[4] - shape[2])
    if shape[0] == "POLYGON":
        xs, ys = shape[1::2], shape[2::2]
        return abs(sum(xs[index] * ys[index - 1] - xs[index - 1] * ys[index] for index in range(len(xs)))) / 2
    return 0


def describe(shape, scale):
    if shape[0] in ("RECT", "POLYGON"):
        return f"{shape[0]} {' '.join(f'{value / scale:g}' for value in shape[1:9])}{' ...' if len(shape) > 9 else ''}"
    return " ".join(shape)


def compare_macro(name, before, after, scale, lines, sections):
    for keyword in sorted(set(before["statements"]) | set(after["statements"])):
        old, new = before["statements"].get(keyword, []), after["statements"].get(keyword, [])
        if sorted(old) != sorted(new):
            lines.append(f"{name} {keyword}: {'; '.join(old) or 'none'} -> {'; '.join(new) or 'none'}")
            sections.append(keyword)

    pins_before, pins_after = before["pins"], after["pins"]
    removed = sorted(set(pins_before) - set(pins_after))
    added = sorted(set(pins_after) - set(pins_before))
    if removed:
        lines.append(f"{name} pins removed: {len(removed)}, such as {', '.join(removed[:EXAMPLES])}")
        sections.append("PIN removed")
    if added:
        lines.append(f"{name} pins added: {len(added)}, such as {', '.join(added[:EXAMPLES])}")
        sections.append("PIN added")

    # pin shapes, then the rest of each pin's statements, antenna figures apart
    shape_pins = []
    property_lines = []
    property_pins = collections.defaultdict(list)
    for pin in sorted(set(pins_before) & set(pins_after)):
        old, new = pins_before[pin], pins_after[pin]
        for layer in sorted(set(old["shapes"]) | set(new["shapes"])):
            gone = old["shapes"].get(layer, collections.Counter()) - new["shapes"].get(layer, collections.Counter())
            made = new["shapes"].get(layer, collections.Counter()) - old["shapes"].get(layer, collections.Counter())
            if gone or made:
                shape_pins.append(pin)
                example = next(iter(made or gone))
                lines.append(f"{name} PIN {pin} {layer}: {sum(gone.values())} shapes removed, {sum(made.values())} added, "
                             f"such as {'+' if made else '-'}{describe(example, scale)}")
        gone, made = old["properties"] - new["properties"], new["properties"] - old["properties"]
        for statement in list(gone) + list(made):
            kind = "PIN antenna" if statement[0].startswith("ANTENNA") else "PIN properties"
            if pin not in property_pins[kind]:
                property_pins[kind].append(pin)
        if gone or made:
            changes = [f"-{' '.join(words)}" for words in gone] + [f"+{' '.join(words)}" for words in made]
            property_lines.append(f"{name} PIN {pin}: {'; '.join(changes[:2 * EXAMPLES])}")
    lines += property_lines[:PIN_LINES]
    if len(property_lines) > PIN_LINES:
        lines.append(f"{name}: {len(property_lines) - PIN_LINES} more pins with changed statements")
    pins = lambda count: f"{count} pin" if count == 1 else f"{count} pins"
    if shape_pins:
        sections.append(f"PIN shapes ({pins(len(set(shape_pins)))})")
    for kind in ("PIN properties", "PIN antenna"):
        if property_pins[kind]:
            sections.append(f"{kind} ({pins(len(property_pins[kind]))})")

    # obstructions layer by layer
    layers = sorted(set(before["obs"]) | set(after["obs"]))
    changed = []
    rows = []
    notes = []
    for layer in layers:
        old, new = before["obs"].get(layer, collections.Counter()), after["obs"].get(layer, collections.Counter())
        same = old == new
        count_old, count_new = sum(old.values()), sum(new.values())
        area_old = sum(area(shape) * times for shape, times in old.items()) / scale ** 2
        area_new = sum(area(shape) * times for shape, times in new.items()) / scale ** 2
        rows.append(f"  {layer:<8} {count_old:>7} /{count_new:<7} {area_old:>14.4f} /{area_new:<14.4f} "
                    f"{'same' if same else 'differs'}")
        if not same:
            changed.append(layer)
            gone, made = old - new, new - old
            example = next(iter(made or gone))
            notes.append(f"{name} OBS {layer}: {sum(gone.values())} shapes removed, {sum(made.values())} added, "
                         f"such as {'+' if made else '-'}{describe(example, scale)}")
    lines.append(f"{name} OBS by layer, before / after: rects, sum of rect areas (um2)")
    lines += rows + notes
    if changed:
        sections.append(f"OBS {', '.join(changed)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()

    try:
        before, scale_before = read_lef(args.before)
        after, scale_after = read_lef(args.after)
    except Failed as error:
        print(f"lef_changes: {error}")
        return 1
    if scale_before != scale_after:
        print(f"lef_changes: database units differ, {scale_before} and {scale_after} per um")
        return 1

    lines = []
    sections = []
    for name in sorted(set(before) - set(after)):
        lines.append(f"MACRO {name} only in {args.before}")
        sections.append(f"MACRO {name}")
    for name in sorted(set(after) - set(before)):
        lines.append(f"MACRO {name} only in {args.after}")
        sections.append(f"MACRO {name}")
    for name in sorted(set(before) & set(after)):
        pins = len(after[name]["pins"])
        obs = sum(sum(shapes.values()) for shapes in after[name]["obs"].values())
        lines.append(f"MACRO {name}: {pins} pins, {obs} OBS shapes in {args.after}")
        compare_macro(name, before[name], after[name], scale_before, lines, sections)

    print("\n".join(lines))
    print("LEF same" if not sections else f"LEF differs: {', '.join(sections)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
