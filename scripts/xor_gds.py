#!/usr/bin/env python3
# Layer-by-layer XOR of two GDS files

import argparse
import collections
import concurrent.futures
import hashlib
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description="XOR two GDS files of one level, layer by layer")
parser.add_argument("--old", required=True, help="the reference GDS (A0)")
parser.add_argument("--new", required=True, help="the GDS compared with it (A1)")
parser.add_argument("--report", required=True)
parser.add_argument("--top", help="the top cell, which must be the only one in both files")
parser.add_argument("--technology", help="the platform's KLayout technology file")
parser.add_argument("--threads", type=int, default=3, help="worker processes, one layer each at a time")
args = parser.parse_args()

BOTTOM_METAL = "M1"
started = time.time()


def say(text):
    print(f"xor: {text}", flush=True)


class Unreadable(Exception):
    pass


# Name the layers from the technology
# The layer properties name the layers of the kit's cell layouts, and the LEF/DEF layer map names
# the ones that the GDS merge writes from the routed DEF. A layer that both name takes the
# properties' name. The connections list each via between the layer below and the layer above,
# which gives the stack from M1 up without a layer number written here.
def read_technology(path):
    try:
        technology = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"technology {path}: {error}")
    names = {}

    properties_name = technology.findtext("layer-properties_file")
    if not properties_name:
        raise Unreadable(f"technology {path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(path), properties_name.strip())
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"layer properties {properties_path}: {error}")
    for entry in properties.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").strip()
        if source and name:
            key = (int(source.group(1)), int(source.group(2)))
            names.setdefault(key, name)

    layer_map = technology.findtext("reader-options/lefdef/layer-map") or ""
    mapped = re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map)
    if not mapped:
        raise Unreadable(f"technology {path} has no LEF/DEF layer map")
    for name, layer, datatype in mapped:
        key = (int(layer), int(datatype))
        names.setdefault(key, name)

    above = collections.defaultdict(set)
    for connection in technology.iter("connection"):
        parts = [part.strip() for part in (connection.text or "").split(",")]
        if len(parts) != 3:
            raise Unreadable(f"technology {path}: connection '{connection.text}' is not LOWER,VIA,UPPER")
        lower, via, upper = parts
        above[lower].add(via)
        above[via].add(upper)
    if BOTTOM_METAL not in above:
        raise Unreadable(f"technology {path}: no connection rises from {BOTTOM_METAL}")
    stack = [BOTTOM_METAL]
    for layer in stack:
        stack += sorted(above[layer] - set(stack))
    return names, stack


def base_name(name):
    return re.split(r"[ .]", name, maxsplit=1)[0].upper()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_gds(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise Unreadable(f"{path} has {len(tops)} top cells ({', '.join(tops[:5])}), not one")
    if args.top and tops[0] != args.top:
        raise Unreadable(f"{path} has the top cell {tops[0]}, not {args.top}")
    if not layout.layer_indexes():
        raise Unreadable(f"{path} has no layers")
    return layout


def layer_keys(layout):
    keys = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
    return keys


# Compare one layer in a worker
# Each worker XORs whole layers in deep mode, so that the partition copies and the kit's cells stay
# cells, and counts the difference flat. Texts are no polygons, so the labels are compared cell by
# cell, by string and position. Flat, the kit's pin labels alone are some five million texts in the
# top, while a moved instance that carries them already shows in the polygons.
layouts = {}
deep_store = None


def layer_region(side, key):
    layout = layouts[side]
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), deep_store)


def layer_texts(side, key):
    layout = layouts[side]
    index = layout.find_layer(*key)
    texts = collections.Counter()
    if index is None:
        return texts
    for cell in layout.each_cell():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            texts[(cell.name, shape.text.string, str(shape.text.trans))] += 1
    return texts


def compare_layer(key):
    global deep_store
    if deep_store is None:
        deep_store = db.DeepShapeStore()
        deep_store.threads = 1
    start = time.time()
    difference = layer_region("old", key) ^ layer_region("new", key)
    polygons = difference.count()
    old_texts, new_texts = layer_texts("old", key), layer_texts("new", key)
    texts = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
    return key, polygons, texts, time.time() - start


def shown(count):
    return "-" if count is None else str(count)


