# Cell classes of a placed database

import json
import os
import re

import odb

# Fillers and decaps are CORE SPACER in the kit's LEF, taps are CORE WELLTAP.
SPACER_TYPES = {"CORE_SPACER"}
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}
VT_SUFFIXES = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"FAIL: {path} holds no block")
    return chip.getBlock()


def is_macro(instance):
    return instance.getMaster().isBlock()


def is_physical(instance):
    master = instance.getMaster()
    kind = master.getType()
    return kind in PHYSICAL_TYPES or kind.startswith("ENDCAP")


def logic_cells(block):
    return [instance for instance in block.getInsts()
            if not is_macro(instance) and not is_physical(instance)]


def area_um2(instance, units):
    master = instance.getMaster()
    return master.getWidth() * master.getHeight() / units / units


def threshold_voltage(master_name):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master_name)
    return VT_SUFFIXES["_" + match.group(1)] if match else None


def partition_instances(top_block, partition_block):
    name = partition_block.getName()
    return [instance for instance in top_block.getInsts()
            if instance.getMaster().getName() == name]


def write_figures(path, figures):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        json.dump(figures, handle, indent=2)
        handle.write("\n")
    print(f"Wrote {path}")
