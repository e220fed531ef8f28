# LEF and DEF reader

import gzip
import os
import re


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def net_statements(path):
    """Yield the name and the whole statement of each regular net of a DEF."""
    inside = False
    statement = []
    with open_text(path) as lines:
        for line in lines:
            stripped = line.strip()
            if not inside:
                inside = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                return
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                yield unescape(text.split()[1]), text


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}
        self.shapes = {}
        self.obstructions = set()

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]


class Library:
    """Masters and sites of a set of LEF files, with the masters' pin
    rectangles (in nm) and obstruction layers when shapes is set."""

    def __init__(self, paths, shapes=False):
        self.masters = {}
        self.sites = {}
        self.layers = []
        self.shapes = shapes
        for path in paths:
            self.read(path)

    def read(self, path):
        master = None
        pin = None
        site = None
        in_layer = None
        in_properties = False
        in_obstruction = False
        shape_layer = None
        with open_text(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if in_properties:
                    in_properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if master is None and site is None and in_layer is None:
                    if keyword == "PROPERTYDEFINITIONS":
                        in_properties = True
                    elif keyword == "MACRO":
                        master = Master(words[1])
                    elif keyword == "SITE":
                        site = words[1]
                    elif keyword == "LAYER" and len(words) == 2:
                        in_layer = words[1]
                    continue
                if in_layer is not None:
                    if keyword == "TYPE" and words[1] == "ROUTING" and in_layer not in self.layers:
                        self.layers.append(in_layer)
                    elif keyword == "END" and len(words) > 1 and words[1] == in_layer:
                        in_layer = None
                    continue
                if site is not None:
                    if keyword == "SIZE":
                        self.sites[site] = (float(words[1]), float(words[3]))
                    elif keyword == "END" and len(words) > 1 and words[1] == site:
                        site = None
                    continue
                if pin is not None:
                    if keyword == "DIRECTION":
                        master.pins[pin] = words[1].rstrip(";")
                    elif keyword == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif self.shapes:
                        shape_layer = self.shape(master.shapes[pin], words, shape_layer, path, number)
                    continue
                if in_obstruction:
                    if words == ["END"]:
                        in_obstruction = False
                    elif keyword == "LAYER":
                        master.obstructions.add(words[1].rstrip(";"))
                    elif keyword in ("POLYGON", "VIA"):
                        raise InputError(f"{path}:{number}: {keyword} shapes are not read")
                    continue
                if keyword == "CLASS":
                    master.kind = words[1].rstrip(";")
                elif keyword == "SIZE":
                    try:
                        master.width = float(words[1])
                        master.height = float(words[3])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: cannot read the size of {master.name}")
                elif keyword == "PIN":
                    pin = words[1]
                    master.pins.setdefault(pin, "INOUT")
                    master.shapes.setdefault(pin, set())
                    shape_layer = None
                elif keyword == "OBS" and self.shapes:
                    in_obstruction = True
                elif keyword == "RECT" and self.shapes:
                    raise InputError(f"{path}:{number}: a rectangle outside a pin or obstruction")
                elif keyword == "END" and len(words) > 1 and words[1] == master.name:
                    if master.width is None:
                        raise InputError(f"{path}: {master.name} has no size")
                    self.masters[master.name] = master
                    master = None
        if master is not None or pin is not None:
            raise InputError(f"{path}: ends inside a macro")

    @staticmethod
    def shape(shapes, words, layer, path, number):
        """Add a pin's RECT to shapes, and return the layer in force."""
        keyword = words[0]
        if keyword == "LAYER":
            return words[1].rstrip(";")
        if keyword == "RECT":
            if layer is None:
                raise InputError(f"{path}:{number}: a rectangle without a layer")
            try:
                box = [round(float(value) * 1000) for value in " ".join(words[1:]).rstrip(";").split()[:4]]
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read a rectangle")
            if len(box) != 4:
                raise InputError(f"{path}:{number}: cannot read a rectangle")
            shapes.add((layer, *box))
        elif keyword in ("POLYGON", "VIA"):
            raise InputError(f"{path}:{number}: {keyword} shapes are not read")
        return layer

    def master(self, name):
        if name not in self.masters:
            raise InputError(f"no LEF gives master {name}")
        return self.masters[name]

    def layer_index(self, layer):
        return self.layers.index(layer) if layer in self.layers else -1


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = None
        self.y = None
        self.orient = None


class Net:
    __slots__ = ("name", "pins", "layers", "use")

    def __init__(self, name):
        self.name = name
        self.pins = []
        self.layers = set()
        self.use = "SIGNAL"


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
WIRE_LAYER = re.compile(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


class Design:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path, nets=True):
        self.path = path
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.port_texts = {}
        self.declared = {}
        self.nets = {}
        self.read(path, nets)

    def read(self, path, read_nets):
        section = None
        statement = []
        with open_text(path) as lines:
            for number, line in enumerate(lines, 1):
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                if section is None:
                    words = stripped.split()
                    keyword = words[0]
                    if keyword == "DESIGN":
                        self.name = words[1]
                    elif keyword == "UNITS":
                        self.units = int(words[3])
                    elif keyword == "DIEAREA":
                        points = [int(value) for value in re.findall(r"-?\d+", stripped)]
                        if len(points) != 4:
                            raise InputError(f"{path}:{number}: cannot read DIEAREA")
                        self.die = tuple(points)
                    elif keyword == "ROW":
                        self.rows.append(self.row(words, path, number))
                    elif keyword in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = keyword
                        if len(words) > 1 and words[1].isdigit():
                            self.declared[section] = int(words[1])
                    continue
                if stripped.startswith("END " + section):
                    if statement:
                        raise InputError(f"{path}:{number}: {section} ends inside a statement")
                    section = None
                    continue
                if section == "SPECIALNETS" or (section == "NETS" and not read_nets):
                    continue
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    self.component(text, path, number)
                elif section == "PINS":
                    self.port(text)
                elif section == "NETS":
                    self.net(text)
        if section is not None:
            raise InputError(f"{path}: ends inside {section}")
        for field in ("name", "units", "die"):
            if getattr(self, field) is None:
                raise InputError(f"{path}: no {field.upper()} statement")

    @staticmethod
    def row(words, path, number):
        try:
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = int(words[11])
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: cannot read ROW")
        return (words[2], x, y, count_x, count_y, step_x)

    def component(self, text, path, number):
        words = text.split()
        if len(words) < 3 or words[0] != "-":
            raise InputError(f"{path}:{number}: cannot read component")
        component = Component(unescape(words[1]), words[2])
        placed = PLACEMENT.search(text)
        if placed:
            component.status = placed.group(1)
            component.x = int(placed.group(2))
            component.y = int(placed.group(3))
            component.orient = placed.group(4)
        self.components[component.name] = component

    def port(self, text):
        words = text.split()
        name = unescape(words[1])
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", text)
        self.ports[name] = direction.group(1) if direction else "INOUT"
        self.port_texts[name] = text

    def net(self, text):
        words = text.split(None, 2)
        net = Net(unescape(words[1]))
        rest = words[2] if len(words) > 2 else ""
        plus = rest.find(" + ")
        if rest.startswith("+"):
            plus = 0
        connections = rest if plus < 0 else rest[:plus]
        for instance, pin in CONNECTION.findall(connections):
            net.pins.append((unescape(instance), unescape(pin)))
        if plus >= 0:
            wiring = rest[plus:]
            use = re.search(r"\+\s*USE\s+(\S+)", wiring)
            if use:
                net.use = use.group(1)
            net.layers.update(WIRE_LAYER.findall(wiring))
        self.nets[net.name] = net

    def um(self, value):
        return value / self.units

    def core(self, library):
        """Bounding box of the rows, in database units."""
        if not self.rows:
            raise InputError(f"{self.path}: no rows")
        boxes = []
        for site, x, y, count_x, count_y, step_x in self.rows:
            if site not in library.sites:
                raise InputError(f"no LEF gives site {site}")
            width, height = library.sites[site]
            boxes.append((x, y, x + count_x * step_x, y + round(count_y * height * self.units)))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def box(self, component, library):
        """Placed outline of a component, in database units."""
        master = library.master(component.master)
        width = round(master.width * self.units)
        height = round(master.height * self.units)
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)


