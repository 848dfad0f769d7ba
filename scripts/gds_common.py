# ============================================================================
# gds_common.py
# Layer names and GDS input of the revision comparisons
# ============================================================================

import argparse
import glob
import os
import re
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# ----------------------------------------------------------------------------
# Layers the ECO may change
# ----------------------------------------------------------------------------

# V0 is left out on purpose. It joins M1 to the local interconnect (LISD and
# LIG), which only the standard cells draw, and the router's vias start at V1
# (VIA12), so a change on V0 is a change inside a cell.
ROUTING = {f"M{number}" for number in range(1, 10)} | {f"V{number}" for number in range(1, 9)}

DEFAULT_KIT = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")

POLYGONS = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths


class Failure(Exception):
    pass


def is_routing(name):
    return name is not None and re.split(r"[\s.]", name)[0] in ROUTING


# ----------------------------------------------------------------------------
# Layer names from the kit
# ----------------------------------------------------------------------------

def kit_layer_names(kit):
    folder = os.path.join(kit, "KLayout")
    properties = sorted(glob.glob(os.path.join(folder, "*.lyp")))
    technologies = sorted(glob.glob(os.path.join(folder, "*.lyt")))
    if not properties:
        raise Failure(f"no layer properties (.lyp) in {folder}")
    names = {}

    # Entries are named like "19   / 0     M1 drawing"
    for path in properties:
        for entry in ElementTree.parse(path).getroot().iter("properties"):
            source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            if source and name:
                names.setdefault((int(source[1]), int(source[2])), name)

    # The LEF/DEF reader's map adds the layers that the stream-out draws
    # itself, such as the die area on 235/0
    for path in technologies:
        for mapping in ElementTree.parse(path).getroot().iter("layer-map"):
            for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", mapping.text or ""):
                names.setdefault((int(layer), int(datatype)), name.strip())

    return names


# ----------------------------------------------------------------------------
# GDS input
# ----------------------------------------------------------------------------

# Layout, top cell and layer indexes by (layer, datatype)
def read_top(label, path, top_name):
    if not os.path.isfile(path):
        raise Failure(f"{label} GDS {path} missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"{label} GDS {path} unreadable: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{label} GDS {path} has no cell {top_name}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


# Arguments that every revision comparison takes
def revision_parser():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS of the base revision")
    parser.add_argument("eco", help="GDS of the ECO revision")
    parser.add_argument("--top", required=True, help="top cell in both files")
    parser.add_argument("--threads", type=int, default=4, help="threads of the flat XOR")
    parser.add_argument("--kit", default=DEFAULT_KIT, help="ASAP7 platform folder with the KLayout layer map")
    return parser
