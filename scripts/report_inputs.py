"""Layout and sign-off inputs of the hand-off reports"""

import hashlib
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_em  # noqa: E402


class ReportError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def work_tree_commit(path):
    """The commit of the git work tree that holds a path, found by walking up
    the path as given, because a build folder may be a link out of the tree."""
    folder = os.path.dirname(os.path.abspath(path))
    while True:
        if os.path.exists(os.path.join(folder, ".git")):
            result = subprocess.run(["git", "-C", folder, "log", "-1", "--format=%h"], capture_output=True,
                                    text=True)
            return result.stdout.strip() or None if result.returncode == 0 else None
        if folder == os.path.dirname(folder):
            return None
        folder = os.path.dirname(folder)


def repo_path(path):
    """A path as named from the root of the work tree that holds it, or from
    this repository when the path is the target of one of its links."""
    absolute = os.path.abspath(path)
    folder = absolute
    while True:
        if os.path.exists(os.path.join(folder, ".git")):
            return os.path.relpath(absolute, folder)
        if folder == os.path.dirname(folder):
            break
        folder = os.path.dirname(folder)

    # Tools name a build folder by its target, so map it back through the link.
    real = os.path.realpath(path)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    for entry in sorted(os.listdir(root)):
        link = os.path.join(root, entry)
        if os.path.islink(link):
            target = os.path.realpath(link)
            if real == target or real.startswith(target + os.sep):
                return os.path.normpath(os.path.join(entry, os.path.relpath(real, target)))
    return path


def load_report(report_dir):
    path = os.path.join(report_dir, "report.json")
    if not os.path.isfile(path):
        raise ReportError(f"no report.json in {report_dir}")
    return json.load(open(path))


def check_section(report, name):
    """A check of report.json that ran to a verdict."""
    check = report.get("checks", {}).get(name)
    if check is None:
        raise ReportError(f"report.json holds no {name} check")
    if check.get("status") not in ("pass", "fail"):
        texts = "; ".join(item.get("text", "") for item in check.get("items", []))
        raise ReportError(f"the {name} check ended as {check.get('status')}: {texts[:200]}")
    return check


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise ReportError(f"report.json gives no figure {name}")
    return float(value)


def layout_def(report_dir, given=None):
    """The DEF that the sign-off run analysed, and the flow's DEF that it came from."""
    if given:
        if not os.path.isfile(given):
            raise ReportError(f"no DEF at {given}")
        return given, given
    try:
        path = check_em.report_dir_def(report_dir)
    except check_em.CheckError as error:
        raise ReportError(str(error))
    if os.path.abspath(path) != os.path.abspath(os.path.join(report_dir, "layout", "final.def")):
        return path, path
    log = os.path.join(report_dir, "layout", "export.log")
    source = re.search(r"Reading DEF file: (\S+)", open(log).read()) if os.path.isfile(log) else None
    if not source:
        raise ReportError(f"{log} does not name the DEF that the run's layout/final.def was made from")
    if not os.path.isfile(source.group(1)):
        raise ReportError(f"the run's source DEF {source.group(1)} is gone")
    return path, source.group(1)


def provenance(source, report_dir):
    """One sentence that names the layout and the run."""
    commit = work_tree_commit(source)
    tree = f", work tree at commit {commit}" if commit else ""
    return (f"The layout is ``{repo_path(source)}`` (SHA-256 {sha256(source)[:12]}{tree}), and the sign-off run "
            f"is ``{repo_path(report_dir)}``.")


def read_components(path):
    """Die, core rows, and every placed component as {name: (master, x, y, orient)} in um."""
    units = None
    die = None
    rows = None
    components = {}
    section = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                elif line.startswith("ROW ") and units:
                    words = line.split()
                    if words[2] == "CoreSite" and "DO" in words and "STEP" in words:
                        x, y = int(words[3]), int(words[4])
                        end = x + int(words[words.index("DO") + 1]) * int(words[words.index("STEP") + 1])
                        rows = [x, y, end, y] if rows is None else [min(rows[0], x), min(rows[1], y),
                                                                    max(rows[2], end), max(rows[3], y)]
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("NETS "):
                    break
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    if units is None or die is None or not components:
        raise ReportError(f"{path} gives no UNITS, DIEAREA or COMPONENTS")
    return {"units": units, "die": tuple(value / units for value in die),
            "rows": tuple(value / units for value in rows) if rows else None, "components": components}


def read_connections(path):
    """The instance pins of every regular net as {net: [(instance, pin)]}."""
    nets = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                current = stripped.split()[1].replace("\\", "")
                nets[current] = []
                stripped = stripped[2 + len(stripped.split()[1]):]
            elif current is None or stripped.startswith(("+", "NEW")):
                continue
            head = stripped.split("+", 1)[0]
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                if instance != "PIN":
                    nets[current].append((instance.replace("\\", ""), pin))
            if "+" in stripped or stripped.rstrip().endswith(";"):
                current = None
    if not nets:
        raise ReportError(f"{path} has no NETS section")
    return nets


def lef_sizes_and_outputs(paths):
    """Each macro's size and the names of its output pins, from the cell LEFs."""
    sizes = {}
    outputs = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ReportError(f"no cell LEF at {path}")
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            outputs[name] = {pin.group(1) for pin in re.finditer(
                r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S)
                if re.search(r"\bDIRECTION\s+OUTPUT\b", pin.group(2))}
    return sizes, outputs


def placed_box(size, x, y, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


UNIT_OF_NAME = re.compile(r"^u_core\.(u_[A-Za-z0-9_]+)\.")


def assign_units(components, nets, outputs):
    """Give every instance a unit: the unit in its name, else the unit that
    most of the named cells it drives belong to, repeated until nothing changes,
    as the synthesis report counts cells. What drives no named cell stays apart."""
    unit_of = {}
    for name, (master, _x, _y, _orient) in components.items():
        match = UNIT_OF_NAME.match(name)
        if match:
            unit_of[name] = match.group(1)
        elif name.startswith("u_pad_"):
            unit_of[name] = "pads"
    readers = {}
    for pins in nets.values():
        drivers = [instance for instance, pin in pins
                   if instance in components and pin in outputs.get(components[instance][0], ())]
        loads = [instance for instance, pin in pins
                 if instance in components and pin not in outputs.get(components[instance][0], ())]
        for driver in drivers:
            readers.setdefault(driver, []).extend(loads)
    open_cells = [name for name in components if name not in unit_of]
    while open_cells:
        still_open = []
        found = {}
        for name in open_cells:
            votes = {}
            for load in readers.get(name, ()):
                if load in unit_of:
                    votes[unit_of[load]] = votes.get(unit_of[load], 0) + 1
            if votes:
                found[name] = max(sorted(votes), key=lambda unit: votes[unit])
            else:
                still_open.append(name)
        if not found:
            break
        unit_of.update(found)
        open_cells = still_open
    for name in open_cells:
        unit_of[name] = "no unit"
    return unit_of