# DEF orientation names as OpenDB prints them
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FILL = re.compile(r"^(FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
REPEATER = re.compile(r"^(BUF|INV|HB)")


def flow_variant(name=None):
    """The top's flow variant, by default from FLOW_VARIANT, else base."""
    variant = name or os.environ.get("FLOW_VARIANT") or "base"
    if not re.fullmatch(r"[A-Za-z0-9_]+", variant):
        raise InputError(f"flow variant '{variant}' is not a plain name")
    return variant


def variant_folder(folder, variant):
    """A folder of outputs for a variant: base keeps the plain name, any other adds its own."""
    return folder if variant == "base" else f"{folder}_{variant}"


def results_folder(level, variant="base", work=None):
    """The flow's results of a level. The tile has the base variant only."""
    if level != "ness_tf":
        variant = "base"
    return os.path.join(work or f"build/{level}", "results", "asap7", level, variant)


def latest_def(level, stage="latest", variant="base"):
    """The level's final DEF, else its placed one, from the flow's results."""
    results = results_folder(level, variant)
    names = {"final": ["6_final.def"], "place": ["3_place.def"]}.get(stage, ["6_final.def", "3_place.def"])
    for name in names:
        path = os.path.join(results, name)
        if os.path.isfile(path):
            return path
    raise InputError(f"no {' or '.join(names)} in {results}")


def platform_lefs():
    lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef", "fakeram_256x64.lef"]
    return [os.path.join(lef, name) for name in names]
