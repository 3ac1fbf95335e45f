#!/usr/bin/env python3

import argparse
import collections
import json
import os
import re
import sys
import time

METAL_LAYERS = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
MARKER_LAYERS = ["areaid", "prBoundary", "boundary", "marker", "text"]
TEXT_EXAMPLES = 3


class Failed(Exception):
    pass


def layer_map_files():
    pdk = os.environ.get("PDK", "sky130A")
    candidates = []
    if os.environ.get("PDK_ROOT"):
        candidates.append(os.path.join(os.environ["PDK_ROOT"], pdk, "libs.tech", "klayout", "tech", f"{pdk}.lyp"))
    if os.environ.get("FLOW_HOME"):
        candidates.append(os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "sky130hd.lyt"))
    return candidates


# layer names by (number, datatype), from a layer properties file or the
# layer map of a technology file
def read_layer_names(path):
    with open(path) as handle:
        text = handle.read()
    names = {}
    if path.endswith(".lyp"):
        for name, number, datatype in re.findall(r"<name>([^<]*?)(?: - \d+/\d+)?</name>\s*<source>(\d+)/(\d+)@", text):
            names.setdefault((int(number), int(datatype)), name.strip())
    else:
        for name, number, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
            names.setdefault((int(number), int(datatype)), name)
    return names


def find_layer_names(requested):
    paths = [requested] if requested else layer_map_files()
    for path in paths:
        if os.path.exists(path):
            names = read_layer_names(path)
            if names:
                return names, path
        elif requested:
            raise Failed(f"layer map {path} is missing")
    return {}, None


def layer_class(name):
    base = name.split(".")[0] if name else None
    if base in METAL_LAYERS:
        return "metal"
    if base in MARKER_LAYERS:
        return "marker"
    return "base" if base else "unnamed"


def read_gds(path, top_name):
    import klayout.db as db

    if not os.path.isfile(path):
        raise Failed(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failed(f"{path} cannot be read: {str(error).splitlines()[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if top_name:
        cell = layout.cell(top_name)
        if cell is None:
            raise Failed(f"{path} has no cell {top_name} (top cells {', '.join(tops) or 'none'})")
    elif not tops:
        raise Failed(f"{path} has no top cell")
    elif len(tops) > 1:
        raise Failed(f"{path} has {len(tops)} top cells ({', '.join(tops[:5])}), name one with --top")
    else:
        cell = layout.top_cell()
    return layout, cell


def parse_allowed(text, names):
    allowed = []
    for word in filter(None, re.split(r"[\s,\"'\[\]]+", text or "")):
        number = re.fullmatch(r"(\d+)/(\d+)", word)
        if number:
            allowed.append((int(number.group(1)), int(number.group(2))))
            continue
        matches = [key for key, name in names.items() if name == word or name.split(".")[0] == word]
        if not matches:
            raise Failed(f"allowed layer {word} names no layer of the layer map")
        allowed += matches
    return set(allowed)


def text_signature(cell, layer):
    import klayout.db as db

    count = 0
    digest = 0
    shapes = cell.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        count += 1
        digest = (digest + hash((text.string, text.x, text.y))) & 0xFFFFFFFFFFFFFFFF
        shapes.next()
    return count, digest


def flat_texts(cell, layer, local_only=False):
    import klayout.db as db

    texts = collections.Counter()
    if local_only:
        for shape in cell.shapes(layer).each(db.Shapes.STexts):
            texts[(shape.text.string, shape.text.x, shape.text.y)] += 1
        return texts
    shapes = cell.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


# Texts of the top cell are compared one by one. Below it, each child cell
# is compared once by a signature of its flattened texts and then counted
# for each of its instances, because the standard cells and macros repeat
# their labels some twenty million times over a whole block.
class TextSide:
    def __init__(self, layout, top, layers):
        self.layout = layout
        self.top = top
        self.layers = layers
        self.children = {}
        self.signatures = {}
        for index in top.each_child_cell():
            child = layout.cell(index)
            self.children[child.name] = child
            self.signatures[child.name] = {key: text_signature(child, layer) for key, layer in layers.items()}
        labelled = {child.cell_index() for name, child in self.children.items()
                    if any(count for count, _ in self.signatures[name].values())}
        self.instances = collections.Counter()
        for instance in top.each_inst():
            if instance.cell_index not in labelled:
                continue
            array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else None
            self.instances[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), array)] += instance.size()


