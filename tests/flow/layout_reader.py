"""Readers of DEF, LEF and Liberty text for the project's own layout checks."""

import glob
import gzip
import os
import re


class ReadError(Exception):
    pass


def kit_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ReadError("FLOW_HOME is not set, so the kit's views cannot be found")
    path = os.path.join(flow_home, "platforms", "asap7")
    if not os.path.isdir(path):
        raise ReadError(f"no kit folder {path}")
    return path


def read_text(path):
    if not os.path.isfile(path):
        raise ReadError(f"missing file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def latest_def(level):
    """The routed DEF of a level where it is newer than the placed one, else the placed one."""
    placed = os.path.join("build", level, "3_place.def")
    final = os.path.join("build", level, "6_final.def")
    if os.path.exists(final) and (not os.path.exists(placed) or os.path.getmtime(final) >= os.path.getmtime(placed)):
        return final
    return placed


def plain_name(name):
    return name.replace("\\", "")


# orientation of a placed object: (x, y) of a point of its own drawing, turned about the origin
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = None
        self.y = None
        self.orient = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = "SIGNAL"
        self.status = "UNPLACED"
        self.shapes = []
        self.boxes = []


class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.layers = set()
        self.segments = []


class Def:
    """The parts of a DEF that the checks read. Anything else at the top level is an error."""

    SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "PROPERTYDEFINITIONS",
                        "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES", "SPECIALNETS", "COMPONENTMASKSHIFT"}
    SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}

    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.routed = False
        self.sections = set()
        self._parse(read_text(path))
        for needed in ("COMPONENTS", "PINS", "NETS"):
            if needed not in self.sections:
                raise ReadError(f"{path} has no {needed} section")
        if self.dbu is None or len(self.die) < 2:
            raise ReadError(f"{path} has no UNITS or DIEAREA")

    def _parse(self, text):
        lines = text.split("\n")
        index = 0
        while index < len(lines):
            line = lines[index].strip()
            index += 1
            if not line or line.startswith("#"):
                continue
            words = line.split()
            keyword = words[0]
            if keyword == "END" and words[1:] == ["DESIGN"]:
                self.sections.add("END")
                return
            if keyword in ("COMPONENTS", "PINS", "NETS") or keyword in self.SKIPPED_SECTIONS:
                end = self._section_end(lines, index, keyword)
                if keyword == "COMPONENTS":
                    self._components(lines[index:end])
                elif keyword == "PINS":
                    self._pins(lines[index:end])
                elif keyword == "NETS":
                    self._nets(lines[index:end])
                self.sections.add(keyword)
                index = end + 1
                continue
            statement = line
            while not statement.rstrip().endswith(";"):
                if index >= len(lines):
                    raise ReadError(f"{self.path}: statement without ';' at the end of the file: {line[:60]}")
                statement += " " + lines[index].strip()
                index += 1
            words = statement.replace(";", " ; ").split()
            if keyword == "DESIGN":
                self.design = words[1]
            elif keyword == "UNITS":
                self.dbu = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                self.die = list(zip(numbers[0::2], numbers[1::2]))
            elif keyword == "ROW":
                self._row(words, statement)
            elif keyword in self.SKIPPED_STATEMENTS:
                pass
            else:
                raise ReadError(f"{self.path}: unread statement {statement[:80]}")
        raise ReadError(f"{self.path} ends without END DESIGN")

    def _section_end(self, lines, start, keyword):
        for index in range(start, len(lines)):
            if lines[index].strip() == f"END {keyword}":
                return index
        raise ReadError(f"{self.path}: section {keyword} has no END")

    def _row(self, words, statement):
        # ROW name site x y orient DO nx BY ny STEP sx sy ;
        try:
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = int(words[11]) if len(words) > 11 and words[10] == "STEP" else 0
        except (IndexError, ValueError):
            raise ReadError(f"{self.path}: unread row {statement[:80]}")
        if count_y != 1:
            raise ReadError(f"{self.path}: row with {count_y} sites in y is not read: {statement[:80]}")
        self.rows.append({"name": words[1], "site": words[2], "x": x, "y": y, "orient": words[5],
                          "sites": count_x, "step": step_x})

    @staticmethod
    def _statements(lines):
        text = " ".join(line.strip() for line in lines)
        for statement in text.split(";"):
            words = statement.split()
            if words:
                yield words

    def _components(self, lines):
        for words in self._statements(lines):
            if words[0] != "-" or len(words) < 3:
                raise ReadError(f"{self.path}: unread component {' '.join(words[:8])}")
            component = Component(plain_name(words[1]), words[2])
            position = 3
            while position < len(words):
                if words[position] != "+":
                    raise ReadError(f"{self.path}: unread component {' '.join(words[:12])}")
                attribute = words[position + 1]
                if attribute in ("PLACED", "FIXED", "COVER"):
                    if words[position + 2] != "(" or words[position + 5] != ")":
                        raise ReadError(f"{self.path}: unread location of {component.name}")
                    component.status = attribute
                    component.x = int(words[position + 3])
                    component.y = int(words[position + 4])
                    component.orient = words[position + 6]
                    position += 7
                elif attribute == "UNPLACED":
                    position += 2
                else:
                    # SOURCE, WEIGHT, REGION, HALO, PROPERTY and the like: skip to the next attribute
                    position += 2
                    while position < len(words) and words[position] != "+":
                        position += 1
            self.components[component.name] = component

    def _pins(self, lines):
        for words in self._statements(lines):
            if words[0] != "-" or len(words) < 2:
                raise ReadError(f"{self.path}: unread pin {' '.join(words[:8])}")
            pin = Pin(plain_name(words[1]))
            layer = None
            shapes = []
            position = 2
            while position < len(words):
                word = words[position]
                if word == "+":
                    position += 1
                    continue
                if word == "NET":
                    pin.net = plain_name(words[position + 1])
                    position += 2
                elif word == "DIRECTION":
                    pin.direction = words[position + 1]
                    position += 2
                elif word == "USE":
                    pin.use = words[position + 1]
                    position += 2
                elif word == "LAYER":
                    layer = words[position + 1]
                    position += 2
                    if words[position] == "MASK":
                        position += 2
                    if words[position] == "SPACING" or words[position] == "DESIGNRULEWIDTH":
                        position += 2
                    numbers = words[position:position + 8]
                    if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                        raise ReadError(f"{self.path}: unread shape of pin {pin.name}")
                    shapes.append((layer, int(numbers[1]), int(numbers[2]), int(numbers[5]), int(numbers[6])))
                    position += 8
                elif word in ("PLACED", "FIXED", "COVER"):
                    if words[position + 1] != "(" or words[position + 4] != ")":
                        raise ReadError(f"{self.path}: unread location of pin {pin.name}")
                    x, y = int(words[position + 2]), int(words[position + 3])
                    turn = TURNS.get(words[position + 5])
                    if turn is None:
                        raise ReadError(f"{self.path}: unread orientation of pin {pin.name}")
                    pin.status = word
                    for layer_name, x1, y1, x2, y2 in shapes:
                        corners = [turn(x1, y1), turn(x2, y2)]
                        pin.boxes.append((layer_name,
                                          x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                          x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
                    shapes = []
                    position += 6
                elif word in ("SPECIAL", "PORT"):
                    position += 1
                elif word in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
                              "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINPARTIALCUTAREA",
                              "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINPARTIALMETALSIDEAREA",
                              "ANTENNAPINMAXCUTCAR"):
                    position += 2
                    while position < len(words) and words[position] != "+":
                        position += 1
                else:
                    raise ReadError(f"{self.path}: unread word {word} in pin {pin.name}")
            self.pins[pin.name] = pin

    def _nets(self, lines):
        for words in self._statements(lines):
            if words[0] != "-" or len(words) < 2:
                raise ReadError(f"{self.path}: unread net {' '.join(words[:8])}")
            net = Net(plain_name(words[1]))
            position = 2
            while position < len(words) and words[position] == "(":
                if words[position + 3] != ")":
                    raise ReadError(f"{self.path}: unread connection in net {net.name}")
                net.connections.append((plain_name(words[position + 1]), plain_name(words[position + 2])))
                position += 4
            while position < len(words):
                if words[position] != "+":
                    raise ReadError(f"{self.path}: unread word {words[position]} in net {net.name}")
                attribute = words[position + 1]
                if attribute in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    position = self._wiring(net, words, position + 2)
                else:
                    position += 2
                    while position < len(words) and words[position] != "+":
                        position += 1
            self.nets[net.name] = net

    def _wiring(self, net, words, position):
        # layer, options, then points, vias and rectangles, until NEW or the next attribute
        self.routed = True
        while position < len(words):
            layer = words[position]
            net.layers.add(layer)
            position += 1
            while position < len(words) and words[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                position += 1 if words[position] == "TAPER" else 2
            previous = None
            while position < len(words) and words[position] not in ("NEW", "+"):
                word = words[position]
                if word == "(":
                    close = words.index(")", position)
                    values = words[position + 1:close]
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    if previous is not None:
                        net.segments.append((layer, min(previous[0], x), min(previous[1], y),
                                             max(previous[0], x), max(previous[1], y)))
                    else:
                        net.segments.append((layer, x, y, x, y))
                    previous = (x, y)
                    position = close + 1
                elif word == "RECT":
                    values = [int(value) for value in words[position + 2:position + 6]]
                    if previous is not None:
                        net.segments.append((layer, previous[0] + values[0], previous[1] + values[1],
                                             previous[0] + values[2], previous[1] + values[3]))
                    position += 7
                elif word == "VIRTUAL":
                    close = words.index(")", position)
                    position = close + 1
                elif word == "MASK":
                    position += 2
                else:
                    # a via name
                    position += 1
            if position < len(words) and words[position] == "NEW":
                position += 1
                continue
            return position
        return position

    def die_box(self):
        xs = [point[0] for point in self.die]
        ys = [point[1] for point in self.die]
        return min(xs), min(ys), max(xs), max(ys)

    def die_polygon(self):
        if len(self.die) == 2:
            (x1, y1), (x2, y2) = self.die
            return [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
        return list(self.die)

    def um(self, value):
        return value / self.dbu


class Lef:
    """Sites, macro sizes and pin directions of a set of LEF files."""

    def __init__(self, paths):
        self.path = ", ".join(paths)
        self.sites = {}
        self.macros = {}
        for path in paths:
            self._parse(path, read_text(path))

    def _parse(self, path, text):
        site = None
        macro = None
        pin = None
        for number, line in enumerate(text.split("\n"), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
                self.sites[site] = None
            elif words[0] == "MACRO":
                macro = {"name": words[1], "size": None, "class": None, "pins": {}}
                self.macros[words[1]] = macro
            elif macro is not None and words[0] == "END" and len(words) == 2 and words[1] == macro["name"]:
                macro = None
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None and pin is None:
                    macro["size"] = size
                elif site is not None and macro is None:
                    self.sites[site] = size
            elif words[0] == "END" and site is not None and len(words) == 2 and words[1] == site:
                site = None
            elif macro is not None and words[0] == "CLASS" and pin is None and macro["class"] is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro is not None and words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": None}
            elif macro is not None and pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif macro is not None and pin is not None and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif macro is not None and pin is not None and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]

    def size(self, master):
        macro = self.macros.get(master)
        if macro is None or macro["size"] is None:
            raise ReadError(f"no LEF size for {master}")
        return macro["size"]


def kit_lef():
    lef_dir = os.path.join(kit_dir(), "lef")
    paths = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    paths += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    return Lef(paths)


def vt_free(master):
    return re.sub(r"_ASAP7_75t_(SL|L|R|SRAM)$", "", master)


class Liberty:
    """Pin directions of the kit's cells, by cell name without its Vt suffix."""

    def __init__(self, paths):
        self.directions = {}
        if not paths:
            raise ReadError("no Liberty files of the kit found")
        for path in paths:
            cell = None
            pin = None
            for line in read_text(path).split("\n"):
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = vt_free(match.group(1))
                    self.directions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
                if match and cell is not None and pin is not None:
                    self.directions[cell][pin] = match.group(1).upper()

    def direction(self, master, pin):
        cell = self.directions.get(vt_free(master))
        if cell is None or pin not in cell:
            return None
        return cell[pin]


def kit_liberty():
    paths = sorted(glob.glob(os.path.join(kit_dir(), "lib", "NLDM", "asap7sc7p5t_*_LVT_SS_nldm_2*.lib*")))
    return Liberty(paths)
