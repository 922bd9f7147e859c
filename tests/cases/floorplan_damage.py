#!/usr/bin/env python3
# Damaged layouts for the floorplan check

import argparse
import re
import sys

COMPONENT = re.compile(
    r"^(\s*- )(\S+) (\S+)( .*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )(\S+)( .*)$"
)
PIN_BOX = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACE = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")


class DamageError(Exception):
    pass


# Compare DEF names without their escapes
def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.readlines()
        self.design = "?"
        self.dbu = 1000
        for line in self.lines[:50]:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                self.design = words[1]
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.dbu = int(words[3])

    def write(self, path):
        with open(path, "w") as handle:
            handle.writelines(self.lines)

    def dbu_of(self, microns):
        return int(round(float(microns) * self.dbu))

    # Find a section's header and END lines
    def section(self, name):
        start = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if start is None and words[:1] == [name]:
                start = index
            elif start is not None and words[:2] == ["END", name]:
                return start, index
        raise DamageError(f"no {name} section")

    # List the statements of a section as (name, first line, last line)
    def statements(self, section):
        start, end = self.section(section)
        result = []
        first = None
        for index in range(start + 1, end):
            text = self.lines[index].strip()
            if first is None and text.startswith("- "):
                first = index
            if first is not None and text.endswith(";"):
                result.append((self.lines[first].split()[1], first, index))
                first = None
        return result

    def statement(self, section, name):
        for found, first, last in self.statements(section):
            if plain(found) == plain(name):
                return first, last
        raise DamageError(f"no {name} in {section}")

    def adjust_count(self, section, change):
        start, _ = self.section(section)
        words = self.lines[start].split()
        self.lines[start] = f"{section} {int(words[1]) + change} ;\n"

    def die(self):
        for index, line in enumerate(self.lines):
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise DamageError("DIEAREA is not a rectangle")
                return index, numbers
        raise DamageError("no DIEAREA")

    # Parse a single-line component
    def component(self, name):
        first, last = self.statement("COMPONENTS", name)
        match = COMPONENT.match(self.lines[first].rstrip("\n"))
        if first != last or not match:
            raise DamageError(f"component {name} is not a placed single line")
        return first, match

    def set_component(self, index, match, x, y, orient, master=None):
        lead, name, old_master, status, _, _, close, _, tail = match.groups()
        master = master or old_master
        self.lines[index] = f"{lead}{name} {master}{status}{x} {y}{close}{orient}{tail}\n"

    def masters(self):
        result = {}
        for line in self.lines[slice(*self.section("COMPONENTS"))]:
            words = line.split()
            if words[:1] == ["-"] and len(words) > 2:
                result[plain(words[1])] = words[2]
        return result

    # Drop connections to the given pins of an instance from every net
    def disconnect(self, instance, pins):
        pattern = re.compile(
            r"\(\s*" + re.escape(instance) + r"\s+(" + "|".join(pins) + r")\s*\)\s?"
        )
        start, end = self.section("NETS")
        removed = 0
        for index in range(start + 1, end):
            line = self.lines[index]
            if instance in line:
                line, count = pattern.subn("", line)
                if count:
                    removed += count
                    self.lines[index] = line
        return removed

    # Parse a pin with one box and orientation N
    def pin(self, name):
        first, last = self.statement("PINS", name)
        text = "".join(self.lines[first:last + 1])
        boxes = PIN_BOX.findall(text)
        places = PIN_PLACE.findall(text)
        if len(boxes) != 1 or len(places) != 1 or places[0][3] != "N":
            raise DamageError(f"pin {name} has not one box placed N")
        layer, *box = boxes[0]
        status, x, y, _ = places[0]
        return first, last, layer, [int(value) for value in box], int(x), int(y)

    def move_pin(self, name, x, y):
        first, last, _, _, _, _ = self.pin(name)
        for index in range(first, last + 1):
            self.lines[index] = PIN_PLACE.sub(
                lambda match: f"+ {match.group(1)} ( {x} {y} ) {match.group(4)}", self.lines[index]
            )


def microns(layout, value):
    return f"{value / layout.dbu:.3f}"


# Damages
# Each one changes the layout copy and returns what it did.

def damage_none(layout):
    return "layout left as built"


