"""Reader for the parts of LEF and DEF that the floorplan check and the picture use."""

import re

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient
        self.width = 0.0
        self.height = 0.0

    def box(self):
        return (self.x, self.y, self.x + self.width, self.y + self.height)


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = ""
        self.direction = ""
        self.use = "SIGNAL"
        self.layers = set()
        self.x = None
        self.y = None


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = {}

    def core(self):
        """The box of the placement rows."""
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = macros.setdefault(words[1], Macro(words[1]))
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = words[1]
                elif words[0] == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    return macros


def _statements(text):
    """Split a DEF section into its statements, each starting with '-'."""
    for statement in re.split(r"\n\s*-\s+", "\n" + text):
        statement = statement.strip().rstrip(";").strip()
        if statement:
            yield statement


def _section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path, macros):
    with open(path) as handle:
        text = handle.read()
    design = Design()
    design.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / design.units
    die = [float(value) * scale for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design.die = tuple(die)

    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, _ = match.groups()
        x, y = float(x) * scale, float(y) * scale
        width = int(count_x) * float(step_x) * scale
        design.rows.append((x, y, x + width, y + 0.27 * int(count_y)))

    for statement in _statements(_section(text, "COMPONENTS")):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if placed:
            status, x, y, orient = placed.groups()
            component = Component(words[0], words[1], status, float(x) * scale, float(y) * scale, orient)
        else:
            component = Component(words[0], words[1], "UNPLACED", 0.0, 0.0, "N")
        macro = macros.get(component.master)
        if macro:
            turned = component.orient in ("W", "E", "FW", "FE")
            component.width = macro.height if turned else macro.width
            component.height = macro.width if turned else macro.height
        design.components[component.name] = component

    for statement in _statements(_section(text, "PINS")):
        pin = Pin(statement.split()[0])
        for key, value in re.findall(r"\+ (NET|DIRECTION|USE) (\S+)", statement):
            setattr(pin, {"NET": "net", "DIRECTION": "direction", "USE": "use"}[key], value)
        pin.layers = set(re.findall(r"\+ LAYER (\S+)", statement))
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if placed:
            pin.x, pin.y = float(placed.group(1)) * scale, float(placed.group(2)) * scale
        design.pins[pin.name] = pin

    for statement in _statements(_section(text, "NETS")):
        name = statement.split()[0]
        design.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])

    for statement in _statements(_section(text, "SPECIALNETS")):
        name = statement.split()[0]
        design.special_layers[name] = set(re.findall(r"(?:NEW|ROUTED)\s+(M\d+|Pad)", statement))
    return design


def pin_nets(design):
    """Map each (instance, pin) and each ('PIN', port) to its net."""
    found = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            found[(instance, pin)] = net
    return found
