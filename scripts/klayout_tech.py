"""The layer map of a KLayout technology file (the platform's asap7.lyt), shared by the scripts
that read or draw the GDS by layer name."""
import re
import sys


def layer_map(tech_file, tool):
    """Each layer name's GDS (layer, datatype); exits with TOOL's FAIL line if the file has none."""
    text = open(tech_file).read()
    found = re.search(r"<layer-map>layer_map\(([^)]+)\)</layer-map>", text)
    if not found:
        sys.exit(f"{tool}: FAIL: no layer map in {tech_file}")
    entries = {}
    for entry in re.findall(r"'([^']+)'", found.group(1)):
        name, numbers = (part.strip() for part in entry.split(":"))
        layer, datatype = numbers.split("/")
        entries[name] = (int(layer), int(datatype))
    return entries