def write_report(lines):
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    lines = ["GDS XOR, layer by layer", ""]
    technology = args.technology or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7",
                                                 "KLayout", "asap7.lyt")

    # Read the layer names and both layouts
    try:
        names, stack = read_technology(technology)
        say(f"{len(names)} named layers in {technology}, stack from {BOTTOM_METAL}: {' '.join(stack)}")
        for side, path in (("old", args.old), ("new", args.new)):
            say(f"reading {side} {path}")
            layouts[side] = read_gds(path)
    except Unreadable as error:
        lines += [f"FAIL: cannot read {error}", "", "result: FAIL"]
        write_report(lines)
        say(f"FAIL: cannot read {error}")
        return 1
    old, new = layouts["old"], layouts["new"]
    problems = []
    if old.top_cell().name != new.top_cell().name:
        problems.append(f"the top cells differ: {old.top_cell().name} and {new.top_cell().name}")
    if abs(old.dbu - new.dbu) > 1e-12:
        problems.append(f"the database units differ: {old.dbu} and {new.dbu} um")

    lines += [f"old:  {args.old}", f"      sha256 {digest(args.old)}",
              f"new:  {args.new}", f"      sha256 {digest(args.new)}",
              f"top cell {old.top_cell().name}, database unit {old.dbu} um",
              f"layer names from {technology} and its layer properties",
              f"M1 and above: {' '.join(stack)}, every purpose",
              "below M1: every other named layer, which must not differ",
              "Polygons counts the XOR flat, Texts the labels that differ within cells of the same name", ""]

    # XOR every layer that either file holds
    keys = sorted(layer_keys(old) | layer_keys(new))
    results = {}
    # A worker that dies or raises stops the comparison, which then fails.
    if not problems:
        say(f"XOR of {len(keys)} layers in {args.threads} worker processes")
        context = multiprocessing.get_context("fork")
        try:
            with concurrent.futures.ProcessPoolExecutor(args.threads, mp_context=context) as pool:
                for future in concurrent.futures.as_completed([pool.submit(compare_layer, key) for key in keys]):
                    key, polygons, texts, seconds = future.result()
                    results[key] = (polygons, texts)
                    say(f"{key[0]}/{key[1]} {names.get(key, 'unnamed')}: {polygons} polygons, {texts} texts "
                        f"in {seconds:.1f} s")
        except Exception as error:
            problems.append(f"the XOR stopped: {type(error).__name__}: {error}")

    # Classify and tabulate
    header = f"{'Layer':<22} {'GDS':>8}  {'Class':<13} {'Polygons':>9} {'Texts':>7}"
    lines += [header, "-" * len(header)]
    unnamed = []
    below = []
    upper_total = 0
    for key in keys:
        name = names.get(key)
        if name is None:
            kind = "unnamed"
        elif base_name(name) in {layer.upper() for layer in stack}:
            kind = "M1 and above"
        else:
            kind = "below M1"
        polygons, texts = results.get(key, (None, None))
        lines.append(f"{name or '':<22} {key[0]:>4}/{key[1]:<3}  {kind:<13} {shown(polygons):>9} {shown(texts):>7}")
        if kind == "unnamed":
            unnamed.append(f"{key[0]}/{key[1]}")
        elif polygons is not None and kind == "below M1" and polygons + texts:
            below.append(f"{name} {key[0]}/{key[1]} ({polygons + texts})")
        elif polygons is not None and kind == "M1 and above":
            upper_total += polygons + texts
    lines.append("")

    # Verdict
    if unnamed:
        problems.append(f"layers that the technology does not name: {', '.join(unnamed)}")
    if below:
        problems.append(f"differences below M1 on {len(below)} layers: {', '.join(below)}")
    for problem in problems:
        lines.append(f"FAIL: {problem}")
    if not problems:
        lines.append("No difference below M1.")
    lines.append(f"M1 and above: {upper_total} differences")
    lines += ["", f"result: {'FAIL' if problems else 'PASS'}"]
    write_report(lines)
    for problem in problems:
        say(f"FAIL: {problem}")
    say(f"{upper_total} differences on M1 and above, {'FAIL' if problems else 'PASS'} in "
        f"{time.time() - started:.0f} s, report {args.report}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