def damage_wire(layout, layer, net="scan_en"):
    _, last = layout.statement("NETS", net)
    _, (x0, y0, _, _) = layout.die()
    x = x0 + 10 * layout.dbu
    y = y0 + 10 * layout.dbu
    line = layout.lines[last].rstrip("\n")
    if not line.endswith(";"):
        raise DamageError(f"net {net} does not end on its own line")
    wire = f"+ ROUTED {layer} ( {x} {y} ) ( {x + 10 * layout.dbu} * )"
    layout.lines[last] = line[:-1].rstrip() + "\n      " + wire + " ;\n"
    return f"net {net} given a 10 um wire on {layer}"


def damage_die(layout, axis, scale):
    index, (x0, y0, x1, y1) = layout.die()
    low, high = (x0, x1) if axis == "x" else (y0, y1)
    size = high - low
    new_size = int(round(size * float(scale)))
    if (size - new_size) % 2:
        new_size += 1
    new_low = low + (size - new_size) // 2
    new_high = new_low + new_size
    if axis == "x":
        x0, x1 = new_low, new_high
    else:
        y0, y1 = new_low, new_high
    layout.lines[index] = f"DIEAREA ( {x0} {y0} ) ( {x1} {y1} ) ;\n"
    dimension = "width" if axis == "x" else "height"
    return (
        f"die {dimension} scaled by {scale} about its middle "
        f"({microns(layout, size)} to {microns(layout, new_size)} um)"
    )


def damage_pin_edge(layout, name, edge):
    _, _, _, (bx0, by0, bx1, by1), x, y = layout.pin(name)
    _, (x0, y0, x1, y1) = layout.die()
    new_x, new_y = x, y
    if edge == "east":
        new_x = x1 - bx1
    elif edge == "west":
        new_x = x0 - bx0
    elif edge == "north":
        new_y = y1 - by1
    elif edge == "south":
        new_y = y0 - by0
    else:
        raise DamageError(f"unknown edge {edge}")
    layout.move_pin(name, new_x, new_y)
    return f"pin {name} moved to the {edge} edge at ({microns(layout, new_x)}, {microns(layout, new_y)}) um"


def damage_pin_layer(layout, name, layer):
    first, last, old_layer, _, _, _ = layout.pin(name)
    for index in range(first, last + 1):
        layout.lines[index] = layout.lines[index].replace(f"+ LAYER {old_layer} ", f"+ LAYER {layer} ")
    return f"pin {name} moved from {old_layer} to {layer}"


def damage_pin_shift(layout, name, dx, dy):
    _, _, _, _, x, y = layout.pin(name)
    new_x = x + layout.dbu_of(dx)
    new_y = y + layout.dbu_of(dy)
    layout.move_pin(name, new_x, new_y)
    return f"pin {name} moved by ({dx}, {dy}) um along its edge"


def damage_pin_mirror(layout, name):
    _, _, _, _, x, y = layout.pin(name)
    _, (x0, _, x1, _) = layout.die()
    new_x = x0 + x1 - x
    layout.move_pin(name, new_x, y)
    return f"pin {name} mirrored about the middle from x {microns(layout, x)} to {microns(layout, new_x)} um"


def damage_pin_swap(layout, first, second):
    _, (x0, y0, x1, y1) = layout.die()
    places = []
    for name in (first, second):
        _, _, _, (bx0, by0, bx1, by1), x, y = layout.pin(name)
        if x + bx0 <= x0 or x + bx1 >= x1:
            places.append(("y", x, y))
        elif y + by0 <= y0 or y + by1 >= y1:
            places.append(("x", x, y))
        else:
            raise DamageError(f"pin {name} is on no edge")
    (axis, first_x, first_y), (other_axis, second_x, second_y) = places
    if axis != other_axis:
        raise DamageError(f"pins {first} and {second} run along different axes")

    # Keep each pin's own depth into the die, since the layers' boxes differ
    if axis == "y":
        layout.move_pin(first, first_x, second_y)
        layout.move_pin(second, second_x, first_y)
        along = (microns(layout, first_y), microns(layout, second_y))
    else:
        layout.move_pin(first, second_x, first_y)
        layout.move_pin(second, first_x, second_y)
        along = (microns(layout, first_x), microns(layout, second_x))
    return f"pins {first} and {second} swapped along their edge ({along[0]} and {along[1]} um)"