class TextChanges:
    def __init__(self, before, after):
        self.before = before
        self.after = after
        self.removed = collections.Counter()
        self.added = collections.Counter()
        self.shared = collections.Counter()
        for instance in set(before.instances) | set(after.instances):
            count_before, count_after = before.instances[instance], after.instances[instance]
            self.removed[instance[0]] += max(count_before - count_after, 0)
            self.added[instance[0]] += max(count_after - count_before, 0)
            self.shared[instance[0]] += min(count_before, count_after)

    def layer(self, key):
        before, after = self.before, self.after
        local_before = flat_texts(before.top, before.layers[key], True)
        local_after = flat_texts(after.top, after.layers[key], True)
        gone, new = local_before - local_after, local_after - local_before
        removed = sum(gone.values())
        added = sum(new.values())
        place = lambda x, y: f"({x * before.layout.dbu:.3f}, {y * before.layout.dbu:.3f})"
        examples = [f"-{text} {place(x, y)}" for text, x, y in list(gone)[:TEXT_EXAMPLES]]
        examples += [f"+{text} {place(x, y)}" for text, x, y in list(new)[:TEXT_EXAMPLES]]
        removed += sum(count * before.signatures[name][key][0] for name, count in self.removed.items() if count)
        added += sum(count * after.signatures[name][key][0] for name, count in self.added.items() if count)

        # children whose own texts changed, counted over the instances that both keep
        for name, count in self.shared.items():
            if not count or before.signatures[name][key] == after.signatures[name][key]:
                continue
            texts_before = flat_texts(before.children[name], before.layers[key])
            texts_after = flat_texts(after.children[name], after.layers[key])
            removed += count * sum((texts_before - texts_after).values())
            added += count * sum((texts_after - texts_before).values())
            examples.append(f"{count} instances of {name}")
        return removed, added, examples


