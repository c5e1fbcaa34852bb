#!/usr/bin/env python3
"""Abstract LEF against the floorplan's keep-out and pin plan."""

import argparse
import re
import sys

EDGES = {"left": "west", "right": "east", "top": "north", "bottom": "south"}
LOWER_LAYERS_COVER = 0.99


class LefError(Exception):
    pass


# LEF reader
# Only the statements below are understood. Anything else inside the macro is
# collected as unknown, so that the check fails on it instead of passing by.
def tokens_of(text):
    words = []
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        for word in line.split():
            if word.endswith(";") and word != ";":
                words.extend([word[:-1], ";"])
            else:
                words.append(word)
    return words


class Lef:
    def __init__(self, path):
        with open(path) as file:
            self.words = tokens_of(file.read())
        self.position = 0
        self.macros = {}
        self.unknown = []
        self.parse()

    def next(self):
        if self.position >= len(self.words):
            raise LefError("unexpected end of file")
        word = self.words[self.position]
        self.position += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_unknown(self, where, first):
        # An unknown statement ends at its semicolon, or at its END line if it
        # opens a block of its own.
        words = [first]
        while self.position < len(self.words):
            word = self.next()
            if word == ";":
                break
            words.append(word)
        self.unknown.append(f"{where}: {' '.join(words[:6])}")

    def parse(self):
        while self.position < len(self.words):
            word = self.next()
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                self.statement()
            elif word == "UNITS":
                self.parse_units()
            elif word == "MACRO":
                self.parse_macro(self.next())
            elif word == "END" and self.words[self.position:self.position + 1] == ["LIBRARY"]:
                self.position += 1
                if self.position != len(self.words):
                    self.unknown.append("text after END LIBRARY")
                return
            else:
                self.skip_unknown("library", word)
        raise LefError("no END LIBRARY")

    def parse_units(self):
        while True:
            word = self.next()
            if word == "END":
                if self.next() != "UNITS":
                    raise LefError("UNITS not closed")
                return
            words = [word] + self.statement()
            if words[:2] != ["DATABASE", "MICRONS"] or len(words) != 3:
                self.unknown.append(f"units: {' '.join(words)}")
            else:
                self.dbu = int(words[2])

    def parse_macro(self, name):
        macro = {"pins": {}, "obs": [], "size": None, "foreign": None, "class": None}
        self.macros[name] = macro
        where = f"macro {name}"
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    raise LefError(f"macro {name} not closed")
                return
            if word == "PIN":
                pin_name = self.next()
                macro["pins"][pin_name] = self.parse_pin(pin_name)
            elif word == "OBS":
                macro["obs"].extend(self.parse_shapes(f"{where} OBS"))
            elif word == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.unknown.append(f"{where}: SIZE {' '.join(words)}")
                else:
                    macro["size"] = (float(words[0]), float(words[2]))
            elif word == "FOREIGN":
                macro["foreign"] = self.statement()
            elif word == "CLASS":
                macro["class"] = self.statement()
            elif word == "ORIGIN":
                words = self.statement()
                if [float(value) for value in words] != [0.0, 0.0]:
                    self.unknown.append(f"{where}: ORIGIN {' '.join(words)}")
            elif word == "SYMMETRY":
                self.statement()
            else:
                self.skip_unknown(where, word)

    def parse_pin(self, name):
        pin = {"direction": None, "use": None, "shapes": []}
        where = f"pin {name}"
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    raise LefError(f"pin {name} not closed")
                return pin
            if word == "DIRECTION":
                pin["direction"] = " ".join(self.statement())
            elif word == "USE":
                pin["use"] = " ".join(self.statement())
            elif word == "SHAPE":
                self.statement()
            elif word == "PORT":
                pin["shapes"].extend(self.parse_shapes(f"{where} PORT"))
            else:
                self.skip_unknown(where, word)

    def parse_shapes(self, where):
        shapes = []
        layer = None
        while True:
            word = self.next()
            if word == "END":
                return shapes
            words = self.statement()
            if word == "LAYER" and len(words) == 1:
                layer = words[0]
            elif word == "RECT" and len(words) == 4 and layer is not None:
                x0, y0, x1, y1 = (float(value) for value in words)
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            else:
                self.unknown.append(f"{where}: {word} {' '.join(words)}")


