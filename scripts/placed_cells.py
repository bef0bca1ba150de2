"""Standard cells of a placed or routed DEF, with their LEF areas."""

import os
import re

from check_floorplan import read_lef, read_def, unescape

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_LEFS = [os.path.join(PLATFORM, "lef", name) for name in
            ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]

# Fill, decap and tap cells carry no logic and are not counted.
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


def placed_cells(def_file, extra_lefs=()):
    """Returns (cells, faults): cells as (instance, master, area) of every logic
    standard cell, macros and hardened blocks left out."""
    masters = read_lef(KIT_LEFS + list(extra_lefs))
    _, _, _, components, _, _ = read_def(def_file)
    cells, faults = [], []
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None:
            faults.append(f"no LEF for {component['master']} ({unescape(name)})")
            continue
        if master["class"].startswith(("BLOCK", "PAD")) or master["class"].startswith(PHYSICAL_CLASSES):
            continue
        if re.match(r"(FILLER|DECAP|TAPCELL)", component["master"]):
            continue
        if component["location"] is None:
            faults.append(f"{unescape(name)} is not placed")
        width, height = master["size"]
        cells.append((unescape(name), component["master"], width * height))
    if not cells:
        faults.append(f"no standard cells in {def_file}")
    return cells, faults