def format_area(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


def format_box(box):
    if box is None:
        return "-"
    return f"({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f})"


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def compare(args):
    import klayout.db as db

    names, map_path = find_layer_names(args.layer_map)
    allowed = parse_allowed(args.layers_allowed, names)
    before, before_top = read_gds(args.before, args.top)
    after, after_top = read_gds(args.after, args.top)
    if before_top.name != after_top.name:
        raise Failed(f"top cells differ: {before_top.name} in {args.before}, {after_top.name} in {args.after}")
    if abs(before.dbu - after.dbu) > 1e-12:
        raise Failed(f"database units differ: {before.dbu} and {after.dbu} um")
    dbu = before.dbu
    args.dbu = dbu

    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    if not keys:
        raise Failed("neither layout has a layer")
    keys = sorted(keys)

    # A layer missing from one side is made there empty, so that both regions
    # come from the same store.
    store = db.DeepShapeStore()
    store.threads = args.threads
    indexes = {}
    for layout in (before, after):
        indexes[id(layout)] = {}
        for key in keys:
            found = layout.find_layer(*key)
            indexes[id(layout)][key] = found if found is not None else layout.layer(*key)

    texts = TextChanges(TextSide(before, before_top, indexes[id(before)]), TextSide(after, after_top, indexes[id(after)]))

    rows = []
    for key in keys:
        layer_before, layer_after = indexes[id(before)][key], indexes[id(after)][key]
        region_before = db.Region(before_top.begin_shapes_rec(layer_before), store)
        region_after = db.Region(after_top.begin_shapes_rec(layer_after), store)
        removed_area = added_area = 0.0
        polygons = 0
        box = None
        difference = region_before ^ region_after

        # A deep NOT of a whole layer takes some twenty times as long as its
        # XOR, so each piece of the difference is split by the later layout's
        # shapes within its own box: what they cover was added.
        if not difference.is_empty():
            difference.flatten()
            difference = difference.merged()
            for polygon in difference.each():
                local = db.Region(db.RecursiveShapeIterator(after, after_top, layer_after, polygon.bbox(), False))
                covered = (db.Region(polygon) & local).area()
                added_area += covered * dbu * dbu
                removed_area += (polygon.area() - covered) * dbu * dbu
            polygons = difference.count()
            box = difference.bbox().to_dtype(dbu)
        texts_removed, texts_added, examples = texts.layer(key)
        name = names.get(key, "")
        rows.append({"name": name or f"{key[0]}/{key[1]}", "layer": key[0], "datatype": key[1],
                     "class": layer_class(name), "removed_um2": removed_area, "added_um2": added_area,
                     "polygons": polygons, "bbox_um": None if box is None else [box.left, box.bottom, box.right, box.top],
                     "texts_removed": texts_removed, "texts_added": texts_added, "text_examples": examples,
                     "differs": box is not None or texts_removed > 0 or texts_added > 0,
                     "allowed": key in allowed, "box": box,
                     "region": db.Region(list(difference.each())) if box is not None else db.Region()})
    return rows, before_top.name, map_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top")
    parser.add_argument("--layers-allowed", default="")
    parser.add_argument("--layer-map")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out")
    parser.add_argument("--json")
    parser.add_argument("--only-under", default="", help="LAYER:COVER,... layers that may differ only under COVER")
    parser.add_argument("--under-margin", type=float, default=0.2, help="um around COVER's difference")
    args = parser.parse_args()

    start = time.time()
    try:
        rows, top, map_path = compare(args)
    except Failed as error:
        print(f"CHECK mask_changes FAIL {error}")
        return 1

    header = ["layer", "GDS", "class", "removed um2", "added um2", "polygons", "texts -/+", "bounding box um"]
    table = [[row["name"], f"{row['layer']}/{row['datatype']}", row["class"], format_area(row["removed_um2"]),
              format_area(row["added_um2"]), row["polygons"], f"{row['texts_removed']}/{row['texts_added']}",
              format_box(row["box"])] for row in rows]
    text = rst_table(header, table)
    print(f"{args.before} against {args.after}, top cell {top}, layer names from {map_path or 'no layer map'}, "
          f"allowed to differ: {args.layers_allowed or 'none'}")
    print(text)
    for row in rows:
        if row["text_examples"]:
            print(f"{row['name']} texts: {', '.join(row['text_examples'][:2 * TEXT_EXAMPLES])}")

    differing = [row for row in rows if row["differs"]]
    outside = [row for row in differing if not row["allowed"]]

    # A layer that may change only under another one, such as li1 under a
    # new contact, must differ nowhere else.
    strays = []
    for pair in filter(None, args.only_under.split(",")):
        layer, _, cover = pair.partition(":")
        found = {row["name"]: row for row in rows}
        if layer not in found or cover not in found:
            print(f"CHECK mask_changes FAIL --only-under names {pair}, which is not a layer of the two files")
            return 1
        stray = found[layer]["region"] - found[cover]["region"].sized(round(args.under_margin / args.dbu))
        if not stray.is_empty():
            box = stray.bbox().to_dtype(args.dbu)
            strays.append(f"{layer} differs away from {cover} at {format_box(box)}")
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    if args.json:
        os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
        with open(args.json, "w") as handle:
            json.dump({"before": args.before, "after": args.after, "top": top, "layer_map": map_path,
                       "layers_allowed": args.layers_allowed,
                       "layers": [{key: value for key, value in row.items() if key not in ("box", "region")}
                                  for row in rows],
                       "differing": [row["name"] for row in differing],
                       "outside_allowed": [row["name"] for row in outside],
                       "verdict": "FAIL" if outside else "PASS"}, handle, indent=1)
            handle.write("\n")

    seconds = time.time() - start
    changed = ", ".join(f"{row['name']} {row['layer']}/{row['datatype']}" for row in differing) or "none"
    if outside:
        named = ", ".join(f"{row['name']} {row['layer']}/{row['datatype']} ({row['class']})" for row in outside)
        print(f"CHECK mask_changes FAIL layers outside the allowed list differ: {named}")
        return 1
    if strays:
        print(f"CHECK mask_changes FAIL {'; '.join(strays)}")
        return 1
    print(f"CHECK mask_changes PASS {len(rows)} layers compared in {seconds:.0f} s, differing: {changed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
