# Reads a database, or a DEF with the kit's LEFs
import glob
import os

import odb


def read_layout(path):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        odb.read_lef(db, os.path.join(platform, "asap7_tech_1x_201209.lef"))
        for lef in sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))):
            odb.read_lef(db, lef)
        for lef in sorted(glob.glob(os.path.join(platform, "fakeregfile_*.lef"))):
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    if db.getChip() is None:
        raise SystemExit(f"{path}: no design read")
    return db