def damage_inst_orient(layout, name, orient):
    index, match = layout.component(name)
    old = match.group(8)
    layout.set_component(index, match, match.group(5), match.group(6), orient)
    return f"instance {name} turned from {old} to {orient}"


def damage_inst_shift(layout, name, dx, dy):
    index, match = layout.component(name)
    x = int(match.group(5)) + layout.dbu_of(dx)
    y = int(match.group(6)) + layout.dbu_of(dy)
    layout.set_component(index, match, x, y, match.group(8))
    return f"instance {name} moved by ({dx}, {dy}) um"


def damage_inst_remove(layout, name):
    index, match = layout.component(name)
    del layout.lines[index]
    layout.adjust_count("COMPONENTS", -1)
    removed = layout.disconnect(match.group(2), [r"\S+"])
    return f"instance {name} ({match.group(3)}) removed with {removed} net connections"


def damage_inst_copy(layout, name):
    index, match = layout.component(name)
    copy = match.group(2) + "_copy"
    layout.lines.insert(index + 1, layout.lines[index].replace(match.group(2), copy, 1))
    layout.adjust_count("COMPONENTS", 1)
    return f"instance {name} ({match.group(3)}) copied as {plain(copy)} on the same place"


def damage_crowd(layout, macro):
    _, target = layout.component(macro)
    x = int(target.group(5)) - layout.dbu // 2
    y = int(target.group(6)) + layout.dbu
    start, end = layout.section("COMPONENTS")
    for index in range(start + 1, end):
        match = COMPONENT.match(layout.lines[index].rstrip("\n"))
        if match and "+ PLACED" in match.group(4):
            layout.set_component(index, match, x, y, "N")
            return (
                f"cell {plain(match.group(2))} ({match.group(3)}) moved 0.5 um west of "
                f"{macro} at ({microns(layout, x)}, {microns(layout, y)}) um"
            )
    raise DamageError("no placed cell to move")


def damage_scan_plain(layout):
    start, end = layout.section("COMPONENTS")
    for index in range(start + 1, end):
        match = COMPONENT.match(layout.lines[index].rstrip("\n"))
        flop = match and re.match(r"^SDFHx1_ASAP7_75t_(\w+)$", match.group(3))
        if flop:
            master = f"DFFHQNx1_ASAP7_75t_{flop.group(1)}"
            layout.set_component(index, match, match.group(5), match.group(6), match.group(8), master)
            removed = layout.disconnect(match.group(2), ["SE", "SI"])
            return (
                f"scan flop {plain(match.group(2))} replaced by {master}, "
                f"{removed} scan connections dropped"
            )
    raise DamageError("no SDFHx1 flop")


def damage_scan_open(layout):
    masters = layout.masters()
    for net, first, last in layout.statements("NETS"):
        if net == "scan_en":
            continue
        for index in range(first, last + 1):
            for instance in re.findall(r"\(\s*(\S+)\s+SI\s*\)", layout.lines[index]):
                if masters.get(plain(instance), "").startswith("SDF"):
                    layout.disconnect(instance, ["SI"])
                    return f"scan input of {plain(instance)} left open (was on net {plain(net)})"
    raise DamageError("no stitched scan input")


DAMAGES = {
    "none": damage_none,
    "wire": damage_wire,
    "die": damage_die,
    "pin_edge": damage_pin_edge,
    "pin_layer": damage_pin_layer,
    "pin_shift": damage_pin_shift,
    "pin_mirror": damage_pin_mirror,
    "pin_swap": damage_pin_swap,
    "inst_orient": damage_inst_orient,
    "inst_shift": damage_inst_shift,
    "inst_remove": damage_inst_remove,
    "inst_copy": damage_inst_copy,
    "crowd": damage_crowd,
    "scan_plain": damage_scan_plain,
    "scan_open": damage_scan_open,
}


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of a DEF")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("damage", choices=sorted(DAMAGES))
    parser.add_argument("arguments", nargs="*")
    options = parser.parse_args()

    try:
        layout = Layout(options.source)
        done = DAMAGES[options.damage](layout, *options.arguments)
        layout.write(options.target)
    except (OSError, DamageError, TypeError) as error:
        print(f"floorplan selftest: no {options.damage} damage made in {options.source}: {error}")
        return 1
    print(f"floorplan selftest: {layout.design}, {done}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
