"""Pin shapes of one macro in a LEF file."""

import re


class Macro:
    def __init__(self, name, width, height, pins):
        self.name, self.width, self.height, self.pins = name, width, height, pins

    def edge(self, shape):
        """The edge that a pin shape touches, or None for a shape inside the outline."""
        layer, x1, y1, x2, y2 = shape
        touches = [("west", x1 <= 0), ("east", x2 >= self.width), ("south", y1 <= 0), ("north", y2 >= self.height)]
        found = [edge for edge, touching in touches if touching]
        return found[0] if len(found) == 1 else None


def nanometres(text):
    return round(float(text) * 1000)


def read_macro(path, name):
    """The macro's outline and {pin: {"direction", "use", "shapes": [(layer, x1, y1, x2, y2)]}} in nanometres."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path} has no macro {name}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: macro {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and (nanometres(origin.group(1)) or nanometres(origin.group(2))):
        raise ValueError(f"{path}: macro {name} has an origin off 0 0, which this reader does not shift")

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin_name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes, layer = [], None
        for statement in pin_body.split(";"):
            words = statement.split()
            if words[:1] == ["PORT"]:
                words = words[1:]
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = words[3:] if words[1:2] == ["MASK"] else words[1:]
                if len(numbers) != 4 or layer is None:
                    raise ValueError(f"{path}: pin {pin_name} has a shape that this reader can't read: {statement.strip()}")
                x1, y1, x2, y2 = (nanometres(number) for number in numbers)
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] == "POLYGON":
                raise ValueError(f"{path}: pin {pin_name} has a polygon, which this reader can't read")
        pins[pin_name] = {"direction": direction.group(1) if direction else "",
                          "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if not pins:
        raise ValueError(f"{path}: macro {name} has no pins")
    return Macro(name, nanometres(size.group(1)), nanometres(size.group(2)), pins)