# Floorplan script
# The pin groups are the lists that the script hands to set_io_pin_constraint,
# each port named outright or by its get_ports pattern. The layers come from
# place_pins, and the pins placed one by one from place_pin.
def evaluate(expression, values):
    def value(match):
        name = match.group(1)
        if name not in values:
            raise KeyError(name)
        return repr(values[name])
    arithmetic = re.sub(r"\$(\w+)", value, expression)
    if not re.fullmatch(r"[\d.\s+\-*/()]+", arithmetic):
        raise ValueError(expression)
    return eval(arithmetic)


def read_floorplan(path, block_path, die_width, die_height):
    with open(path) as file:
        text = file.read()
    joined = re.sub(r"\\\n\s*", " ", text)
    with open(block_path) as file:
        block = file.read()

    keepout = float(re.search(r"^set block_keepout ([\d.]+)\s*$", block, re.M).group(1))
    keepout_layers = re.search(r"^set block_keepout_layers \{([^}]*)\}", block, re.M).group(1).split()

    values = {"die_width": die_width, "die_height": die_height, "keepout": keepout}
    for name, expression in re.findall(r"^\s*set (\w+) \[expr \{([^}]*)\}\]\s*$", joined, re.M):
        try:
            values.setdefault(name, evaluate(expression, values))
        except (KeyError, ValueError):
            pass

    groups = {}
    for name, body in re.findall(r"^set (\w+_ports) \[concat (.*)\]\s*$", joined, re.M):
        patterns = re.findall(r"\[get_ports (\S+?)\]", body)
        bare = re.sub(r"\[lsort[^\]]*\[lmap[^\]]*\[get_ports [^\]]*\][^\]]*\]\]", " ", body)
        if "[" in bare or "]" in bare:
            raise ValueError(f"cannot read the port list {name}")
        groups[name] = {"patterns": patterns + bare.split()}

    for name, side in re.findall(r"set_io_pin_constraint -pin_names \$(\w+) -region (\w+):", joined):
        if name not in groups or side not in EDGES:
            raise ValueError(f"pin constraint on {name} to {side} not understood")
        groups[name]["edge"] = EDGES[side]

    layers = re.search(r"place_pins -hor_layers (\S+) -ver_layers (\S+)", joined)
    for group in groups.values():
        if "edge" not in group:
            raise ValueError("a port list has no pin constraint")
        group["layer"] = layers.group(1) if group["edge"] in ("west", "east") else layers.group(2)

    for port, layer, x, y in re.findall(
            r"place_pin -pin_name (\S+) -layer (\S+) -location \[list \[expr \{([^}]*)\}\] \[expr \{([^}]*)\}\]\]", joined):
        px = evaluate(x, values)
        py = evaluate(y, values)
        distance = {"west": px, "east": die_width - px, "south": py, "north": die_height - py}
        groups[port] = {"patterns": [port], "edge": min(distance, key=distance.get), "layer": layer}
    return keepout, keepout_layers, groups


def glob_matches(pattern, name):
    regex = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(regex, name) is not None


# Die and ports of the routed block
def read_def(path):
    die = None
    dbu = None
    pins = set()
    in_pins = False
    with open(path) as file:
        for line in file:
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins and line.lstrip().startswith("- "):
                pins.add(line.split()[1].replace("\\", ""))
    if die is None or dbu is None or not in_pins:
        raise ValueError(f"{path} has no UNITS, DIEAREA or PINS section")
    x0, y0, x1, y1 = (value / dbu for value in die)
    return (x0, y0, x1, y1), pins


def overlaps(rect, box):
    return rect[0] < box[2] and box[0] < rect[2] and rect[1] < box[3] and box[1] < rect[3]


