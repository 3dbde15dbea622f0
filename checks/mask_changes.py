#!/usr/bin/env python3
# Mask layers changed between two top GDS

import argparse
import hashlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
import provenance  # noqa: E402

PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLK"}
WIRING = re.compile(r"([MV])(\d+)(\.|$)")
SHOWN = 10


def say(message):
    print(f"mask-changes: {message}", flush=True)


def fail(message):
    sys.exit(f"mask-changes: {message}")


def read_layer_names(paths):
    # The technology file's layer map names the routing layers as the flow
    # does (M1, M1.PIN), and the layer properties name the rest
    names = {}
    for path in paths:
        text = Path(path).read_text()
        if path.endswith(".lyt"):
            for name, layer, datatype in re.findall(r"'([^':;]+?)\s*:\s*(\d+)/(\d+)'", text):
                names.setdefault((int(layer), int(datatype)), name.strip())
            continue
        for properties in ElementTree.fromstring(text).iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
            if not source:
                continue
            words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "").split()
            if len(words) > 1 and words[-1].lower() in PURPOSES:
                name = words[0] + PURPOSES[words.pop().lower()]
            else:
                name = "_".join(words)
            if name:
                names.setdefault((int(source.group(1)), int(source.group(2))), name)
    return names


def read_layout(path, top_name):
    start = time.time()
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    say(f"read {path}: {layout.cells()} cells, {top.child_instances()} instances in {top_name}, "
        f"{time.time() - start:.1f} s")
    return layout, top


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def drawn_layers(layout, cell):
    return [(layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]


def wiring_cells(layout, top, names):
    # A via cell holds metal and cut shapes alone and no instance. Every other
    # child of the top (standard cell, macro, partition) is a placed cell.
    wiring = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        drawn = drawn_layers(layout, cell)
        if cell.child_instances() == 0 and drawn and all(WIRING.match(names.get(key, "")) for key in drawn):
            wiring.add(index)
    return wiring


def instance_key(instance):
    key = (instance.cell.name, str(instance.cplx_trans))
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


def placed_instances(top, wiring):
    named = {}
    unnamed = {}
    for instance in top.each_inst():
        if instance.cell_index in wiring:
            continue
        name = instance.property(1)
        if name is None:
            unnamed.setdefault(instance_key(instance), []).append(instance.cell_inst)
        else:
            named[str(name)] = (instance_key(instance), instance.cell_inst)
    return named, unnamed


def compare_instances(start, final):
    # Messages, and the instances of each side that differ
    (named_start, unnamed_start), (named_final, unnamed_final) = start, final
    changes = []
    start_extra = []
    final_extra = []
    for name in sorted(set(named_start) | set(named_final)):
        before, start_array = named_start.get(name, (None, None))
        after, final_array = named_final.get(name, (None, None))
        if before == after:
            continue
        if before is None:
            changes.append(f"{name} ({after[0]}) added at {after[1]}")
        elif after is None:
            changes.append(f"{name} ({before[0]}) removed from {before[1]}")
        else:
            changes.append(f"{name} was {before[0]} at {before[1]}, is {after[0]} at {after[1]}")
        start_extra += [start_array] if start_array else []
        final_extra += [final_array] if final_array else []
    for key in sorted(set(unnamed_start) | set(unnamed_final)):
        before = unnamed_start.get(key, [])
        after = unnamed_final.get(key, [])
        if len(before) != len(after):
            changes.append(f"unnamed {key[0]} at {key[1]}: {len(before)} placed before, {len(after)} after")
            start_extra += before
            final_extra += after
    return changes, start_extra, final_extra


def cells_below(layout, indexes):
    found = set(indexes)
    for index in indexes:
        found.update(layout.cell(index).called_cells())
    return {layout.cell(index).name: layout.cell(index) for index in found}


def texts_of(cell, index):
    return Counter((shape.text_string, str(shape.text_trans)) for shape in cell.shapes(index).each(db.Shapes.STexts))


def compare_cells(start_layout, start_cells, final_layout, final_cells, layer_keys, name_of):
    # Placed cells and all below them, by name, shape by shape and instance by instance
    changes = {}
    for name in sorted(set(start_cells) ^ set(final_cells)):
        changes[name] = [f"cell {name} is only in the {'start' if name in start_cells else 'final'} layout"]
    for name in sorted(set(start_cells) & set(final_cells)):
        before = start_cells[name]
        after = final_cells[name]
        if Counter(instance_key(item) for item in before.each_inst()) != \
                Counter(instance_key(item) for item in after.each_inst()):
            changes.setdefault(name, []).append(f"cell {name}: its instances differ")
        for key in layer_keys:
            start_index = start_layout.layer(*key)
            final_index = final_layout.layer(*key)
            start_region = db.Region(before.shapes(start_index))
            final_region = db.Region(after.shapes(final_index))
            if not (start_region ^ final_region).is_empty() or \
                    texts_of(before, start_index) != texts_of(after, final_index):
                changes.setdefault(name, []).append(f"cell {name}: {name_of(key)} differs")
    return changes


def holding(layout, top, changed):
    # Instances of the top whose cell is, or holds, a changed cell
    indexes = {index for index in top.each_child_cell()
               if any(layout.cell(item).name in changed for item in [index, *layout.cell(index).called_cells()])}
    return [instance.cell_inst for instance in top.each_inst() if instance.cell_index in indexes]


def wiring_cell(layout, top, wiring, extra):
    # Copy the top's own shapes, its vias and the given instances into one
    # flat cell
    cell = layout.create_cell(f"{top.name}_wiring")
    cell.copy_shapes(top)
    for instance in top.each_inst():
        if instance.cell_index in wiring:
            cell.insert(instance.cell_inst)
    for array in extra:
        cell.insert(array)
    cell.flatten(False)
    return cell


def flat_near(layout, top, index, region):
    return db.Region(db.RecursiveShapeIterator(layout, top, index, region, False))


def wiring_differences(start, final, layer_keys):
    # The placed instances left out of the wiring are equal and in the same
    # place on both sides. A shape of one flat layout that the other lacks is
    # then a wiring shape with no exact copy in the other's wiring, and the
    # difference is those few shapes less the other's flat shapes around them.
    (start_layout, start_top, start_wiring, start_extra), (final_layout, final_top, final_wiring, final_extra) = \
        start, final
    start_cell = wiring_cell(start_layout, start_top, start_wiring, start_extra)
    final_cell = wiring_cell(final_layout, final_top, final_wiring, final_extra)
    results = {}
    for key in layer_keys:
        start_index = start_layout.layer(*key)
        final_index = final_layout.layer(*key)
        start_shapes = db.Region(start_cell.shapes(start_index))
        final_shapes = db.Region(final_cell.shapes(final_index))
        start_shapes.merged_semantics = False
        final_shapes.merged_semantics = False
        removed = start_shapes.not_in(final_shapes)
        added = final_shapes.not_in(start_shapes)
        removed.merged_semantics = True
        added.merged_semantics = True
        if not removed.is_empty():
            removed -= flat_near(final_layout, final_top, final_index, removed)
        if not added.is_empty():
            added -= flat_near(start_layout, start_top, start_index, added)
        results[key] = (removed, added)
    return results


def tiled_differences(start, final, layer_keys, threads, tile_um):
    # Every layer flattened whole, in tiles on several threads
    (start_layout, start_top, _, _), (final_layout, final_top, _, _) = start, final
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.dbu = start_layout.dbu
    results = {}
    script = []
    for number, key in enumerate(layer_keys):
        processor.input(f"a{number}", start_layout, start_top.cell_index(), start_layout.layer(*key))
        processor.input(f"b{number}", final_layout, final_top.cell_index(), final_layout.layer(*key))
        results[key] = (db.Region(), db.Region())
        processor.output(f"removed{number}", results[key][0])
        processor.output(f"added{number}", results[key][1])
        script.append(f"_output(removed{number}, a{number} - b{number}); _output(added{number}, b{number} - a{number});")
    processor.queue("\n".join(script))
    processor.execute("mask-changes")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="GDS of the layout before the change")
    parser.add_argument("--final", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-names", nargs="+", required=True, help="the kit's KLayout .lyt and .lyp")
    parser.add_argument("--fixed", nargs="*", default=[], metavar="LAYER", help="layers that must not change, by name")
    parser.add_argument("--flat", action="store_true", help="flatten every layer whole even where the cells agree")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=40.0)
    parser.add_argument("--report")
    args = parser.parse_args()
    started = time.time()

    names = read_layer_names(args.layer_names)
    bases = {name.split(".")[0] for name in names.values()}
    unknown = [name for name in args.fixed if name not in bases]
    if unknown:
        fail(f"no layer of the kit is named {', '.join(unknown)}")

    start_layout, start_top = read_layout(args.start, args.top)
    final_layout, final_top = read_layout(args.final, args.top)
    if abs(start_layout.dbu - final_layout.dbu) > 1e-12:
        fail(f"database units differ: {start_layout.dbu} and {final_layout.dbu} um")
    dbu = start_layout.dbu

    # Every layer of either file, each made in both
    layer_keys = sorted({(info.layer, info.datatype) for layout in (start_layout, final_layout)
                         for info in layout.layer_infos()})
    for layout in (start_layout, final_layout):
        for key in layer_keys:
            layout.layer(*key)

    def name_of(key):
        return names.get(key, f"{key[0]}/{key[1]}")

    # Placed cells, and the metals that the standard cells draw
    start_wiring = wiring_cells(start_layout, start_top, names)
    final_wiring = wiring_cells(final_layout, final_top, names)
    start_placed = {index for index in start_top.each_child_cell() if index not in start_wiring}
    final_placed = {index for index in final_top.each_child_cell() if index not in final_wiring}
    cell_metals = set()
    for layout, placed in ((start_layout, start_placed), (final_layout, final_placed)):
        for index in placed:
            cell = layout.cell(index)
            if cell.child_instances():
                continue
            for key in drawn_layers(layout, cell):
                match = WIRING.match(name_of(key))
                if match and match.group(1) == "M":
                    cell_metals.add(int(match.group(2)))
    if not cell_metals:
        fail("no standard cell draws any metal")

    # The cells' pins are on their lowest metal, which stays. Some cells also
    # draw the layers above it inside (the kit's flops have V1 and M2), where
    # the wiring may change beside them, so any change inside a cell is found
    # by comparing the cells themselves.
    pin_metal = min(cell_metals)
    say(f"the standard cells draw M{pin_metal} to M{max(cell_metals)}, so the masks from V{pin_metal} up "
        f"may change outside them")

    def kind_of(key):
        name = name_of(key)
        if name.split(".")[0] in args.fixed:
            return "fixed"
        match = WIRING.match(name)
        if match and int(match.group(2)) + (match.group(1) == "V") > pin_metal:
            return "routing"
        return "base"

    # Placed instances of the top
    instance_changes, start_extra, final_extra = compare_instances(placed_instances(start_top, start_wiring),
                                                                   placed_instances(final_top, final_wiring))
    say(f"{len(start_placed)} placed cells and {len(start_wiring)} via cells below {args.top}, "
        f"{len(instance_changes)} placed instances added, removed or moved")

    # Contents of the placed cells
    step = time.time()
    start_cells = cells_below(start_layout, start_placed)
    changed_cells = compare_cells(start_layout, start_cells, final_layout, cells_below(final_layout, final_placed),
                                  layer_keys, name_of)
    cell_changes = [message for messages in changed_cells.values() for message in messages]
    start_extra += holding(start_layout, start_top, changed_cells)
    final_extra += holding(final_layout, final_top, changed_cells)
    say(f"{len(start_cells)} placed cells and the cells inside them compared, {len(changed_cells)} differ, "
        f"{time.time() - step:.1f} s")

    # Flat comparison of every layer
    step = time.time()
    start = (start_layout, start_top, start_wiring, start_extra)
    final = (final_layout, final_top, final_wiring, final_extra)
    if args.flat:
        method = f"every layer flattened whole in {args.tile_um:g} um tiles on {args.threads} threads"
        say(f"comparing {len(layer_keys)} layers, {method}")
        results = tiled_differences(start, final, layer_keys, args.threads, args.tile_um)
    else:
        method = (f"the top's own shapes, its vias and the placed instances that differ ({len(start_extra)} and "
                  f"{len(final_extra)}) flattened whole, the equal placed cells only around each difference")
        say(f"comparing {len(layer_keys)} layers, {method}")
        results = wiring_differences(start, final, layer_keys)
    say(f"layers compared in {time.time() - step:.1f} s")

    # Merged parts of each difference
    rows = []
    for key in layer_keys:
        removed, added = results[key]
        removed.merge()
        added.merge()
        if removed.is_empty() and added.is_empty():
            continue
        rows.append((name_of(key), key, removed.count(), removed.area() * dbu * dbu, added.count(),
                     added.area() * dbu * dbu, kind_of(key)))

    # Labels of the top itself, which make no mask
    label_changes = 0
    for key in layer_keys:
        start_texts = texts_of(start_top, start_layout.layer(*key))
        final_texts = texts_of(final_top, final_layout.layer(*key))
        label_changes += sum(((start_texts - final_texts) + (final_texts - start_texts)).values())

    # Table and verdict
    lines = [f"{'layer':10s}{'gds':>8s}{'removed':>10s}{'um2':>12s}{'added':>10s}{'um2':>12s}  kind"]
    for name, key, removed_count, removed_area, added_count, added_area, kind in rows:
        lines.append(f"{name:10s}{f'{key[0]}/{key[1]}':>8s}{removed_count:10d}{removed_area:12.4f}"
                     f"{added_count:10d}{added_area:12.4f}  {kind}")
    misses = [f"{row[0]} is a fixed layer and differs" for row in rows if row[6] == "fixed"]
    misses += [f"{row[0]} is a base layer and differs" for row in rows if row[6] == "base"]
    misses += instance_changes[:SHOWN] + cell_changes[:SHOWN]
    if len(instance_changes) > SHOWN:
        misses.append(f"{len(instance_changes) - SHOWN} more placed instances differ")
    if len(cell_changes) > SHOWN:
        misses.append(f"{len(cell_changes) - SHOWN} more cell differences")
    changed = [row[0] for row in rows]
    verdict = "FAIL" if misses else "PASS"

    for line in lines:
        say(line)
    say(f"labels of {args.top} added or removed: {label_changes}")
    for miss in misses:
        say(miss)
    say(f"changed masks: {' '.join(changed) or 'none'}")
    say(f"{len(rows)} of {len(layer_keys)} layers differ, fixed layers {' '.join(args.fixed) or 'none'}, "
        f"{len(instance_changes)} placed instances and {len(changed_cells)} cells differ, "
        f"{time.time() - started:.0f} s: {verdict}")

    if args.report:
        try:
            source = provenance.describe()
        except (OSError, RuntimeError) as error:
            source = f"an unreadable checkout ({error})"
        title = f"Mask changes of {args.top}"
        text = [title, "=" * len(title), "",
                f"Written by checks/mask_changes.py (make mask-changes) at commit {source}.",
                f"Start: {args.start}, {Path(args.start).stat().st_size} bytes, sha256 {digest(args.start)}.",
                f"Final: {args.final}, {Path(args.final).stat().st_size} bytes, sha256 {digest(args.final)}.",
                f"Every layer of both files is compared flat: {method}.",
                "Removed is start not final and added is final not start, as merged parts, with areas in um2.",
                f"Masks from V{pin_metal} up may change outside the cells. "
                f"Fixed layers: {' '.join(args.fixed) or 'none'}.", ""]
        text += lines + ["", f"Labels of {args.top} added or removed: {label_changes}.",
                         f"Placed instances added, removed or moved: {len(instance_changes)}.",
                         f"Cells that differ inside: {len(changed_cells)}."]
        text += [f"  {miss}" for miss in misses]
        text += [f"Changed masks: {' '.join(changed) or 'none'}.", f"Result: {verdict}", ""]
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(text))
        say(f"wrote {args.report}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
