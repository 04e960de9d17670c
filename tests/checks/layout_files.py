# ----------------------------------------------------------------------------
# layout_files.py   LEF and DEF readers for the layout figures
# ----------------------------------------------------------------------------

import re
from dataclasses import dataclass, field
from pathlib import Path


class LayoutError(Exception):
    pass


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    @property
    def area(self):
        return self.width * self.height


@dataclass
class Layout:
    design: str
    units: int
    die: tuple
    rows: list = field(default_factory=list)
    components: list = field(default_factory=list)
    places: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)


def read_lefs(paths):
    """Masters by name: LEF class, size in um and pin directions."""
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise LayoutError(f"{path} not found")
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = ""
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
    return masters


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_nets(text, path):
    """Signal nets by name, each a list of (instance, pin); ports as PIN."""
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise LayoutError(f"{path}: no NETS section")
    nets = {}
    name = None
    header = ""
    for line in section.group(2).splitlines():
        words = line.split(None, 2)
        if words and words[0] == "-" and len(words) > 1:
            name = words[1]
            header = words[2] if len(words) > 2 else ""
        elif name is not None:
            header += " " + line
        else:
            continue
        # The connections end where the first option or the semicolon starts
        end = re.search(r"(^|\s)[+;]", header)
        if end:
            nets[name] = CONNECTION.findall(header[:end.start()])
            name = None
    if len(nets) != int(section.group(1)):
        raise LayoutError(f"{path}: {len(nets)} nets read, {section.group(1)} declared")
    return nets


def read_def(path, connections=False):
    if not Path(path).is_file():
        raise LayoutError(f"{path} not found")
    text = Path(path).read_text()

    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not (design and units and die):
        raise LayoutError(f"{path}: no DESIGN, UNITS or DIEAREA line")
    scale = int(units.group(1))
    layout = Layout(design.group(1), scale, tuple(int(value) / scale for value in die.groups()))

    # ROW name site x y orient DO nx BY ny STEP sx sy
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        layout.rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                            int(step_x or 0) / scale, int(step_y or 0) / scale))

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise LayoutError(f"{path}: no COMPONENTS section")
    for match in COMPONENT.finditer(section.group(2)):
        name, master, rest = match.groups()
        status = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)", rest)
        layout.components.append((name, master, status.group(1) if status else "UNPLACED"))
        place = PLACE.search(rest)
        if place:
            layout.places[name] = (int(place.group(2)), int(place.group(3)), place.group(4))
    if len(layout.components) != int(section.group(1)):
        raise LayoutError(f"{path}: {len(layout.components)} components read, {section.group(1)} declared")
    if connections:
        layout.nets = read_nets(text, path)
    return layout


def core_box(layout, masters):
    """Bounding box of the rows, in um."""
    if not layout.rows:
        raise LayoutError(f"{layout.design}: the DEF has no rows")
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        width = masters[site].width if site in masters else step_x
        height = masters[site].height if site in masters else step_y
        left = min(left, x)
        bottom = min(bottom, y)
        right = max(right, x + (count_x - 1) * step_x + width)
        top = max(top, y + (count_y - 1) * step_y + height)
    return left, bottom, right, top


def read_site_sizes(paths, masters):
    """Adds the SITE sizes of the technology and cell LEFs."""
    for path in paths:
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE":
                site = Master(words[1], "SITE")
            elif site is not None and words[0] == "SIZE":
                site.width = float(words[1])
                site.height = float(words[3])
            elif site is not None and words[0] == "END":
                masters.setdefault(site.name, site)
                site = None


# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

def is_physical_only(master):
    """Taps, fill, decap and end caps, which do no logic."""
    return (master.kind.startswith(("CORE WELLTAP", "CORE SPACER", "ENDCAP"))
            or re.match(r"^(TAPCELL|FILLER|DECAP)", master.name) is not None)


def is_tap(master):
    return master.kind.startswith("CORE WELLTAP") or master.name.startswith("TAPCELL")


def is_block(master):
    return master.kind.startswith(("BLOCK", "RING", "PAD"))
