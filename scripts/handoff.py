#!/usr/bin/env python3
# Hand-off views of one level: handoff.py OUT LEVEL RESULTS FINAL_STAGE VIEWS_STAGE ('-' for none)
import glob
import hashlib
import os
import shutil
import subprocess
import sys
import tomllib

out, level, results, final_stage, views_stage = sys.argv[1:6]
os.makedirs(out, exist_ok=True)
rows = []
absent = []
missing = []


def add(name, source_stage):
    path = os.path.join(out, name)
    with open(path, "rb") as file:
        digest = hashlib.sha256(file.read()).hexdigest()
    rows.append(f"{name}  {os.path.getsize(path)}  {source_stage}  {digest}")


def one(pattern):
    found = sorted(glob.glob(os.path.join(results, pattern)))
    if len(found) != 1:
        missing.append(f"{pattern} in {results}: {len(found)} found, one wanted")
        return None
    return found[0]


# Layout, netlist and parasitics from the final stage, abstract and timing views from the views stage
views = [("6_final.gds", "gds", final_stage), ("6_final.v", "v", final_stage), ("6_final.spef", "spef", final_stage),
         ("*.lef", "lef", views_stage), ("*_slow.lib", "slow.lib", views_stage),
         ("*_typical.lib", "typical.lib", views_stage), ("*_fast.lib", "fast.lib", views_stage)]
for pattern, suffix, stage in views:
    if stage == "-":
        absent.append(f"{level}.{suffix}: this checkout has no stage that writes it")
        continue
    source = one(pattern)
    if source:
        shutil.copyfile(source, os.path.join(out, f"{level}.{suffix}"))
        add(f"{level}.{suffix}", stage)

# Pin order of the final database
database = one("6_final.odb")
if database:
    pins = os.path.join(out, f"{level}.pins")
    log = os.path.join(out, "pin_order.log")
    with open(log, "w") as file:
        status = subprocess.call(["openroad", "-exit", "-no_init", "scripts/pin_order.tcl"], stdout=file,
                                 stderr=subprocess.STDOUT, env=dict(os.environ, ODB=database, OUT=pins))
    if status == 0 and os.path.exists(pins):
        add(f"{level}.pins", f"{final_stage} (scripts/pin_order.tcl)")
    else:
        missing.append(f"pin order: scripts/pin_order.tcl failed (log in {log})")

# Constraints of each mode, as sign-off reads them: the mode's settings, then its SDC files in order
config = f"signoff/{level}.toml"
if os.path.exists(config):
    with open(config, "rb") as file:
        modes = tomllib.load(file).get("mode", [])
    if not modes:
        missing.append(f"constraints: no [[mode]] in {config}")
    for mode in modes:
        name = f"{level}.{mode['name']}.sdc"
        with open(os.path.join(out, name), "w") as sdc:
            sdc.write(f"# Mode {mode['name']} of {level}, from {' and '.join(mode['sdc'])}\n")
            for variable, value in mode.get("vars", {}).items():
                sdc.write(f"set {variable} {value}\n")
            for source in mode["sdc"]:
                with open(source) as file:
                    sdc.write(f"\n# {source}\n{file.read()}")
        add(name, config)
else:
    missing.append(f"constraints: no {config}")

with open(os.path.join(out, "manifest.txt"), "w") as manifest:
    manifest.write(f"# {level} from {results}\n")
    for row in rows:
        manifest.write(row + "\n")
    for text in absent:
        manifest.write(f"absent  {text}\n")
    for text in missing:
        manifest.write(f"missing  {text}\n")
print(f"handoff: {out}: {len(rows)} files, {len(absent)} absent, {len(missing)} missing"
      + "".join(f"\n  missing {text}" for text in missing))
sys.exit(1 if missing else 0)
