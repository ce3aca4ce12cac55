"""Reads the abstract LEF of one block: its size, pins with their shapes, and obstructions."""
import re
from dataclasses import dataclass, field


class LefError(Exception):
    pass


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)  # (layer, (x0, y0, x1, y1)) in um

    @property
    def supply(self):
        return self.use in ("POWER", "GROUND")


@dataclass
class Macro:
    name: str
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)
    obstructions: list = field(default_factory=list)  # (layer, (x0, y0, x1, y1)) in um


def _statements(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    for number, line in enumerate(text.split("\n"), 1):
        for part in line.split(";"):
            words = part.split()
            if words:
                yield number, words


def _rect(number, words):
    if len(words) != 5:
        raise LefError(f"line {number}: RECT needs four coordinates, not {' '.join(words[1:])}")
    x0, y0, x1, y1 = (float(value) for value in words[1:])
    if x1 <= x0 or y1 <= y0:
        raise LefError(f"line {number}: empty or inverted RECT {' '.join(words[1:])}")
    return (x0, y0, x1, y1)


def read_lef(path):
    """Returns the one MACRO of the file. A statement that the reader does not know is an error."""
    macro = None
    pin = None
    in_port = in_obs = False
    layer = None
    for number, words in _statements(path):
        key = words[0]
        if macro is None:
            if key == "MACRO":
                macro = Macro(words[1])
            elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                continue
            else:
                raise LefError(f"line {number}: unexpected {key} outside the macro")
        elif in_port or in_obs:
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                if layer is None:
                    raise LefError(f"line {number}: RECT before LAYER")
                target = pin.shapes if in_port else macro.obstructions
                target.append((layer, _rect(number, words)))
            elif key == "END" and len(words) == 1:
                in_port = in_obs = False
                layer = None
            else:
                raise LefError(f"line {number}: unexpected {' '.join(words)} in a port or obstruction")
        elif pin is not None:
            if key == "DIRECTION":
                pin.direction = words[1]
            elif key == "USE":
                pin.use = words[1]
            elif key == "PORT":
                in_port = True
            elif key == "END":
                if words[1:] != [pin.name]:
                    raise LefError(f"line {number}: END {' '.join(words[1:])} closes pin {pin.name}")
                if pin.name in macro.pins:
                    raise LefError(f"line {number}: pin {pin.name} twice")
                macro.pins[pin.name] = pin
                pin = None
            else:
                raise LefError(f"line {number}: unexpected {key} in pin {pin.name}")
        elif key == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"line {number}: SIZE W BY H expected")
            macro.width, macro.height = float(words[1]), float(words[3])
        elif key == "PIN":
            pin = Pin(words[1])
        elif key == "OBS":
            in_obs = True
        elif key in ("CLASS", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE"):
            continue
        elif key == "END":
            if words[1:] == [macro.name]:
                return macro
            raise LefError(f"line {number}: END {' '.join(words[1:])} inside macro {macro.name}")
        else:
            raise LefError(f"line {number}: unexpected {key} in macro {macro.name}")
    raise LefError("no complete MACRO in the file")


def pin_edge(rect, width, height, tolerance):
    """The outline edge that a pin shape touches: west, east, south, north, or None."""
    x0, y0, x1, y1 = rect
    if abs(x0) <= tolerance:
        return "west"
    if abs(x1 - width) <= tolerance:
        return "east"
    if abs(y0) <= tolerance:
        return "south"
    if abs(y1 - height) <= tolerance:
        return "north"
    return None