def covered_area(rects, box):
    clipped = [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3])) for r in rects]
    clipped = [r for r in clipped if r[2] > r[0] and r[3] > r[1]]
    xs = sorted({value for r in clipped for value in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= left and r[2] >= right)
        top = None
        for low, high in spans:
            if top is None or low > top:
                area += (right - left) * (high - low)
                top = high
            elif high > top:
                area += (right - left) * (high - top)
                top = high
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--block", required=True, help="block.tcl, for the keep-out")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    results = []

    def report(item, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} ({item}) {text}")

    try:
        die, def_pins = read_def(args.def_file)
        width, height = die[2] - die[0], die[3] - die[1]
        keepout, keepout_layers, groups = read_floorplan(args.floorplan, args.block, width, height)
        lef = Lef(args.lef)
        macro = lef.macros[args.macro]
    except (OSError, LefError, ValueError, KeyError, AttributeError) as error:
        for item in "abcdef":
            report(item, False, f"not checked: {type(error).__name__}: {error}")
        return 1

    pins = macro["pins"]
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    square = (0.0, 0.0, keepout, keepout)

    # (a) keep-out
    misses = []
    for layer, *rect in macro["obs"]:
        if layer in keepout_layers and overlaps(rect, square):
            misses.append(f"OBS on {layer} at {rect}")
    for name, pin in pins.items():
        for layer, *rect in pin["shapes"]:
            if overlaps(rect, square) and (name in signals or layer in keepout_layers):
                misses.append(f"pin {name} on {layer} at {rect}")
    report("a", not misses, f"keep-out 0 0 {keepout:g} {keepout:g} um free on {'/'.join(keepout_layers)}"
           + (f": {len(misses)} shapes, first {misses[0]}" if misses else ""))

    # (b) pin plan
    misses = []
    matched = {name: 0 for name in groups}
    for name, pin in sorted(signals.items()):
        owners = [group for group, plan in groups.items()
                  if any(glob_matches(pattern, name) for pattern in plan["patterns"])]
        if len(owners) != 1:
            misses.append(f"{name} matches {len(owners)} pin groups")
            continue
        plan = groups[owners[0]]
        matched[owners[0]] += 1
        if not pin["shapes"]:
            misses.append(f"{name} has no shape")
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            touches = {"west": x0 <= 1e-4, "east": x1 >= width - 1e-4,
                       "south": y0 <= 1e-4, "north": y1 >= height - 1e-4}
            if layer != plan["layer"] or not touches[plan["edge"]]:
                edges = [edge for edge, hit in touches.items() if hit] or ["no edge"]
                misses.append(f"{name} on {layer} at {'/'.join(edges)}, planned {plan['layer']} {plan['edge']}")
    misses += [f"pin group {name} has no pin" for name, count in matched.items() if count == 0]
    missing = sorted(def_pins - set(pins))
    extra = sorted(set(pins) - def_pins)
    misses += [f"database port {name} has no pin" for name in missing]
    misses += [f"pin {name} is no database port" for name in extra]
    plan = ", ".join(f"{name} {group['edge']} {group['layer']} {matched[name]}" for name, group in groups.items())
    report("b", not misses, f"{len(signals)} signal pins against the pin plan ({plan}) and {len(def_pins)} database ports"
           + (f": {len(misses)} misses, first {misses[0]}" if misses else ""))

    # (c) supply pins
    misses = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None or not pin["shapes"]:
            misses.append(f"{name} has no pin")
            continue
        if pin["use"] != use:
            misses.append(f"{name} is USE {pin['use']}")
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != ["M9"]:
            misses.append(f"{name} on {','.join(layers)}")
    report("c", not misses, "VDD and VSS pins on M9 only" + (f": {'; '.join(misses)}" if misses else ""))

    # (d) size
    size = macro["size"]
    exact = size is not None and abs(size[0] - width) < 5e-4 and abs(size[1] - height) < 5e-4 \
        and die[0] == 0 and die[1] == 0
    report("d", exact, f"SIZE {size} against die {width:g} x {height:g} um")

    # (e) statements
    report("e", not lef.unknown and len(lef.macros) == 1,
           f"{len(lef.unknown)} statements not understood, {len(lef.macros)} macros"
           + (f": first {lef.unknown[0]}" if lef.unknown else ""))

    # (f) obstructed outline
    # Outside the keep-out, M1 to M4 may open only at the pins, and M5 to M7
    # stay closed over the whole outline.
    misses = []
    outline = (0.0, 0.0, width, height)
    for layer in keepout_layers + ["M5", "M6", "M7"]:
        rects = [tuple(shape[1:]) for shape in macro["obs"] if shape[0] == layer]
        needed = width * height - (keepout * keepout if layer in keepout_layers else 0.0)
        share = covered_area(rects, outline) / needed
        if share < LOWER_LAYERS_COVER:
            misses.append(f"{layer} {100 * share:.1f}%")
    report("f", not misses, f"M1 to M7 obstructed on at least {100 * LOWER_LAYERS_COVER:g}% of the outline"
           + (f": {', '.join(misses)}" if misses else ""))

    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
