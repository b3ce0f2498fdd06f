# ============================================================================
# layout_cells.py : cell masters from LEF, instances from DEF
# ============================================================================

import gzip
import re

# Physical-only cells: taps, fillers and decaps carry no logic and are left
# out of every count.
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class LayoutError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind is not None and self.kind.split()[0] in ("BLOCK", "PAD", "RING", "COVER")

    @property
    def is_physical(self):
        return self.kind in PHYSICAL_CLASSES or bool(PHYSICAL_NAMES.match(self.name))

    @property
    def is_standard_cell(self):
        return self.kind is not None and self.kind.split()[0] == "CORE" and not self.is_physical


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise LayoutError(f"cannot read LEF {path}: {error.strerror}")
        current = None
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                current = Master(words[1])
            elif current is None:
                continue
            elif words[0] == "CLASS":
                current.kind = " ".join(words[1:]).rstrip(";").strip()
            elif words[0] == "SIZE":
                match = re.fullmatch(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                if not match:
                    raise LayoutError(f"{path}:{number}: cannot read '{line.strip()}'")
                current.width, current.height = float(match.group(1)), float(match.group(2))
            elif words[0] == "END" and len(words) == 2 and words[1] == current.name:
                if current.kind is None or current.width is None:
                    raise LayoutError(f"{path}: macro {current.name} has no CLASS or SIZE")
                masters[current.name] = current
                current = None
    if not masters:
        raise LayoutError("the LEF files hold no macro")
    return masters


def read_def_components(path):
    """(instance, master) pairs of the COMPONENTS section."""
    declared = None
    components = []
    statement = ""
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lines:
            for line in lines:
                words = line.split()
                if declared is None:
                    if words[:1] == ["COMPONENTS"]:
                        if len(words) != 3 or not words[1].isdigit():
                            raise LayoutError(f"{path}: cannot read '{line.strip()}'")
                        declared = int(words[1])
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                statement += " " + line.strip()
                while ";" in statement:
                    head, statement = statement.split(";", 1)
                    parts = head.split()
                    if len(parts) < 3 or parts[0] != "-":
                        raise LayoutError(f"{path}: cannot read component '{head.strip()[:60]}'")
                    components.append((parts[1], parts[2]))
            else:
                if declared is not None:
                    raise LayoutError(f"{path}: COMPONENTS has no end")
    except OSError as error:
        raise LayoutError(f"cannot read DEF {path}: {error.strerror or error}")
    if declared is None:
        raise LayoutError(f"{path} has no COMPONENTS section")
    if statement.strip() or len(components) != declared:
        raise LayoutError(f"{path}: COMPONENTS declares {declared}, holds {len(components)}")
    return components


def standard_cells(def_path, lef_paths):
    """Standard-cell instances with their masters, and the count of
    physical-only and block instances left out."""
    masters = read_lefs(lef_paths)
    cells = []
    physical = 0
    blocks = 0
    for instance, name in read_def_components(def_path):
        master = masters.get(name)
        if master is None:
            raise LayoutError(f"{def_path}: master {name} of {instance} is in no LEF")
        if master.is_physical:
            physical += 1
        elif master.is_standard_cell:
            cells.append((instance, master))
        elif master.is_block:
            blocks += 1
        else:
            raise LayoutError(f"{def_path}: master {name} has class {master.kind}")
    if not cells:
        raise LayoutError(f"{def_path} holds no standard cell")
    return cells, physical, blocks
